// Link SRAM wrapper, 1024 words of 8 bits

module cqm_sram_1024x8 (
    input  logic       clk,
    input  logic       rd_en,
    input  logic [9:0] rd_addr,
    output logic [7:0] rd_data,
    input  logic       wr_en,
    input  logic [9:0] wr_addr,
    input  logic [7:0] wr_data
);

    // Port 0 reads nothing
    logic [7:0] unused_port0_data;

    // Write on port 0, read on port 1
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (1'b1),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (unused_port0_data),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

endmodule
