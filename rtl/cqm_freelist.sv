// Free list and link memory

module cqm_freelist (
    input  logic        clk,
    input  logic        rst_n,

    // free cells for ingress
    output logic        alloc_valid,
    output logic [10:0] alloc_cell,
    input  logic        alloc_take,
    output logic [11:0] free_count,

    // link memory access from the context pipeline
    input  logic        link_rd_en,
    input  logic [10:0] link_rd_cell,
    output logic [10:0] link_rd_next,
    output logic        link_rd_eof,
    output logic        link_rd_clp,
    input  logic        link_wr_en,
    input  logic [10:0] link_wr_cell,
    input  logic [10:0] link_wr_next,
    input  logic        link_wr_eof,
    input  logic        link_wr_clp,
    input  logic        splice_en,
    input  logic [10:0] splice_first,
    input  logic [10:0] splice_last,
    input  logic [11:0] splice_count,

    // returned cells
    input  logic        push_enq_en,
    input  logic [10:0] push_enq_cell,
    input  logic        push_deq_en,
    input  logic [10:0] push_deq_cell,

    output logic        link_parity_error
);
endmodule
