// Scan chains with one flop left out: chain 5 is stitched past
// u_freelist.c51, so it is one flop shorter than scan_chains.txt beside it
// says. scripts/scan_shift.py must fail on chain 5 and pass the others.
module cqm (br_req_ready,
    br_req_valid,
    br_rsp_ready,
    br_rsp_valid,
    bw_ready,
    bw_valid,
    ci_first,
    ci_ready,
    ci_valid,
    clk,
    co_first,
    co_ready,
    co_valid,
    hclk,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hwrite,
    irq,
    rst_n,
    scan_en,
    sch_deq_ready,
    sch_deq_valid,
    sch_enq_eof,
    sch_enq_valid,
    sch_res_empty,
    sch_res_eof,
    sch_res_sent,
    sch_res_valid,
    test_mode,
    br_req_cell,
    br_rsp_data,
    bw_addr,
    bw_data,
    ci_data,
    co_data,
    haddr,
    hrdata,
    hsize,
    htrans,
    hwdata,
    scan_in,
    scan_out,
    sch_deq_circuit,
    sch_enq_circuit,
    sch_res_circuit);
  input br_req_ready;
  output br_req_valid;
  output br_rsp_ready;
  input br_rsp_valid;
  input bw_ready;
  output bw_valid;
  input ci_first;
  output ci_ready;
  input ci_valid;
  input clk;
  output co_first;
  input co_ready;
  output co_valid;
  input hclk;
  input hready;
  output hreadyout;
  input hresetn;
  output hresp;
  input hsel;
  input hwrite;
  output irq;
  input rst_n;
  input scan_en;
  output sch_deq_ready;
  input sch_deq_valid;
  output sch_enq_eof;
  output sch_enq_valid;
  output sch_res_empty;
  output sch_res_eof;
  output sch_res_sent;
  output sch_res_valid;
  input test_mode;
  output [10:0] br_req_cell;
  input [71:0] br_rsp_data;
  output [13:0] bw_addr;
  output [71:0] bw_data;
  input [71:0] ci_data;
  output [71:0] co_data;
  input [11:0] haddr;
  output [31:0] hrdata;
  input [2:0] hsize;
  input [1:0] htrans;
  input [31:0] hwdata;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [9:0] sch_deq_circuit;
  output [9:0] sch_enq_circuit;
  output [9:0] sch_res_circuit;

  wire gated_clk;
  wire q_u_regs_a0;
  wire q_u_regs_a1;
  wire lockup_0;
  wire q_u_ingress_c02;
  wire q_u_ingress_c03;
  wire q_u_dequeue_c10;
  wire q_u_dequeue_c11;
  wire q_u_dequeue_c12;
  wire q_u_enqueue_c20;
  wire q_u_enqueue_c21;
  wire q_u_enqueue_c22;
  wire q_u_enqueue_c30;
  wire q_u_enqueue_c31;
  wire q_u_enqueue_c32;
  wire q_u_enqueue_c40;
  wire q_u_enqueue_c41;
  wire q_u_enqueue_c42;
  wire q_u_freelist_c50;
  wire q_u_freelist_c51;
  wire q_u_freelist_c52;
  wire q_u_freelist_c60;
  wire q_u_freelist_c61;
  wire q_u_freelist_c62;
  wire q_u_dequeue_c70;
  wire q_u_dequeue_c71;
  wire q_u_dequeue_c72;

  sky130_fd_sc_hd__sdlclkp_1 \u_dequeue.u_gate.u_cell  (.GATE(1'b0), .SCE(test_mode), .CLK(clk), .GCLK(gated_clk));
  sky130_fd_sc_hd__sdfrtp_1 \u_regs.a0  (.CLK(hclk), .D(q_u_regs_a0), .RESET_B(hresetn), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_u_regs_a0));
  sky130_fd_sc_hd__sdfrtp_1 \u_regs.a1  (.CLK(hclk), .D(q_u_regs_a1), .RESET_B(hresetn), .SCD(q_u_regs_a0), .SCE(scan_en), .Q(q_u_regs_a1));
  sky130_fd_sc_hd__dlxtn_1 scan_lockup_0 (.D(q_u_regs_a1), .GATE_N(hclk), .Q(lockup_0));
  sky130_fd_sc_hd__sdfxtp_1 \u_ingress.c02  (.CLK(clk), .D(q_u_ingress_c02), .SCD(lockup_0), .SCE(scan_en), .Q(q_u_ingress_c02));
  sky130_fd_sc_hd__sdfxtp_1 \u_ingress.c03  (.CLK(clk), .D(q_u_ingress_c03), .SCD(q_u_ingress_c02), .SCE(scan_en), .Q(q_u_ingress_c03));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_0  (.A(q_u_ingress_c03), .X(scan_out[0]));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c10  (.CLK(clk), .D(q_u_dequeue_c10), .SCD(scan_in[1]), .SCE(scan_en), .Q(q_u_dequeue_c10));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c11  (.CLK(gated_clk), .D(q_u_dequeue_c11), .SCD(q_u_dequeue_c10), .SCE(scan_en), .Q(q_u_dequeue_c11));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c12  (.CLK(clk), .D(q_u_dequeue_c12), .SCD(q_u_dequeue_c11), .SCE(scan_en), .Q(q_u_dequeue_c12));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_1  (.A(q_u_dequeue_c12), .X(scan_out[1]));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c20  (.CLK(clk), .D(q_u_enqueue_c20), .SCD(scan_in[2]), .SCE(scan_en), .Q(q_u_enqueue_c20));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c21  (.CLK(clk), .D(q_u_enqueue_c21), .SCD(q_u_enqueue_c20), .SCE(scan_en), .Q(q_u_enqueue_c21));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c22  (.CLK(clk), .D(q_u_enqueue_c22), .SCD(q_u_enqueue_c21), .SCE(scan_en), .Q(q_u_enqueue_c22));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_2  (.A(q_u_enqueue_c22), .X(scan_out[2]));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c30  (.CLK(clk), .D(q_u_enqueue_c30), .SCD(scan_in[3]), .SCE(scan_en), .Q(q_u_enqueue_c30));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c31  (.CLK(clk), .D(q_u_enqueue_c31), .SCD(q_u_enqueue_c30), .SCE(scan_en), .Q(q_u_enqueue_c31));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c32  (.CLK(clk), .D(q_u_enqueue_c32), .SCD(q_u_enqueue_c31), .SCE(scan_en), .Q(q_u_enqueue_c32));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_3  (.A(q_u_enqueue_c32), .X(scan_out[3]));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c40  (.CLK(clk), .D(q_u_enqueue_c40), .SCD(scan_in[4]), .SCE(scan_en), .Q(q_u_enqueue_c40));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c41  (.CLK(clk), .D(q_u_enqueue_c41), .SCD(q_u_enqueue_c40), .SCE(scan_en), .Q(q_u_enqueue_c41));
  sky130_fd_sc_hd__sdfxtp_1 \u_enqueue.c42  (.CLK(clk), .D(q_u_enqueue_c42), .SCD(q_u_enqueue_c41), .SCE(scan_en), .Q(q_u_enqueue_c42));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_4  (.A(q_u_enqueue_c42), .X(scan_out[4]));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c50  (.CLK(clk), .D(q_u_freelist_c50), .SCD(scan_in[5]), .SCE(scan_en), .Q(q_u_freelist_c50));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c51  (.CLK(clk), .D(q_u_freelist_c51), .SCD(q_u_freelist_c50), .SCE(scan_en), .Q(q_u_freelist_c51));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c52  (.CLK(clk), .D(q_u_freelist_c52), .SCD(q_u_freelist_c50), .SCE(scan_en), .Q(q_u_freelist_c52));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_5  (.A(q_u_freelist_c52), .X(scan_out[5]));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c60  (.CLK(clk), .D(q_u_freelist_c60), .SCD(scan_in[6]), .SCE(scan_en), .Q(q_u_freelist_c60));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c61  (.CLK(clk), .D(q_u_freelist_c61), .SCD(q_u_freelist_c60), .SCE(scan_en), .Q(q_u_freelist_c61));
  sky130_fd_sc_hd__sdfxtp_1 \u_freelist.c62  (.CLK(clk), .D(q_u_freelist_c62), .SCD(q_u_freelist_c61), .SCE(scan_en), .Q(q_u_freelist_c62));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_6  (.A(q_u_freelist_c62), .X(scan_out[6]));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c70  (.CLK(clk), .D(q_u_dequeue_c70), .SCD(scan_in[7]), .SCE(scan_en), .Q(q_u_dequeue_c70));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c71  (.CLK(clk), .D(q_u_dequeue_c71), .SCD(q_u_dequeue_c70), .SCE(scan_en), .Q(q_u_dequeue_c71));
  sky130_fd_sc_hd__sdfxtp_1 \u_dequeue.c72  (.CLK(clk), .D(q_u_dequeue_c72), .SCD(q_u_dequeue_c71), .SCE(scan_en), .Q(q_u_dequeue_c72));
  sky130_fd_sc_hd__buf_2 \scan_out_buffer_7  (.A(q_u_dequeue_c72), .X(scan_out[7]));
endmodule
