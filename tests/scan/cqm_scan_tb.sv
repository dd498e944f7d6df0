// Scan shift testbench

`timescale 1ns/1ps

module cqm_scan_tb;

    localparam int CHAINS = 8;
    localparam int ALTERNATING_BITS = 64;
    localparam int RANDOM_BITS = 256;
    localparam int REPORTED_ERRORS = 4;

    // Both clocks come from one tester edge in shift
    real period_ns = 50.0;
    logic tester_clock = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) tester_clock = ~tester_clock;
    end

    // Inputs of shift mode, the functional ones held at 0
    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    logic        bw_ready = 1'b0;
    logic        br_req_ready = 1'b0;
    logic        br_rsp_valid = 1'b0;
    logic [71:0] br_rsp_data = '0;
    logic        ci_valid = 1'b0;
    logic        ci_first = 1'b0;
    logic [71:0] ci_data = '0;
    logic        co_ready = 1'b0;
    logic        sch_deq_valid = 1'b0;
    logic [9:0]  sch_deq_circuit = '0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = '0;
    logic        hready = 1'b1;
    logic [31:0] hwdata = '0;

    wire  [7:0]  scan_out;
    wire         bw_valid;
    wire  [13:0] bw_addr;
    wire  [71:0] bw_data;
    wire         br_req_valid;
    wire  [10:0] br_req_cell;
    wire         br_rsp_ready;
    wire         ci_ready;
    wire         co_valid;
    wire         co_first;
    wire  [71:0] co_data;
    wire         sch_enq_valid;
    wire  [9:0]  sch_enq_circuit;
    wire         sch_enq_eof;
    wire         sch_deq_ready;
    wire         sch_res_valid;
    wire  [9:0]  sch_res_circuit;
    wire         sch_res_sent;
    wire         sch_res_eof;
    wire         sch_res_empty;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;

    cqm dut (
        .clk(tester_clock),
        .rst_n(rst_n),
        .hclk(tester_clock),
        .hresetn(hresetn),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bw_valid(bw_valid),
        .bw_ready(bw_ready),
        .bw_addr(bw_addr),
        .bw_data(bw_data),
        .br_req_valid(br_req_valid),
        .br_req_ready(br_req_ready),
        .br_req_cell(br_req_cell),
        .br_rsp_valid(br_rsp_valid),
        .br_rsp_ready(br_rsp_ready),
        .br_rsp_data(br_rsp_data),
        .ci_valid(ci_valid),
        .ci_ready(ci_ready),
        .ci_first(ci_first),
        .ci_data(ci_data),
        .co_valid(co_valid),
        .co_ready(co_ready),
        .co_first(co_first),
        .co_data(co_data),
        .sch_enq_valid(sch_enq_valid),
        .sch_enq_circuit(sch_enq_circuit),
        .sch_enq_eof(sch_enq_eof),
        .sch_deq_valid(sch_deq_valid),
        .sch_deq_ready(sch_deq_ready),
        .sch_deq_circuit(sch_deq_circuit),
        .sch_res_valid(sch_res_valid),
        .sch_res_circuit(sch_res_circuit),
        .sch_res_sent(sch_res_sent),
        .sch_res_eof(sch_res_eof),
        .sch_res_empty(sch_res_empty),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hready(hready),
        .hwdata(hwdata),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .irq(irq)
    );

    int   length [CHAINS];
    int   longest;
    int   walk_bits;
    int   pattern_bits;
    int   cycles;
    logic sent [CHAINS][];
    logic seen [CHAINS][];

    // Bit t of chain i: alternating bits, a walking one, a walking zero, then
    // pseudo-random bits. The walking bits sit at a different place in each
    // chain, so that two chains shorted together disagree.
    function automatic logic pattern_bit(int chain, int t, ref logic [15:0] lfsr);
        int walk_start;
        int random_start;

        walk_start = ALTERNATING_BITS;
        random_start = ALTERNATING_BITS + 2 * walk_bits;
        if (t < walk_start) return logic'((t + chain) % 2);
        if (t < walk_start + walk_bits) return logic'(t == walk_start + 3 * chain);
        if (t < random_start) return logic'(t != walk_start + walk_bits + 3 * chain);
        if (t < pattern_bits) begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            return lfsr[0];
        end
        return 1'b0;
    endfunction

    // Delay in cycles at which a chain's output best matches its input, with
    // at least the random and alternating bits compared
    function automatic int best_delay(int chain, output int errors);
        int best;

        errors = cycles;
        best = -1;
        for (int delay = 1; delay <= cycles - RANDOM_BITS - ALTERNATING_BITS; delay++) begin
            int count = 0;
            for (int t = delay; t < cycles; t++) begin
                if (seen[chain][t] !== sent[chain][t - delay]) count++;
            end
            if (count < errors) begin
                errors = count;
                best = delay;
            end
        end
        return best;
    endfunction

    initial begin
        logic [15:0] lfsr [CHAINS];
        int          failed;
        int          compared;
        int          errors;
        int          delay;
        int          residual;

        // Read the chain lengths
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
                $fatal(1, "scan shift: no length for chain %0d (+length%0d=N)", i, i);
            end
            if (length[i] > longest) longest = length[i];
        end

        // Size the pattern past the longest chain
        walk_bits = longest + 3 * CHAINS + 8;
        pattern_bits = ALTERNATING_BITS + 2 * walk_bits + RANDOM_BITS;
        cycles = pattern_bits + longest;
        for (int i = 0; i < CHAINS; i++) begin
            sent[i] = new[cycles];
            seen[i] = new[cycles];
            lfsr[i] = 16'hACE1 ^ 16'(i * 16'h1F35);
        end
        $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d cycles of %0.1f ns",
                 CHAINS, longest, pattern_bits, cycles, period_ns);

        // Sample scan_out and drive the next bit at each falling edge
        for (int t = 0; t < cycles; t++) begin
            @(negedge tester_clock);
            for (int i = 0; i < CHAINS; i++) begin
                seen[i][t] = scan_out[i];
                sent[i][t] = pattern_bit(i, t, lfsr[i]);
                scan_in[i] = sent[i][t];
            end
            if (t == 0) $display("scan shift: scan_out starts at %b", scan_out);
            if (t % 1024 == 0) $display("scan shift: cycle %0d of %0d", t, cycles);
        end

        // Compare each output with its input one chain length earlier
        failed = 0;
        for (int i = 0; i < CHAINS; i++) begin
            compared = cycles - length[i];
            errors = 0;
            for (int t = length[i]; t < cycles; t++) begin
                if (seen[i][t] !== sent[i][t - length[i]]) begin
                    if (errors < REPORTED_ERRORS) begin
                        $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                                 i, t, seen[i][t], sent[i][t - length[i]], t - length[i]);
                    end
                    errors++;
                end
            end
            if (errors == 0) begin
                $display("scan shift: chain %0d: %0d flops, %0d bits back in order, pass", i, length[i], compared);
            end else begin
                failed++;
                $display("scan shift: chain %0d: %0d flops, %0d of %0d bits wrong, FAIL", i, length[i], errors, compared);
                delay = best_delay(i, residual);
                if (residual == 0) begin
                    $display("scan shift: chain %0d returns the pattern after %0d cycles instead of %0d", i, delay, length[i]);
                end else begin
                    $display("scan shift: chain %0d matches no delay (nearest %0d cycles, %0d bits wrong)", i, delay, residual);
                end
            end
        end

        $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) $fatal(1, "SCAN FAIL");
        $display("SCAN PASS");
        $finish;
    end

endmodule
