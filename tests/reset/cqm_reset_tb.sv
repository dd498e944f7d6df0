// Four-state reset testbench

`timescale 1ns/1ps

module cqm_reset_tb;

    localparam real CLK_PERIOD_NS = 11.111;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real HCLK_OFFSET_NS = 3.7;
    localparam int  RESET_CYCLES = 8;
    localparam int  HRESET_CYCLES = 5;
    localparam int  FIRST_CHECKED_EDGE = 3;
    localparam int  CORE_CYCLES = 600;
    localparam int  REPORTED_UNKNOWNS = 8;

    // Clocks, with hclk offset from clk since the two are asynchronous
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(HCLK_OFFSET_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    // Inputs, every one known from time 0: resets asserted, test off, no
    // valid, and the hub and uplink ready for an idle block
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
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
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

    // Control outputs
    // These are the handshakes, the AHB response, the interrupt and the
    // one-bit flags that go with a valid (co_first, sch_enq_eof, sch_res_sent,
    // sch_res_eof, sch_res_empty). The hub, the scheduler and the AHB master
    // feed them to their own state machines, where an X spreads in a
    // four-state simulation of the chip even through logic that a low valid
    // gates, so each must be known at every edge once reset has acted. The
    // data buses (bw_data, co_data, hrdata), the cell indices and circuits
    // (bw_addr, br_req_cell, sch_enq_circuit, sch_res_circuit) are captured
    // only with a valid or an OKAY response, and scan_out has a meaning only
    // in shift, so these are not checked. Each output is sampled at the
    // rising edge of its own clock.
    localparam int CORE_CONTROLS = 13;
    localparam int AHB_CONTROLS = 3;
    localparam string CORE_NAMES [CORE_CONTROLS] = '{
        "bw_valid", "br_req_valid", "br_rsp_ready", "ci_ready", "co_valid", "co_first",
        "sch_enq_valid", "sch_enq_eof", "sch_deq_ready", "sch_res_valid", "sch_res_sent",
        "sch_res_eof", "sch_res_empty"};
    localparam string AHB_NAMES [AHB_CONTROLS] = '{"hreadyout", "hresp", "irq"};

    wire [CORE_CONTROLS-1:0] core_controls = {
        bw_valid, br_req_valid, br_rsp_ready, ci_ready, co_valid, co_first,
        sch_enq_valid, sch_enq_eof, sch_deq_ready, sch_res_valid, sch_res_sent,
        sch_res_eof, sch_res_empty};
    wire [AHB_CONTROLS-1:0] ahb_controls = {hreadyout, hresp, irq};

    int core_unknowns [CORE_CONTROLS] = '{default: 0};
    int ahb_unknowns [AHB_CONTROLS] = '{default: 0};
    int core_edges = 0;
    int ahb_edges = 0;
    int core_checked = 0;
    int ahb_checked = 0;
    int unknowns = 0;
    int core_release_edge = -1;
    int ready_edge = -1;

    // Report an unknown output bit by name
    function automatic void report_unknown(string domain, int edge_count, string name, logic value);
        if (unknowns < REPORTED_UNKNOWNS) begin
            $display("reset xcheck: %s edge %0d (%0t): %s is %b", domain, edge_count, $realtime, name, value);
        end
        unknowns++;
    endfunction

    // Check the clk outputs at each clk edge
    always @(posedge clk) begin
        core_edges++;
        if (core_edges == 1) $display("reset xcheck: clk outputs at the first clk edge: %b", core_controls);
        if (core_edges >= FIRST_CHECKED_EDGE) begin
            core_checked++;
            for (int i = 0; i < CORE_CONTROLS; i++) begin
                if ($isunknown(core_controls[CORE_CONTROLS-1-i])) begin
                    report_unknown("clk", core_edges, CORE_NAMES[i], core_controls[CORE_CONTROLS-1-i]);
                    core_unknowns[i]++;
                end
            end
        end
        if (core_release_edge >= 0 && ready_edge < 0 && ci_ready === 1'b1 && sch_deq_ready === 1'b1) begin
            ready_edge = core_edges;
        end
    end

    // Check the hclk outputs at each hclk edge
    always @(posedge hclk) begin
        ahb_edges++;
        if (ahb_edges == 1) $display("reset xcheck: hclk outputs at the first hclk edge: %b", ahb_controls);
        if (ahb_edges >= FIRST_CHECKED_EDGE) begin
            ahb_checked++;
            for (int i = 0; i < AHB_CONTROLS; i++) begin
                if ($isunknown(ahb_controls[AHB_CONTROLS-1-i])) begin
                    report_unknown("hclk", ahb_edges, AHB_NAMES[i], ahb_controls[AHB_CONTROLS-1-i]);
                    ahb_unknowns[i]++;
                end
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("reset xcheck: clk %0.3f ns, hclk %0.3f ns, every register and memory from X", CLK_PERIOD_NS, HCLK_PERIOD_NS);
        $display("reset xcheck: checking %0d clk outputs and %0d hclk outputs from edge %0d of each clock",
                 CORE_CONTROLS, AHB_CONTROLS, FIRST_CHECKED_EDGE);

        // Release hresetn just after an hclk edge, as the system does
        repeat (HRESET_CYCLES) @(posedge hclk);
        #1 hresetn = 1'b1;
        $display("reset xcheck: hresetn released after %0d hclk cycles (%0t)", HRESET_CYCLES, $realtime);

        // Release rst_n between clk edges
        while (core_edges < RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = core_edges;
        $display("reset xcheck: rst_n released after %0d clk cycles (%0t)", RESET_CYCLES, $realtime);

        // Run past initialization
        for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
            @(posedge clk);
            if (cycle % 100 == 0) begin
                $display("reset xcheck: %0d clk cycles after release, %0d unknown samples so far", cycle, unknowns);
            end
        end
        #1;

        // Judge the run
        $display("reset xcheck: %0d clk edges and %0d hclk edges checked", core_checked, ahb_checked);
        for (int i = 0; i < CORE_CONTROLS; i++) begin
            if (core_unknowns[i] != 0) $display("reset xcheck: %s unknown at %0d clk edges", CORE_NAMES[i], core_unknowns[i]);
        end
        for (int i = 0; i < AHB_CONTROLS; i++) begin
            if (ahb_unknowns[i] != 0) $display("reset xcheck: %s unknown at %0d hclk edges", AHB_NAMES[i], ahb_unknowns[i]);
        end
        if (ready_edge < 0) begin
            $display("reset xcheck: ci_ready and sch_deq_ready never rose together, so initialization did not end");
        end else begin
            $display("reset xcheck: ci_ready and sch_deq_ready high %0d clk edges after release", ready_edge - core_release_edge);
        end
        if (unknowns != 0 || ready_edge < 0) begin
            $fatal(1, "RESET XCHECK FAIL: %0d unknown samples of control outputs", unknowns);
        end
        $display("RESET XCHECK PASS");
        $finish;
    end

endmodule
