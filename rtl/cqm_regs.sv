// AHB-Lite register block

module cqm_regs #(
    parameter int PROFILES = 16
) (
    // AHB side
    input  logic                   hclk,
    input  logic                   hresetn,
    input  logic                   hsel,
    input  logic [11:0]            haddr,
    input  logic [1:0]             htrans,
    input  logic                   hwrite,
    input  logic [2:0]             hsize,
    input  logic                   hready,
    input  logic [31:0]            hwdata,
    output logic [31:0]            hrdata,
    output logic                   hreadyout,
    output logic                   hresp,
    output logic                   irq,

    // core side
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   init_done,
    input  logic                   test_mode,

    output logic [PROFILES*30-1:0] thresholds,

    output logic                   cmd_req,
    output logic [1:0]             cmd_op,
    output logic [9:0]             cmd_circuit,
    output logic [4:0]             cmd_profile,
    input  logic                   cmd_grant,
    input  logic                   cmd_done,
    input  logic                   cmd_rejected,
    input  logic [31:0]            cmd_queue_word,
    input  logic [31:0]            cmd_frame_word,

    input  logic                   ev_valid,
    input  logic [4:0]             ev_profile,
    input  logic                   ev_occupancy_up,
    input  logic [10:0]            ev_occupancy_down,
    input  logic                   ev_start_discard,
    input  logic                   ev_mid_discard,
    input  logic [10:0]            ev_purged,

    input  logic [11:0]            free_count,
    input  logic                   header_error,
    input  logic                   ci_parity_error,
    input  logic                   br_parity_error,
    input  logic                   link_parity_error,
    input  logic                   no_free_cell
);

    localparam int PROFILE_BITS = $clog2(PROFILES);
    localparam int GROUPS = (PROFILES + 3) / 4;
    localparam logic [11:0] REVISION = 12'd1;

    // AHB slave
    logic                    take_transfer;
    logic                    raise;
    logic                    raise_read;
    logic [1:0]              ready_wait;
    logic [9:0]              address_word;
    logic                    address_write;
    logic                    request;
    logic                    waiting;
    logic                    acknowledge;
    logic                    core_ready;
    logic                    irq_synced;

    // Access held for the core, kept through an AHB reset
    logic [9:0]              crossing_address;
    logic                    crossing_write;
    logic [16:0]             crossing_data;

    // Core side of the crossing
    logic                    core_request;
    logic                    seen_low;
    logic                    start;
    logic                    access;
    logic                    read_late;
    logic                    command;
    logic                    core_acknowledge;
    logic [9:0]              access_address;
    logic                    access_write;
    logic [16:0]             access_data;
    logic [31:0]             core_read_data;
    logic                    finish;

    // Decode
    logic                    write_strobe;
    logic                    status_write;
    logic                    enable_write;
    logic                    header_clear;
    logic                    command_write;
    logic [PROFILES-1:0]     profile_hit;
    logic [PROFILES-1:0]     bank_write;
    logic [PROFILES-1:0]     bank_clk;
    logic [PROFILES-1:0]     start_clear;
    logic [PROFILES-1:0]     mid_clear;
    logic [PROFILES-1:0]     purged_clear;
    logic [31:0]             fixed_word;
    logic [31:0]             group_word [GROUPS];
    logic [31:0]             read_fixed;
    logic [31:0]             read_group [GROUPS];
    logic [31:0]             word_of [PROFILES];

    // Core registers
    logic [3:0]              irq_status;
    logic [3:0]              irq_enable;
    logic [3:0]              status_set;
    logic [3:0]              status_clear;
    logic                    core_irq;
    logic [15:0]             header_errors;
    logic [15:0]             header_base;
    logic [4:0]              command_profile;
    logic                    command_status;
    logic [31:0]             context_queue;
    logic [31:0]             context_frame;

    // Counter events
    logic [11:0]             event_delta;
    logic                    event_start;
    logic                    event_mid;
    logic [10:0]             event_purged;
    logic [PROFILES-1:0]     event_hit;

    // Profiles
    logic [9:0]              early [PROFILES];
    logic [9:0]              early_clp1 [PROFILES];
    logic [9:0]              limit [PROFILES];
    logic [11:0]             occupancy [PROFILES];
    logic [31:0]             start_count [PROFILES];
    logic [31:0]             mid_count [PROFILES];
    logic [31:0]             purged_count [PROFILES];

    // Synchronize the core's answers into hclk. The acknowledge and the ready
    // level have no reset, so that a slave just out of an AHB reset sees them
    // as they are and not as a false low.
    cqm_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_acknowledge),
        .q     (acknowledge)
    );

    cqm_sync u_ready_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (init_done),
        .q     (core_ready)
    );

    cqm_sync u_irq_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_irq),
        .q     (irq_synced)
    );

    // Serve AHB transfers: hreadyout, hresp and waiting hold the state
    assign take_transfer = hsel & htrans[1] & hready & hreadyout;
    assign raise_read = take_transfer & !hwrite & (hsize == 3'd2) & core_ready & !request & !acknowledge;
    assign raise = !hreadyout & !hresp & !waiting & core_ready & !request & !acknowledge;

    // A core that is not ready gets three cycles to show ready before the
    // slave answers ERROR, which covers the ready level's synchronizer when
    // an access starts just as the core finishes clearing its tables.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            waiting <= 1'b0;
            ready_wait <= 2'd0;
            address_word <= 10'd0;
            address_write <= 1'b0;
            hrdata <= 32'd0;
            irq <= 1'b0;
        end else begin
            irq <= irq_synced;
            if (take_transfer) begin
                address_word <= haddr[11:2];
                address_write <= hwrite;
                hreadyout <= 1'b0;
                hresp <= hsize != 3'd2;
                waiting <= raise_read;
                ready_wait <= 2'd0;
            end else if (hreadyout) begin
                hresp <= 1'b0;
            end else if (hresp) begin
                hreadyout <= 1'b1;
            end else if (waiting & !core_ready) begin
                hresp <= 1'b1;
                waiting <= 1'b0;
            end else if (waiting & acknowledge) begin
                waiting <= 1'b0;
                hreadyout <= 1'b1;
                if (!crossing_write) begin
                    hrdata <= core_read_data;
                end
            end else if (!waiting & !core_ready & (ready_wait == 2'd2)) begin
                hresp <= 1'b1;
            end else if (!waiting & !core_ready) begin
                ready_wait <= ready_wait + 2'd1;
            end else if (raise) begin
                waiting <= 1'b1;
            end
        end
    end

    // The request is not reset by hresetn, so that a raised request always
    // ends in a whole handshake and a reset slave drops only the answer.
    // Dropping the request early lets a late acknowledge of the old access
    // answer the next one. A core that is not ready clears the request, which
    // also gives it a value at power-on, while the core is in reset.
    always_ff @(posedge hclk) begin
        if (!core_ready) begin
            request <= 1'b0;
        end else if (request & acknowledge) begin
            request <= 1'b0;
        end else if (raise_read | raise) begin
            request <= 1'b1;
        end
    end

    // Load the access for the core as the request rises, for a read already
    // in the address phase, for a write once its data is on the bus
    always_ff @(posedge hclk) begin
        if (raise_read) begin
            crossing_address <= haddr[11:2];
            crossing_write <= 1'b0;
        end else if (raise) begin
            crossing_address <= address_word;
            crossing_write <= address_write;
            crossing_data <= {hwdata[25:24], hwdata[20:16], hwdata[9:0]};
        end
    end

    // Take an access only on a request seen to rise from low
    cqm_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (core_request)
    );

    assign start = core_request & seen_low & init_done & !access & !command & !core_acknowledge;
    assign finish = (write_strobe & !command_write) | read_late | (command & cmd_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_low <= 1'b0;
            access <= 1'b0;
            read_late <= 1'b0;
            command <= 1'b0;
            core_acknowledge <= 1'b0;
            access_address <= 10'd0;
            access_write <= 1'b0;
            access_data <= 17'd0;
        end else begin
            if (start) begin
                seen_low <= 1'b0;
            end else if (!core_request & init_done) begin
                seen_low <= 1'b1;
            end
            access <= start;
            read_late <= access & !access_write;
            if (start) begin
                access_address <= crossing_address;
                access_write <= crossing_write;
                access_data <= crossing_data;
            end
            if (command_write) begin
                command <= 1'b1;
            end else if (cmd_done) begin
                command <= 1'b0;
            end
            if (finish) begin
                core_acknowledge <= 1'b1;
            end else if (!core_request) begin
                core_acknowledge <= 1'b0;
            end
        end
    end

    function automatic logic [31:0] group_or(input logic [31:0] words [GROUPS]);
        logic [31:0] result;
        result = 32'd0;
        for (int g = 0; g < GROUPS; g++) begin
            result = result | words[g];
        end
        return result;
    endfunction

    // Decode the access
    assign write_strobe = access & access_write;
    assign status_write = write_strobe & (access_address == 10'd2);
    assign enable_write = write_strobe & (access_address == 10'd3);
    assign header_clear = write_strobe & (access_address == 10'd4);
    assign command_write = write_strobe & (access_address == 10'd8);

    for (genvar p = 0; p < PROFILES; p++) begin : g_decode
        assign profile_hit[p] = access_address[9:3] == 7'(p + 8);
        assign bank_write[p] = write_strobe & profile_hit[p] & (access_address[2:0] < 3'd3);
        assign start_clear[p] = write_strobe & profile_hit[p] & (access_address[2:0] == 3'd4);
        assign mid_clear[p] = write_strobe & profile_hit[p] & (access_address[2:0] == 3'd5);
        assign purged_clear[p] = write_strobe & profile_hit[p] & (access_address[2:0] == 3'd6);
    end

    // Select the read word
    always_comb begin
        case (access_address)
            10'd0: fixed_word = {REVISION, 12'd2048, 8'(PROFILES)};
            10'd1: fixed_word = {20'd0, free_count};
            10'd2: fixed_word = {28'd0, irq_status};
            10'd3: fixed_word = {28'd0, irq_enable};
            10'd4: fixed_word = {16'd0, header_errors};
            10'd8: fixed_word = {6'd0, cmd_op, 3'd0, cmd_profile, 6'd0, cmd_circuit};
            10'd9: fixed_word = {31'd0, command_status};
            10'd10: fixed_word = context_queue;
            10'd11: fixed_word = context_frame;
            default: fixed_word = 32'd0;
        endcase
    end

    for (genvar p = 0; p < PROFILES; p++) begin : g_word
        always_comb begin
            case (access_address[2:0])
                3'd0: word_of[p] = {22'd0, early[p]};
                3'd1: word_of[p] = {22'd0, early_clp1[p]};
                3'd2: word_of[p] = {22'd0, limit[p]};
                3'd3: word_of[p] = {20'd0, occupancy[p]};
                3'd4: word_of[p] = start_count[p];
                3'd5: word_of[p] = mid_count[p];
                3'd6: word_of[p] = purged_count[p];
                default: word_of[p] = 32'd0;
            endcase
        end
    end

    // Read in two steps, profiles in groups of four first, so that the
    // select tree fits one clock
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        always_comb begin
            group_word[g] = 32'd0;
            for (int p = 4 * g; p < 4 * g + 4 && p < PROFILES; p++) begin
                group_word[g] = group_word[g] | ({32{profile_hit[p]}} & word_of[p]);
            end
        end
    end

    // Read data needs no reset, since the slave takes it only with the acknowledge
    always_ff @(posedge clk) begin
        if (access & !access_write) begin
            read_fixed <= fixed_word;
            for (int g = 0; g < GROUPS; g++) begin
                read_group[g] <= group_word[g];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_late) begin
            core_read_data <= read_fixed | group_or(read_group);
        end
    end

    // Interrupt status, enables and header error count
    assign status_set = {no_free_cell, link_parity_error, br_parity_error, header_error | ci_parity_error};
    assign status_clear = status_write ? access_data[3:0] : 4'd0;
    assign header_base = header_clear ? 16'd0 : header_errors;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            core_irq <= 1'b0;
            header_errors <= 16'd0;
        end else begin
            irq_status <= (irq_status & ~status_clear) | status_set;
            if (enable_write) begin
                irq_enable <= access_data[3:0];
            end
            core_irq <= |(irq_status & irq_enable);
            if (header_error & !(&header_base)) begin
                header_errors <= header_base + 16'd1;
            end else if (header_clear) begin
                header_errors <= 16'd0;
            end
        end
    end

    // Context commands
    assign cmd_profile = command_profile;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_req <= 1'b0;
            cmd_op <= 2'd0;
            cmd_circuit <= 10'd0;
            command_profile <= '0;
            command_status <= 1'b0;
            context_queue <= 32'd0;
            context_frame <= 32'd0;
        end else begin
            if (command_write) begin
                cmd_req <= 1'b1;
                cmd_op <= access_data[16:15];
                cmd_circuit <= access_data[9:0];
                command_profile <= access_data[14:10];
            end else if (cmd_grant) begin
                cmd_req <= 1'b0;
            end
            if (cmd_done & (cmd_op == 2'd1)) begin
                command_status <= cmd_rejected;
            end
            if (cmd_done) begin
                context_queue <= cmd_queue_word;
                context_frame <= cmd_frame_word;
            end
        end
    end

    // Register counter events next to the counters, the profile decoded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_hit <= '0;
            event_delta <= 12'd0;
            event_start <= 1'b0;
            event_mid <= 1'b0;
            event_purged <= 11'd0;
        end else begin
            for (int p = 0; p < PROFILES; p++) begin
                event_hit[p] <= ev_valid & (ev_profile == 5'(p));
            end
            event_delta <= {11'd0, ev_occupancy_up} - {1'b0, ev_occupancy_down};
            event_start <= ev_start_discard;
            event_mid <= ev_mid_discard;
            event_purged <= ev_purged;
        end
    end

    // Profile banks
    for (genvar p = 0; p < PROFILES; p++) begin : g_profile
        logic        bank_enable;
        logic [11:0] occupancy_step;
        logic [6:0]  occupancy_low;
        logic [5:0]  occupancy_high;
        logic [5:0]  occupancy_high_carry;
        logic [11:0] occupancy_next;
        logic        start_step;
        logic        mid_step;
        logic        start_full;
        logic        mid_full;
        logic        start_increment;
        logic        mid_increment;
        logic [10:0] purged_step;
        logic [32:0] purged_sum;
        logic [31:0] start_next;
        logic [31:0] mid_next;
        logic [31:0] purged_next;
        logic [9:0]  early_value;
        logic [9:0]  early_clp1_value;
        logic [9:0]  limit_value;
        logic [11:0] occupancy_value;
        logic [31:0] start_value;
        logic [31:0] mid_value;
        logic [31:0] purged_value;

        // Profile 0 resets to bring-up thresholds, so that every circuit
        // queues cells before software has written a profile.
        localparam logic [9:0] EARLY_RESET = (p == 0) ? 10'd48 : 10'd0;
        localparam logic [9:0] EARLY_CLP1_RESET = (p == 0) ? 10'd32 : 10'd0;
        localparam logic [9:0] LIMIT_RESET = (p == 0) ? 10'd64 : 10'd0;

        // Add the occupancy in two halves, the upper one for either carry,
        // so that the longest carry chain is six bits
        assign occupancy_step = event_hit[p] ? event_delta : 12'd0;
        assign occupancy_low = {1'b0, occupancy_value[5:0]} + {1'b0, occupancy_step[5:0]};
        assign occupancy_high = occupancy_value[11:6] + occupancy_step[11:6];
        assign occupancy_high_carry = occupancy_value[11:6] + occupancy_step[11:6] + 6'd1;
        assign occupancy_next = {occupancy_low[6] ? occupancy_high_carry : occupancy_high, occupancy_low[5:0]};

        // Count discards, saturating at all ones. The upper half takes the
        // lower half's carry from an all-ones test that runs beside the lower
        // increment, so neither waits for a 32-bit carry chain.
        assign start_step = event_hit[p] & event_start;
        assign mid_step = event_hit[p] & event_mid;
        assign start_full = &start_value;
        assign mid_full = &mid_value;
        assign start_increment = start_step & !start_full;
        assign mid_increment = mid_step & !mid_full;
        assign purged_step = event_hit[p] ? event_purged : 11'd0;
        assign purged_sum = {1'b0, purged_value} + {22'd0, purged_step};

        // Apply a clearing write after the sum, so that the adders start from
        // the registers alone. A count in the cycle of the clear is kept.
        always_comb begin
            if (start_clear[p]) begin
                start_next = {31'd0, start_step};
            end else if (start_increment) begin
                start_next = {start_value[31:16] + {15'd0, &start_value[15:0]}, start_value[15:0] + 16'd1};
            end else begin
                start_next = start_value;
            end
            if (mid_clear[p]) begin
                mid_next = {31'd0, mid_step};
            end else if (mid_increment) begin
                mid_next = {mid_value[31:16] + {15'd0, &mid_value[15:0]}, mid_value[15:0] + 16'd1};
            end else begin
                mid_next = mid_value;
            end
            if (purged_clear[p]) begin
                purged_next = {21'd0, purged_step};
            end else begin
                purged_next = purged_sum[32] ? 32'hFFFF_FFFF : purged_sum[31:0];
            end
        end

        // Clock the bank only when one of its registers changes. Every
        // counter's next value equals its value when nothing counts or
        // clears it, so the counters need no load enable.
        assign bank_enable = bank_write[p] | start_clear[p] | mid_clear[p] | purged_clear[p] | event_hit[p];

        cqm_clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (bank_enable),
            .test_enable (test_mode),
            .gated_clk   (bank_clk[p])
        );

        always_ff @(posedge bank_clk[p] or negedge rst_n) begin
            if (!rst_n) begin
                early_value <= EARLY_RESET;
                early_clp1_value <= EARLY_CLP1_RESET;
                limit_value <= LIMIT_RESET;
                occupancy_value <= 12'd0;
                start_value <= 32'd0;
                mid_value <= 32'd0;
                purged_value <= 32'd0;
            end else begin
                if (bank_write[p] & (access_address[1:0] == 2'd0)) begin
                    early_value <= access_data[9:0];
                end
                if (bank_write[p] & (access_address[1:0] == 2'd1)) begin
                    early_clp1_value <= access_data[9:0];
                end
                if (bank_write[p] & (access_address[1:0] == 2'd2)) begin
                    limit_value <= access_data[9:0];
                end
                occupancy_value <= occupancy_next;
                start_value <= start_next;
                mid_value <= mid_next;
                purged_value <= purged_next;
            end
        end

        assign early[p] = early_value;
        assign early_clp1[p] = early_clp1_value;
        assign limit[p] = limit_value;
        assign occupancy[p] = occupancy_value;
        assign start_count[p] = start_value;
        assign mid_count[p] = mid_value;
        assign purged_count[p] = purged_value;
        assign thresholds[p*30 +: 30] = {limit_value, early_clp1_value, early_value};
    end

endmodule
