// Ingress staging and buffer writer

module cqm_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        test_mode,

    input  logic        ci_valid,
    output logic        ci_ready,
    input  logic        ci_first,
    input  logic [71:0] ci_data,

    output logic        bw_valid,
    input  logic        bw_ready,
    output logic [13:0] bw_addr,
    output logic [71:0] bw_data,

    input  logic        alloc_valid,
    input  logic [10:0] alloc_cell,
    output logic        alloc_take,

    output logic        enq_req,
    output logic [9:0]  enq_circuit,
    output logic [10:0] enq_cell,
    output logic        enq_has_cell,
    output logic        enq_short,
    output logic        enq_eof,
    output logic        enq_oam,
    output logic        enq_clp,
    input  logic        enq_grant,

    output logic        header_error,
    output logic        ci_parity_error,
    output logic        no_free_cell
);

    // Pin stage
    logic        take;
    logic        take_first;
    logic        take_last;
    logic        next_is_first;
    logic [2:0]  pin_beat;
    logic        pin_slot;
    logic        in_valid;
    logic        in_first;
    logic [71:0] in_data;

    // Check and staging write stage
    logic [7:0]  byte_parity;
    logic        parity_ok;
    logic        header_ok;
    logic        beat_error;
    logic [2:0]  write_beat;
    logic        at_first;
    logic        at_last;
    logic        claim;
    logic        cell_claimed;
    logic        payload_error;
    logic        next_slot;

    // Slots, each one cell in arrival order
    logic [1:0]  slot_busy;
    logic [1:0]  slot_written;
    logic [1:0]  slot_pending;
    logic [1:0]  slot_full;
    logic [1:0]  slot_done;
    logic [1:0]  slot_short;
    logic [1:0]  slot_eof;
    logic [1:0]  slot_oam;
    logic [1:0]  slot_clp;
    logic [9:0]  slot_circuit [2];
    logic [10:0] slot_cell [2];

    // Staging buffer
    logic [71:0] entry [2][7];
    logic        entry_clk [2][7];
    logic        entry_write [2][7];
    logic [71:0] send_word;

    // Buffer writer
    logic        drain_slot;
    logic [2:0]  drain_beat;
    logic        drain_ready;
    logic        drain_load;
    logic        drain_skip;
    logic        bw_free;
    logic        bw_slot;
    logic        bw_last;

    // Enqueue request
    logic        request_slot;
    logic        request_free;
    logic        request_event;
    logic        request_load;
    logic [1:0]  pin_done_event;

    // Take beats at the pin
    assign take = ci_valid & ci_ready;
    assign take_first = take & (pin_beat == 3'd0);
    assign take_last = take & (pin_beat == 3'd6);
    assign next_is_first = take_last | (!take & (pin_beat == 3'd0));

    // A new cell is let in only when its slot is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ci_ready <= 1'b0;
            pin_beat <= 3'd0;
            pin_slot <= 1'b0;
            in_valid <= 1'b0;
            in_first <= 1'b0;
        end else begin
            ci_ready <= init_done & (!next_is_first | !slot_busy[next_slot]);
            in_valid <= take;
            in_first <= ci_first;
            if (take_last) begin
                pin_beat <= 3'd0;
            end else if (take) begin
                pin_beat <= pin_beat + 3'd1;
            end
            if (take_first) begin
                pin_slot <= next_slot;
            end
        end
    end

    // Capture beat data without reset, since in_valid qualifies it
    always_ff @(posedge clk) begin
        in_data <= ci_data;
    end

    // Check parity of each byte
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_parity[i] = ^{in_data[64 + i], in_data[8*i +: 8]};
        end
    end

    assign parity_ok = &byte_parity;
    assign header_ok = parity_ok & in_first;
    assign beat_error = !parity_ok | in_first;
    assign at_first = in_valid & (write_beat == 3'd0);
    assign at_last = in_valid & (write_beat == 3'd6);
    assign claim = at_first & header_ok;
    assign payload_error = in_valid & (write_beat != 3'd0) & beat_error;

    // Decide the cell at beat 0 and count errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_beat <= 3'd0;
            cell_claimed <= 1'b0;
            next_slot <= 1'b0;
            header_error <= 1'b0;
            ci_parity_error <= 1'b0;
            no_free_cell <= 1'b0;
            alloc_take <= 1'b0;
        end else begin
            if (at_last) begin
                write_beat <= 3'd0;
            end else if (in_valid) begin
                write_beat <= write_beat + 3'd1;
            end
            if (at_first) begin
                cell_claimed <= header_ok;
            end
            if (claim) begin
                next_slot <= !next_slot;
            end
            header_error <= at_first & !header_ok;
            ci_parity_error <= payload_error;
            no_free_cell <= claim & !alloc_valid;
            alloc_take <= claim & alloc_valid;
        end
    end

    // Write every beat into the slot of its cell. The beats of a dropped cell
    // land in a free slot and are never sent, which saves a write enable.
    for (genvar s = 0; s < 2; s++) begin : g_slot
        for (genvar b = 0; b < 7; b++) begin : g_beat
            assign entry_write[s][b] = in_valid & (pin_slot == 1'(s)) & (write_beat == 3'(b));

            cqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[s][b]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk[s][b])
            );

            logic [71:0] beat_data;

            always_ff @(posedge entry_clk[s][b]) begin
                beat_data <= in_data;
            end

            assign entry[s][b] = beat_data;
        end
    end

    // Send each written cell to the hub in arrival order, beat by beat as it arrives
    assign bw_free = !bw_valid | bw_ready;
    assign drain_ready = slot_full[drain_slot] | ((pin_slot == drain_slot) & (drain_beat < write_beat));
    assign drain_load = bw_free & slot_pending[drain_slot] & slot_written[drain_slot] & drain_ready;
    assign drain_skip = slot_pending[drain_slot] & !slot_written[drain_slot];
    assign bw_last = bw_valid & bw_ready & (bw_addr[2:0] == 3'd6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bw_valid <= 1'b0;
            bw_addr <= 14'd0;
            bw_slot <= 1'b0;
            drain_slot <= 1'b0;
            drain_beat <= 3'd0;
        end else begin
            if (drain_load) begin
                bw_valid <= 1'b1;
                bw_addr <= {slot_cell[drain_slot], drain_beat};
                bw_slot <= drain_slot;
            end else if (bw_ready) begin
                bw_valid <= 1'b0;
            end
            if (drain_load & (drain_beat == 3'd6)) begin
                drain_beat <= 3'd0;
                drain_slot <= !drain_slot;
            end else if (drain_load) begin
                drain_beat <= drain_beat + 3'd1;
            end else if (drain_skip) begin
                drain_slot <= !drain_slot;
            end
        end
    end

    // Select the beat to send; beat 7 never occurs
    always_comb begin
        case (drain_beat)
            3'd1: send_word = entry[drain_slot][1];
            3'd2: send_word = entry[drain_slot][2];
            3'd3: send_word = entry[drain_slot][3];
            3'd4: send_word = entry[drain_slot][4];
            3'd5: send_word = entry[drain_slot][5];
            3'd6: send_word = entry[drain_slot][6];
            default: send_word = entry[drain_slot][0];
        endcase
    end

    // Beat data needs no reset, since bw_valid qualifies it
    always_ff @(posedge clk) begin
        if (drain_load) begin
            bw_data <= send_word;
        end
    end

    // A cell that is not written is done after its last beat on ci_
    for (genvar s = 0; s < 2; s++) begin : g_pin_done
        assign pin_done_event[s] = take_last & (pin_slot == 1'(s)) & slot_busy[s] & !slot_written[s];
    end

    // Request the enqueue in arrival order, as soon as the cell is done
    assign request_free = !enq_req | enq_grant;
    assign request_event = slot_written[request_slot] ? (bw_last & (bw_slot == request_slot)) : pin_done_event[request_slot];
    assign request_load = request_free & slot_busy[request_slot] & (slot_done[request_slot] | request_event);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_slot <= 1'b0;
            enq_req <= 1'b0;
        end else begin
            if (request_load) begin
                request_slot <= !request_slot;
                enq_req <= 1'b1;
            end else if (enq_grant) begin
                enq_req <= 1'b0;
            end
        end
    end

    // Copy the request slot's fields whenever no request is held. The
    // enqueue engine reads them only while enq_req is high, and loading them
    // without request_load keeps bw_ready and ci_valid off these registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enq_circuit <= 10'd0;
            enq_cell <= 11'd0;
            enq_has_cell <= 1'b0;
            enq_short <= 1'b0;
            enq_eof <= 1'b0;
            enq_oam <= 1'b0;
            enq_clp <= 1'b0;
        end else if (request_free) begin
            enq_circuit <= slot_circuit[request_slot];
            enq_cell <= slot_cell[request_slot];
            enq_has_cell <= slot_written[request_slot];
            enq_short <= slot_short[request_slot];
            enq_eof <= slot_eof[request_slot];
            enq_oam <= slot_oam[request_slot];
            enq_clp <= slot_clp[request_slot];
        end
    end

    // Track each slot from the claim at beat 0 to the enqueue request
    for (genvar s = 0; s < 2; s++) begin : g_slot_state
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_busy[s] <= 1'b0;
                slot_written[s] <= 1'b0;
                slot_pending[s] <= 1'b0;
                slot_full[s] <= 1'b0;
                slot_done[s] <= 1'b0;
                slot_short[s] <= 1'b0;
                slot_eof[s] <= 1'b0;
                slot_oam[s] <= 1'b0;
                slot_clp[s] <= 1'b0;
                slot_circuit[s] <= 10'd0;
                slot_cell[s] <= 11'd0;
            end else if (claim & (pin_slot == 1'(s))) begin
                slot_busy[s] <= 1'b1;
                slot_written[s] <= alloc_valid;
                slot_pending[s] <= 1'b1;
                slot_full[s] <= 1'b0;
                slot_done[s] <= 1'b0;
                slot_short[s] <= !alloc_valid;
                slot_eof[s] <= !in_data[35] & in_data[33];
                slot_oam[s] <= in_data[35];
                slot_clp[s] <= in_data[32];
                slot_circuit[s] <= in_data[9:0];
                slot_cell[s] <= alloc_cell;
            end else begin
                if (request_load & (request_slot == 1'(s))) begin
                    slot_busy[s] <= 1'b0;
                end
                if ((drain_slot == 1'(s)) & (drain_skip | (drain_load & (drain_beat == 3'd6)))) begin
                    slot_pending[s] <= 1'b0;
                end
                if (at_last & cell_claimed & (pin_slot == 1'(s))) begin
                    slot_full[s] <= 1'b1;
                end
                if ((bw_last & (bw_slot == 1'(s))) | pin_done_event[s]) begin
                    slot_done[s] <= 1'b1;
                end
                if (payload_error & cell_claimed & (pin_slot == 1'(s))) begin
                    slot_short[s] <= 1'b1;
                end
            end
        end
    end

    // The free-list unit keeps offering the same cell until it is taken
    assert property (@(posedge clk) disable iff (!rst_n) !alloc_take | (alloc_valid & (alloc_cell == slot_cell[pin_slot])));

endmodule
