// Dequeue engine, buffer reader and egress staging

module cqm_dequeue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        test_mode,

    input  logic        sch_deq_valid,
    output logic        sch_deq_ready,
    input  logic [9:0]  sch_deq_circuit,
    output logic        sch_res_valid,
    output logic [9:0]  sch_res_circuit,
    output logic        sch_res_sent,
    output logic        sch_res_eof,
    output logic        sch_res_empty,

    output logic        deq_req,
    output logic [9:0]  deq_circuit,
    input  logic        deq_grant,
    input  logic        deq_res_valid,
    input  logic [9:0]  deq_res_circuit,
    input  logic        deq_res_sent,
    input  logic [10:0] deq_res_cell,
    input  logic        deq_res_eof,
    input  logic        deq_res_empty,

    output logic        br_req_valid,
    input  logic        br_req_ready,
    output logic [10:0] br_req_cell,
    input  logic        br_rsp_valid,
    output logic        br_rsp_ready,
    input  logic [71:0] br_rsp_data,

    output logic        co_valid,
    input  logic        co_ready,
    output logic        co_first,
    output logic [71:0] co_data,

    output logic        push_en,
    output logic [10:0] push_cell,
    output logic        br_parity_error
);

    // Command admission
    logic        accept;
    logic [2:0]  spacing;
    logic [1:0]  owed;
    logic        empty_result;
    logic        room;

    // Cells taken by dequeues, oldest first
    logic [10:0] owed_cell [4];
    logic [1:0]  append_pointer;
    logic [1:0]  request_pointer;
    logic [1:0]  receive_pointer;
    logic        append;
    logic        waiting;
    logic        request_free;
    logic        issue_waiting;
    logic        issue_result;

    // Read data pin stage
    logic        response_take;
    logic        response_valid;
    logic        response_drop;
    logic [71:0] response_data;
    logic [7:0]  byte_parity;

    // Egress buffer
    logic [71:0] entry [2][7];
    logic        entry_clk [2][7];
    logic        entry_write [2][7];
    logic [71:0] send_word;
    logic        write_slot;
    logic [2:0]  write_beat;
    logic        read_slot;
    logic [2:0]  read_beat;
    logic [3:0]  stored;
    logic        co_free;
    logic        co_load;
    logic        cell_out;

    // Take a command at most every seven cycles, with room for its cell.
    // A cell is owed from its command until its last beat leaves the buffer,
    // about 16 cycles when the hub answers in three, so three owed cells keep
    // one command every seven cycles going.
    assign accept = sch_deq_valid & sch_deq_ready;
    assign room = ({1'b0, stored} + {4'd0, response_valid}) <= 5'd7;
    assign empty_result = deq_res_valid & !deq_res_sent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_deq_ready <= 1'b0;
            spacing <= 3'd0;
            owed <= 2'd0;
            deq_req <= 1'b0;
            deq_circuit <= 10'd0;
        end else begin
            sch_deq_ready <= init_done & !accept & (spacing == 3'd0) & (owed != 2'd3) & room;
            if (accept) begin
                spacing <= 3'd5;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
            owed <= owed + {1'b0, accept} - {1'b0, empty_result} - {1'b0, cell_out};
            if (accept) begin
                deq_req <= 1'b1;
                deq_circuit <= sch_deq_circuit;
            end else if (deq_grant) begin
                deq_req <= 1'b0;
            end
        end
    end

    // Pass each result to the scheduler
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_res_valid <= 1'b0;
            sch_res_circuit <= 10'd0;
            sch_res_sent <= 1'b0;
            sch_res_eof <= 1'b0;
            sch_res_empty <= 1'b0;
        end else begin
            sch_res_valid <= deq_res_valid;
            if (deq_res_valid) begin
                sch_res_circuit <= deq_res_circuit;
                sch_res_sent <= deq_res_sent;
                sch_res_eof <= deq_res_sent & deq_res_eof;
                sch_res_empty <= deq_res_empty;
            end
        end
    end

    // Request each sent cell on br_, in order
    assign append = deq_res_valid & deq_res_sent;
    assign waiting = request_pointer != append_pointer;
    assign request_free = !br_req_valid | br_req_ready;
    assign issue_waiting = request_free & waiting;
    assign issue_result = request_free & !waiting & append;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                owed_cell[i] <= 11'd0;
            end
            append_pointer <= 2'd0;
            request_pointer <= 2'd0;
            br_req_valid <= 1'b0;
            br_req_cell <= 11'd0;
        end else begin
            if (append) begin
                owed_cell[append_pointer] <= deq_res_cell;
                append_pointer <= append_pointer + 2'd1;
            end
            if (issue_waiting) begin
                br_req_valid <= 1'b1;
                br_req_cell <= owed_cell[request_pointer];
                request_pointer <= request_pointer + 2'd1;
            end else if (issue_result) begin
                br_req_valid <= 1'b1;
                br_req_cell <= deq_res_cell;
                request_pointer <= request_pointer + 2'd1;
            end else if (br_req_ready) begin
                br_req_valid <= 1'b0;
            end
        end
    end

    // Take read beats at the pin while the buffer can hold them, counting
    // the beat in the pin register and one more taken at this edge. While the
    // tables are cleared after a reset the block takes and drops beats, which
    // can only be the rest of reads requested before the reset.
    assign response_take = br_rsp_valid & br_rsp_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            br_rsp_ready <= 1'b0;
            response_drop <= 1'b1;
            response_valid <= 1'b0;
        end else begin
            br_rsp_ready <= !init_done | (({1'b0, stored} + {4'd0, response_valid} + {4'd0, br_rsp_ready}) <= 5'd13);
            response_drop <= !init_done;
            response_valid <= response_take & !response_drop;
        end
    end

    // Capture read data without reset, since response_valid qualifies it
    always_ff @(posedge clk) begin
        response_data <= br_rsp_data;
    end

    // Check parity of each byte
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_parity[i] = ^{response_data[64 + i], response_data[8*i +: 8]};
        end
    end

    // Store the beat, and free the cell after its seventh beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            write_beat <= 3'd0;
            receive_pointer <= 2'd0;
            push_en <= 1'b0;
            push_cell <= 11'd0;
            br_parity_error <= 1'b0;
        end else begin
            if (response_valid & (write_beat == 3'd6)) begin
                write_beat <= 3'd0;
                write_slot <= !write_slot;
                receive_pointer <= receive_pointer + 2'd1;
                push_cell <= owed_cell[receive_pointer];
            end else if (response_valid) begin
                write_beat <= write_beat + 3'd1;
            end
            push_en <= response_valid & (write_beat == 3'd6);
            br_parity_error <= response_valid & !(&byte_parity);
        end
    end

    // Write each beat into its own gated entry of the egress buffer
    for (genvar s = 0; s < 2; s++) begin : g_slot
        for (genvar b = 0; b < 7; b++) begin : g_beat
            assign entry_write[s][b] = response_valid & (write_slot == 1'(s)) & (write_beat == 3'(b));

            cqm_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[s][b]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk[s][b])
            );

            logic [71:0] beat_data;

            always_ff @(posedge entry_clk[s][b]) begin
                beat_data <= response_data;
            end

            assign entry[s][b] = beat_data;
        end
    end

    // Send stored beats on co_ in order
    assign co_free = !co_valid | co_ready;
    assign co_load = co_free & (stored != 4'd0);
    assign cell_out = co_load & (read_beat == 3'd6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            co_valid <= 1'b0;
            co_first <= 1'b0;
            read_slot <= 1'b0;
            read_beat <= 3'd0;
            stored <= 4'd0;
        end else begin
            if (co_load) begin
                co_valid <= 1'b1;
                co_first <= read_beat == 3'd0;
            end else if (co_ready) begin
                co_valid <= 1'b0;
            end
            if (cell_out) begin
                read_beat <= 3'd0;
                read_slot <= !read_slot;
            end else if (co_load) begin
                read_beat <= read_beat + 3'd1;
            end
            if (response_valid & !co_load) begin
                stored <= stored + 4'd1;
            end else if (co_load & !response_valid) begin
                stored <= stored - 4'd1;
            end
        end
    end

    // Select the beat to send; beat 7 never occurs
    always_comb begin
        case (read_beat)
            3'd1: send_word = entry[read_slot][1];
            3'd2: send_word = entry[read_slot][2];
            3'd3: send_word = entry[read_slot][3];
            3'd4: send_word = entry[read_slot][4];
            3'd5: send_word = entry[read_slot][5];
            3'd6: send_word = entry[read_slot][6];
            default: send_word = entry[read_slot][0];
        endcase
    end

    // Beat data needs no reset, since co_valid qualifies it
    always_ff @(posedge clk) begin
        if (co_load) begin
            co_data <= send_word;
        end
    end

    // The context pipeline grants a dequeue in the cycle it is raised
    assert property (@(posedge clk) disable iff (!rst_n) !deq_req | deq_grant);

    // The ring holds no more cells than are owed, at most three
    assert property (@(posedge clk) disable iff (!rst_n) (2'(append_pointer - receive_pointer) <= owed));

endmodule
