// Link SRAM wrapper, 1024 words of 8 bits

module cqm_sram_1024x8 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [7:0]  rd_data,
    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [7:0]  wr_data
);
endmodule
