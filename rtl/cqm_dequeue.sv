// Dequeue engine, buffer reader and egress staging

module cqm_dequeue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        test_mode,

    input  logic        sch_deq_valid,
    output logic        sch_deq_ready,
    input  logic [9:0]  sch_deq_circuit,
    output logic        sch_res_valid,
    output logic [9:0]  sch_res_circuit,
    output logic        sch_res_sent,
    output logic        sch_res_eof,
    output logic        sch_res_empty,

    output logic        deq_req,
    output logic [9:0]  deq_circuit,
    input  logic        deq_grant,
    input  logic        deq_res_valid,
    input  logic [9:0]  deq_res_circuit,
    input  logic        deq_res_sent,
    input  logic [10:0] deq_res_cell,
    input  logic        deq_res_eof,
    input  logic        deq_res_empty,

    output logic        br_req_valid,
    input  logic        br_req_ready,
    output logic [10:0] br_req_cell,
    input  logic        br_rsp_valid,
    output logic        br_rsp_ready,
    input  logic [71:0] br_rsp_data,

    output logic        co_valid,
    input  logic        co_ready,
    output logic        co_first,
    output logic [71:0] co_data,

    output logic        push_en,
    output logic [10:0] push_cell,
    output logic        br_parity_error
);
endmodule
