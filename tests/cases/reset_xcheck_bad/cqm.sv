// Block whose sch_res_empty has no reset
//
// Every output comes from a register. sch_res_empty is never loaded while the
// scheduler is idle, so it stays X after reset, and scripts/reset_xcheck.py
// must fail on it. bw_data is left X too, and must not be reported, since it
// is a data bus.

module cqm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    output logic        bw_valid,
    input  logic        bw_ready,
    output logic [13:0] bw_addr,
    output logic [71:0] bw_data,
    output logic        br_req_valid,
    input  logic        br_req_ready,
    output logic [10:0] br_req_cell,
    input  logic        br_rsp_valid,
    output logic        br_rsp_ready,
    input  logic [71:0] br_rsp_data,
    input  logic        ci_valid,
    output logic        ci_ready,
    input  logic        ci_first,
    input  logic [71:0] ci_data,
    output logic        co_valid,
    input  logic        co_ready,
    output logic        co_first,
    output logic [71:0] co_data,
    output logic        sch_enq_valid,
    output logic [9:0]  sch_enq_circuit,
    output logic        sch_enq_eof,
    input  logic        sch_deq_valid,
    output logic        sch_deq_ready,
    input  logic [9:0]  sch_deq_circuit,
    output logic        sch_res_valid,
    output logic [9:0]  sch_res_circuit,
    output logic        sch_res_sent,
    output logic        sch_res_eof,
    output logic        sch_res_empty,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq
);

    logic [9:0] init_count;

    // Core side: clear for 512 cycles, then ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= '0;
            ci_ready <= 1'b0;
            sch_deq_ready <= 1'b0;
            br_rsp_ready <= 1'b0;
        end else if (!init_count[9]) begin
            init_count <= init_count + 10'd1;
        end else begin
            ci_ready <= 1'b1;
            sch_deq_ready <= 1'b1;
            br_rsp_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_out <= '0;
            bw_valid <= 1'b0;
            bw_addr <= '0;
            br_req_valid <= 1'b0;
            br_req_cell <= '0;
            co_valid <= 1'b0;
            co_first <= 1'b0;
            co_data <= '0;
            sch_enq_valid <= 1'b0;
            sch_enq_circuit <= '0;
            sch_enq_eof <= 1'b0;
            sch_res_valid <= 1'b0;
            sch_res_circuit <= '0;
            sch_res_sent <= 1'b0;
            sch_res_eof <= 1'b0;
        end
    end

    // Loaded only with a result, and never reset
    always_ff @(posedge clk) begin
        if (sch_res_valid) sch_res_empty <= 1'b1;
        if (bw_valid) bw_data <= ci_data;
    end

    // AHB side
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= '0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            irq <= 1'b0;
        end
    end

endmodule
