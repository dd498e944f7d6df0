// Discard counter saturation testbench

`timescale 1ns/1ps

module cqm_counter_tb;

    localparam int  PROFILES = 24;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real HCLK_OFFSET_NS = 3.7;
    localparam real WATCHDOG_NS = 2_000_000.0;
    localparam int  LIMIT = 2;
    localparam int  FIRST_CIRCUIT = 100;
    localparam bit [31:0] ALL_ONES = 32'hFFFF_FFFF;

    localparam bit [11:0] REG_INFO = 12'h000;
    localparam bit [11:0] REG_CMD = 12'h020;
    localparam bit [11:0] REG_PROFILE_BASE = 12'h100;
    localparam bit [11:0] PROFILE_EARLY = 12'h00;
    localparam bit [11:0] PROFILE_EARLY_CLP1 = 12'h04;
    localparam bit [11:0] PROFILE_LIMIT = 12'h08;
    localparam bit [11:0] PROFILE_OCCUPANCY = 12'h0C;
    localparam bit [11:0] PROFILE_START = 12'h10;
    localparam bit [11:0] PROFILE_MID = 12'h14;
    localparam bit [11:0] PROFILE_PURGED = 12'h18;

    real period_ns = 12.195;
    int seed = 1;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic        bw_ready = 1'b1;
    logic        br_req_ready = 1'b1;
    logic        br_rsp_valid = 1'b0;
    logic [71:0] br_rsp_data = '0;
    logic        ci_valid = 1'b0;
    logic        ci_first = 1'b0;
    logic [71:0] ci_data = '0;
    logic        co_ready = 1'b1;
    logic        sch_deq_valid = 1'b0;
    logic [9:0]  sch_deq_circuit = '0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic        hready;
    logic [31:0] hwdata = '0;

    logic [7:0]  scan_out;
    logic        bw_valid;
    logic [13:0] bw_addr;
    logic [71:0] bw_data;
    logic        br_req_valid;
    logic [10:0] br_req_cell;
    logic        br_rsp_ready;
    logic        ci_ready;
    logic        co_valid;
    logic        co_first;
    logic [71:0] co_data;
    logic        sch_enq_valid;
    logic [9:0]  sch_enq_circuit;
    logic        sch_enq_eof;
    logic        sch_deq_ready;
    logic        sch_res_valid;
    logic [9:0]  sch_res_circuit;
    logic        sch_res_sent;
    logic        sch_res_eof;
    logic        sch_res_empty;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    cqm dut (.*);

    // A single slave on the bus
    assign hready = hreadyout;

    // Expected counters
    bit [31:0] start_expected [PROFILES];
    bit [31:0] mid_expected [PROFILES];
    bit [31:0] purged_expected [PROFILES];
    int occupancy_expected [PROFILES];
    int error_count = 0;

    function automatic void fail(string text);
        error_count++;
        $display("ERROR at %.1f ns: %s", $realtime, text);
    endfunction

    function automatic bit [31:0] saturated_sum(bit [31:0] value, int amount);
        longint sum;
        sum = longint'(value) + amount;
        return sum > longint'(ALL_ONES) ? ALL_ONES : 32'(sum);
    endfunction

    // Counter values a few counts below all ones, different in every profile
    // and counter, so that a count that lands in the wrong place shows
    function automatic bit [31:0] start_preset(int p);
        return ALL_ONES - 32'(1 + p % 4);
    endfunction

    function automatic bit [31:0] mid_preset(int p);
        return ALL_ONES - 32'(2 + p % 3);
    endfunction

    // Either exactly all ones after a purge of LIMIT cells, or past it
    function automatic bit [31:0] purged_preset(int p);
        return ALL_ONES - 32'(LIMIT - 1 + p % 2);
    endfunction

    // Load every discard counter below all ones. The ports can't bring a
    // 32-bit counter there in a run of seconds, so the bench deposits the
    // values into the register block while no counter event is in flight.
    for (genvar p = 0; p < PROFILES; p++) begin : g_preset
        initial begin
            wait (rst_n === 1'b1 && ci_ready === 1'b1);
            @(negedge clk);
            force dut.u_regs.g_profile[p].start_value = start_preset(p);
            force dut.u_regs.g_profile[p].mid_value = mid_preset(p);
            force dut.u_regs.g_profile[p].purged_value = purged_preset(p);
            @(negedge clk);
            release dut.u_regs.g_profile[p].start_value;
            release dut.u_regs.g_profile[p].mid_value;
            release dut.u_regs.g_profile[p].purged_value;
        end
    end

    // AHB-Lite transfers, driven and sampled at the falling edge of hclk
    task automatic ahb(input bit write, input bit [11:0] address, input bit [31:0] wdata, output bit [31:0] rdata);
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = 3'd2;
        while (hreadyout !== 1'b1)
            @(negedge hclk);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = wdata;
        while (hreadyout !== 1'b1)
            @(negedge hclk);
        rdata = hrdata;
        if (hresp !== 1'b0)
            fail($sformatf("%s 0x%03h answered ERROR", write ? "write to" : "read of", address));
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
        bit [31:0] ignored;
        ahb(1'b1, address, value, ignored);
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
        bit [31:0] value;
        ahb(1'b0, address, 32'd0, value);
        if (value !== expected)
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    endtask

    // One cell on ci_, beats driven at the falling edge of clk
    task automatic send_cell(input int circuit, input bit [2:0] pti);
        logic [63:0] word;
        for (int b = 0; b < 7; b++) begin
            if (b == 0)
                word = {28'h0012345, pti, 1'b0, 22'($urandom), 10'(circuit)};
            else
                word = {$urandom, $urandom};
            @(negedge clk);
            ci_valid = 1'b1;
            ci_first = b == 0;
            for (int i = 0; i < 8; i++)
                ci_data[64 + i] = ~^word[8*i +: 8];
            ci_data[63:0] = word;
            while (ci_ready !== 1'b1)
                @(negedge clk);
        end
        @(negedge clk);
        ci_valid = 1'b0;
    endtask

    task automatic settle();
        repeat (40) @(negedge clk);
    endtask

    // A frame that runs into the limit: LIMIT cells queued, then a partial
    // discard that purges them, then the rest of the frame in purged mode
    task automatic purged_frame(input int p);
        int c;
        c = FIRST_CIRCUIT + p;
        for (int i = 0; i < LIMIT + 4; i++)
            send_cell(c, i == LIMIT + 3 ? 3'd1 : 3'd0);
        mid_expected[p] = saturated_sum(mid_expected[p], 4);
        purged_expected[p] = saturated_sum(purged_expected[p], LIMIT);
    endtask

    // LIMIT single-cell frames queued, then five discarded at frame start
    task automatic early_discards(input int p);
        int c;
        c = FIRST_CIRCUIT + p;
        for (int i = 0; i < LIMIT + 5; i++)
            send_cell(c, 3'd1);
        start_expected[p] = saturated_sum(start_expected[p], 5);
        occupancy_expected[p] += LIMIT;
    endtask

    task automatic check_counters(input string when);
        $display("counters: reading every profile's counters %s", when);
        for (int p = 0; p < PROFILES; p++) begin
            bit [11:0] base;
            base = REG_PROFILE_BASE + 12'(32 * p);
            reg_expect(base + PROFILE_OCCUPANCY, 32'(occupancy_expected[p]), $sformatf("OCCUPANCY(%0d)", p));
            reg_expect(base + PROFILE_START, start_expected[p], $sformatf("START_DISCARDS(%0d)", p));
            reg_expect(base + PROFILE_MID, mid_expected[p], $sformatf("MID_DISCARDS(%0d)", p));
            reg_expect(base + PROFILE_PURGED, purged_expected[p], $sformatf("PURGED(%0d)", p));
        end
    endtask

    always #(period_ns / 2.0) clk = ~clk;

    initial begin
        #(HCLK_OFFSET_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog after %0.0f ns", WATCHDOG_NS);
        $finish;
    end

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("counters: clk period %.3f ns, seed %0d, %0d profiles", period_ns, seed, PROFILES);

        // Reset both domains and wait for the tables to clear
        repeat (3) @(posedge hclk);
        #1 hresetn = 1'b1;
        repeat (6) @(posedge clk);
        #2 rst_n = 1'b1;
        while (ci_ready !== 1'b1)
            @(negedge clk);
        repeat (4) @(negedge clk);
        for (int p = 0; p < PROFILES; p++) begin
            start_expected[p] = start_preset(p);
            mid_expected[p] = mid_preset(p);
            purged_expected[p] = purged_preset(p);
            occupancy_expected[p] = 0;
        end
        reg_expect(REG_INFO, 32'(PROFILES) | (32'd2048 << 8) | (32'd1 << 20), "INFO");

        // Give each profile its own circuit and a limit of LIMIT cells
        $display("counters: profile thresholds and circuits");
        for (int p = 0; p < PROFILES; p++) begin
            bit [11:0] base;
            base = REG_PROFILE_BASE + 12'(32 * p);
            reg_write(base + PROFILE_EARLY, 32'd1023);
            reg_write(base + PROFILE_EARLY_CLP1, 32'd1023);
            reg_write(base + PROFILE_LIMIT, 32'(LIMIT));
            reg_write(REG_CMD, 32'(FIRST_CIRCUIT + p) | (32'(p) << 16) | (32'd1 << 24));
        end
        check_counters("after the preset");

        // Count past all ones in even profiles, then in odd ones; each step
        // moves one kind of counter, so the others must hold
        for (int parity = 0; parity < 2; parity++) begin
            string kind;
            kind = parity == 0 ? "even" : "odd";
            $display("counters: purged frames in %s profiles", kind);
            for (int p = parity; p < PROFILES; p += 2)
                purged_frame(p);
            settle();
            check_counters("after the purges");
            $display("counters: discards at frame start in %s profiles", kind);
            for (int p = parity; p < PROFILES; p += 2)
                early_discards(p);
            settle();
            check_counters("after the early discards");
        end

        // Clear the saturated counters
        $display("counters: clearing saturated counters");
        for (int p = 0; p < PROFILES; p++) begin
            bit [11:0] base;
            base = REG_PROFILE_BASE + 12'(32 * p);
            reg_write(base + PROFILE_START, 32'd0);
            reg_write(base + PROFILE_MID, 32'd0);
            reg_write(base + PROFILE_PURGED, 32'd0);
            start_expected[p] = 0;
            mid_expected[p] = 0;
            purged_expected[p] = 0;
        end
        check_counters("after clearing");

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
