# Clock trees with faults for scripts/clock_tree.tcl: one SRAM whose second
# clock pin is on hclk (so 1 of its 2 clock pins is on clk, and 16 are
# planned), a flop whose clock pin is unconnected, and hclk without
# parasitics in cqm.spef.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 700000 ) ;
COMPONENTS 6 ;
    - sram0 sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 100000 100000 ) N ;
    - tree0 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 650000 650000 ) N ;
    - flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600000 600000 ) N ;
    - flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620000 600000 ) N ;
    - flop2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 640000 600000 ) N ;
    - flop3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 660000 600000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 650000 699500 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 640000 699500 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( tree0 A ) + USE CLOCK ;
    - clknet ( tree0 X ) ( flop0 CLK ) ( flop1 CLK ) ( sram0 clk0 ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( flop2 CLK ) ( sram0 clk1 ) + USE CLOCK ;
END NETS
END DESIGN
