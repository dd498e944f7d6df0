// SRAM 1024x8 behavioural model

// Fault injection for the link memory: while flip_bit7 is set, every read on
// port 1 returns bit 7 inverted
package cqm_macro_faults;
    bit flip_bit7 = 1'b0;
endpackage

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  logic       clk0,
    input  logic       csb0,
    input  logic       web0,
    input  logic [0:0] wmask0,
    input  logic [9:0] addr0,
    input  logic [7:0] din0,
    output logic [7:0] dout0,
    input  logic       clk1,
    input  logic       csb1,
    input  logic [9:0] addr1,
    output logic [7:0] dout1
);

    logic [7:0] mem [0:1023];
    logic       csb0_q;
    logic       web0_q;
    logic       wmask0_q;
    logic [9:0] addr0_q;
    logic [7:0] din0_q;
    logic       csb1_q;
    logic [9:0] addr1_q;

    // Register inputs at the rising edge
    always_ff @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        wmask0_q <= wmask0[0];
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always_ff @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    // Write and read after the falling edge
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q && wmask0_q) mem[addr0_q] <= din0_q;
        if (!csb0_q && web0_q) dout0 <= mem[addr0_q];
    end

    // A read of the word being written returns wrong data, so that a design
    // relying on read-during-write fails in simulation
    always @(negedge clk1) begin
        if (!csb1_q) begin
            if (!csb0_q && !web0_q && addr0_q == addr1_q) dout1 <= ~mem[addr1_q] ^ {cqm_macro_faults::flip_bit7, 7'd0};
            else dout1 <= mem[addr1_q] ^ {cqm_macro_faults::flip_bit7, 7'd0};
        end
    end

endmodule
