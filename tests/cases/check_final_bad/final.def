# Routed design with faults for scripts/check_final.py: hub pins out of order
# (co_ west of ci_), an odd number of inverters in the scan path of chain 2,
# chain 3 ending on a synchronizer's first stage, chain 7 with four flops
# against two or three in the others, and a spare flop at the end of chain 7.
# Repair buffers, a delay cell, an inverter pair, filler cells, an antenna
# diode and wires are there as a router leaves them, and must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2775180 1857760 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5989 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 5989 BY 1 STEP 460 0 ;
ROW ROW_674 unithd 10120 1844160 N DO 5989 BY 1 STEP 460 0 ;
COMPONENTS 50 ;
    - u_enqueue.u_queue_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70380 1364460 ) FS ;
    - u_enqueue.u_frame_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813740 1364460 ) FS ;
    - u_freelist.u_link_b0_lo.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1733740 1334540 ) FS ;
    - u_freelist.u_link_b0_hi.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2249400 1334540 ) FS ;
    - u_enqueue.u_queue_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 70380 715860 ) N ;
    - u_enqueue.u_frame_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813740 715860 ) N ;
    - u_freelist.u_link_b1_lo.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1733740 685940 ) N ;
    - u_freelist.u_link_b1_hi.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2249400 685940 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 1600000 1700000 ) N ;
    - input1 sky130_fd_sc_hd__buf_4 + SOURCE TIMING + PLACED ( 1500000 1800000 ) N ;
    - output1 sky130_fd_sc_hd__buf_4 + SOURCE TIMING + PLACED ( 1700000 1800000 ) N ;
    - u_regs.request$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1500000 1700000 ) N ;
    - scan_lockup_0 sky130_fd_sc_hd__dlxtn_1 + PLACED ( 1500000 1650000 ) N ;
    - hold1 sky130_fd_sc_hd__clkdlybuf4s50_1 + SOURCE TIMING + PLACED ( 1000000 500000 ) N ;
    - u_ingress.c00$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 200000 100000 ) N ;
    - u_ingress.c01$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 210000 100000 ) N ;
    - u_ingress.c10$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 400000 100000 ) N ;
    - rebuffer1 sky130_fd_sc_hd__inv_2 + SOURCE TIMING + PLACED ( 405000 100000 ) N ;
    - rebuffer2 sky130_fd_sc_hd__inv_2 + SOURCE TIMING + PLACED ( 407000 100000 ) N ;
    - u_ingress.c11$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 410000 100000 ) N ;
    - u_dequeue.c20$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 800000 100000 ) N ;
    - rebuffer3 sky130_fd_sc_hd__inv_2 + SOURCE TIMING + PLACED ( 805000 100000 ) N ;
    - u_dequeue.c21$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 810000 100000 ) N ;
    - u_regs.c30$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1500000 1500000 ) N ;
    - u_regs.u_request_sync.first_stage$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1510000 1500000 ) N ;
    - u_enqueue.c40$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1200000 1200000 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + SOURCE TIMING + PLACED ( 1205000 1200000 ) N ;
    - u_enqueue.c41$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1210000 1200000 ) N ;
    - u_enqueue.c50$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1400000 1200000 ) N ;
    - u_enqueue.c51$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1410000 1200000 ) N ;
    - u_freelist.c60$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2000000 1200000 ) N ;
    - load_slew1 sky130_fd_sc_hd__bufbuf_16 + SOURCE TIMING + PLACED ( 2005000 1200000 ) N ;
    - u_freelist.c61$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2010000 1200000 ) N ;
    - u_dequeue.c70$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2200000 100000 ) N ;
    - u_dequeue.c71$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2210000 100000 ) N ;
    - u_dequeue.c72$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2220000 100000 ) N ;
    - u_dequeue.c73$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2230000 100000 ) N ;
    - spare_dequeue_0_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2240000 100000 ) N ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 23920 10880 ) N ;
    - TAP_TAPCELL_ROW_1_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 16560 13600 ) FS ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 10120 10880 ) N ;
    - FILLER_0_8 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 13800 10880 ) N ;
    - FILLER_0_20 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 19320 10880 ) N ;
    - FILLER_1_0 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 10120 13600 ) FS ;
    - FILLER_1_21 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 19780 13600 ) FS ;
END COMPONENTS
PINS 31 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1377470 -1600 ) ( 1377470 1600 )
        + FIXED ( 1387590 38080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -1377470 -1600 ) ( 1377470 1600 )
        + FIXED ( 1387590 65280 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1600000 1857260 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1610000 1857260 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1560000 1857260 ) N ;
    - bw_valid + NET bw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 100000 500 ) N ;
    - bw_data[0] + NET bw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 200000 500 ) N ;
    - bw_data[1] + NET bw_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 300000 500 ) N ;
    - br_req_valid + NET br_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 800000 500 ) N ;
    - br_rsp_data[0] + NET br_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 900000 500 ) N ;
    - ci_data[0] + NET ci_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1600000 500 ) N ;
    - co_data[0] + NET co_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1200000 500 ) N ;
    - sch_res_valid + NET sch_res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 2774680 1200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1500230 1857260 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1502070 1857260 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1503910 1857260 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1505750 1857260 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1507590 1857260 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1509430 1857260 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1511270 1857260 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1513110 1857260 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1700230 1857260 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1702070 1857260 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1703910 1857260 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1705750 1857260 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1707590 1857260 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1709430 1857260 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1711270 1857260 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1713110 1857260 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * vccd1 ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 2765060 10880 )
      NEW met4 1600 + SHAPE STRIPE ( 37260 10880 ) ( 37260 1846880 )
      NEW met5 3200 + SHAPE STRIPE ( 10120 38080 ) ( 2765060 38080 ) ;
    - VSS ( PIN VSS ) ( * VGND ) ( * vssd1 ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 2765060 13600 )
      NEW met4 1600 + SHAPE STRIPE ( 64400 10880 ) ( 64400 1846880 )
      NEW met5 3200 + SHAPE STRIPE ( 10120 65280 ) ( 2765060 65280 ) ;
END SPECIALNETS
NETS 43 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED met2 ( 1600000 1857260 ) ( * 1702000 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_ingress.c00$_DFF_PN0_ CLK ) ( u_ingress.c01$_DFF_PN0_ CLK )
      ( u_ingress.c10$_DFF_PN0_ CLK ) ( u_ingress.c11$_DFF_PN0_ CLK ) ( u_dequeue.c20$_DFF_PN0_ CLK )
      ( u_dequeue.c21$_DFF_PN0_ CLK ) ( u_regs.c30$_DFF_PN0_ CLK ) ( u_regs.u_request_sync.first_stage$_DFF_PN0_ CLK )
      ( u_enqueue.c40$_DFF_PN0_ CLK ) ( u_enqueue.c41$_DFF_PN0_ CLK ) ( u_enqueue.c50$_DFF_PN0_ CLK )
      ( u_enqueue.c51$_DFF_PN0_ CLK ) ( u_freelist.c60$_DFF_PN0_ CLK ) ( u_freelist.c61$_DFF_PN0_ CLK )
      ( u_dequeue.c70$_DFF_PN0_ CLK ) ( u_dequeue.c71$_DFF_PN0_ CLK ) ( u_dequeue.c72$_DFF_PN0_ CLK )
      ( u_dequeue.c73$_DFF_PN0_ CLK ) ( spare_dequeue_0_sdfrtp_1_0 CLK ) + USE CLOCK
      + ROUTED met1 ( 1601000 1701360 ) ( 1650000 * )
      NEW met2 ( 1650000 1701360 ) ( * 101360 ) M1M2_PR ;
    - hclk ( PIN hclk ) ( u_regs.request$_DFF_PN0_ CLK ) ( scan_lockup_0 GATE_N ) + USE CLOCK
      + ROUTED met2 ( 1610000 1857260 ) ( * 1701360 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( u_regs.request$_DFF_PN0_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1501000 1801360 ) ( 1502000 * ) ;
    - request ( u_regs.request$_DFF_PN0_ Q ) ( scan_lockup_0 D ) ( u_regs.u_request_sync.first_stage$_DFF_PN0_ D ) + USE SIGNAL ;
    - scan_lockup_0 ( scan_lockup_0 Q ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 X ) ( u_ingress.c00$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c00 ( u_ingress.c00$_DFF_PN0_ Q ) ( u_ingress.c01$_DFF_PN0_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 205000 101360 ) ( 211000 * )
      NEW li1 ( 211000 101360 ) L1M1_PR_MR ;
    - c01 ( u_ingress.c01$_DFF_PN0_ Q ) ( output1 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output1 X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ingress.c10$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c10 ( u_ingress.c10$_DFF_PN0_ Q ) ( rebuffer1 A ) + USE SIGNAL ;
    - net3 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net4 ( rebuffer2 Y ) ( u_ingress.c11$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ingress.c11$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_dequeue.c20$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c20 ( u_dequeue.c20$_DFF_PN0_ Q ) ( rebuffer3 A ) + USE SIGNAL ;
    - net5 ( rebuffer3 Y ) ( u_dequeue.c21$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_dequeue.c21$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_regs.c30$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c30 ( u_regs.c30$_DFF_PN0_ Q ) ( u_regs.u_request_sync.first_stage$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_regs.u_request_sync.first_stage$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_enqueue.c40$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c40 ( u_enqueue.c40$_DFF_PN0_ Q ) ( ANTENNA_1 DIODE ) ( u_enqueue.c41$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_enqueue.c41$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_enqueue.c50$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c50 ( u_enqueue.c50$_DFF_PN0_ Q ) ( u_enqueue.c51$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_enqueue.c51$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_freelist.c60$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c60 ( u_freelist.c60$_DFF_PN0_ Q ) ( load_slew1 A ) + USE SIGNAL ;
    - net6 ( load_slew1 X ) ( u_freelist.c61$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_freelist.c61$_DFF_PN0_ Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_dequeue.c70$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c70 ( u_dequeue.c70$_DFF_PN0_ Q ) ( u_dequeue.c71$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c71 ( u_dequeue.c71$_DFF_PN0_ Q ) ( u_dequeue.c72$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c72 ( u_dequeue.c72$_DFF_PN0_ Q ) ( u_dequeue.c73$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - c73 ( u_dequeue.c73$_DFF_PN0_ Q ) ( spare_dequeue_0_sdfrtp_1_0 SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( spare_dequeue_0_sdfrtp_1_0 Q ) + USE SIGNAL ;
END NETS
END DESIGN
