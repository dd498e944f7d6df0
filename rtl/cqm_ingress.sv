// Ingress staging and buffer writer

module cqm_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        test_mode,

    input  logic        ci_valid,
    output logic        ci_ready,
    input  logic        ci_first,
    input  logic [71:0] ci_data,

    output logic        bw_valid,
    input  logic        bw_ready,
    output logic [13:0] bw_addr,
    output logic [71:0] bw_data,

    input  logic        alloc_valid,
    input  logic [10:0] alloc_cell,
    output logic        alloc_take,

    output logic        enq_req,
    output logic [9:0]  enq_circuit,
    output logic [10:0] enq_cell,
    output logic        enq_has_cell,
    output logic        enq_short,
    output logic        enq_eof,
    output logic        enq_oam,
    output logic        enq_clp,
    input  logic        enq_grant,

    output logic        header_error,
    output logic        ci_parity_error,
    output logic        no_free_cell
);
endmodule
