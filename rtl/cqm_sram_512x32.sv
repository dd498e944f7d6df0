// Table SRAM wrapper, 512 words of 32 bits

module cqm_sram_512x32 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);
endmodule
