// Netlist too small for the macro row: the eight SRAMs and a little logic give
// a core about 2,523 um wide, which leaves no 60 um spine. flow/floorplan.py
// must refuse it.
module cqm (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n1;

  sky130_fd_sc_hd__dfrtp_1 \u_regs.hold$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(n1));
  sky130_fd_sc_hd__buf_4 \u_regs.drive  (.A(n1), .X(q));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_enqueue.u_queue_lo.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_enqueue.u_queue_hi.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_enqueue.u_frame_lo.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_enqueue.u_frame_hi.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_freelist.u_link_b0_lo.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_freelist.u_link_b0_hi.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_freelist.u_link_b1_lo.u_macro  (.clk0(clk), .clk1(clk));
  sky130_sram_1kbyte_1rw1r_8x1024_8 \u_freelist.u_link_b1_hi.u_macro  (.clk0(clk), .clk1(clk));
endmodule
