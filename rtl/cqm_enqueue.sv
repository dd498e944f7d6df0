// Context pipeline

module cqm_enqueue #(
    parameter int PROFILES = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    output logic                     init_done,

    // dequeue requester
    input  logic                     deq_req,
    input  logic [9:0]               deq_circuit,
    output logic                     deq_grant,
    output logic                     deq_res_valid,
    output logic [9:0]               deq_res_circuit,
    output logic                     deq_res_sent,
    output logic [10:0]              deq_res_cell,
    output logic                     deq_res_eof,
    output logic                     deq_res_empty,

    // enqueue requester
    input  logic                     enq_req,
    input  logic [9:0]               enq_circuit,
    input  logic [10:0]              enq_cell,
    input  logic                     enq_has_cell,
    input  logic                     enq_short,
    input  logic                     enq_eof,
    input  logic                     enq_oam,
    input  logic                     enq_clp,
    output logic                     enq_grant,

    // context command requester
    input  logic                     cmd_req,
    input  logic [1:0]               cmd_op,
    input  logic [9:0]               cmd_circuit,
    input  logic [4:0]               cmd_profile,
    output logic                     cmd_grant,
    output logic                     cmd_done,
    output logic                     cmd_rejected,
    output logic [31:0]              cmd_queue_word,
    output logic [31:0]              cmd_frame_word,

    // thresholds, {limit, early_clp1, early} for each profile
    input  logic [PROFILES*30-1:0]   thresholds,

    // counter events
    output logic                     ev_valid,
    output logic [4:0]               ev_profile,
    output logic                     ev_occupancy_up,
    output logic [10:0]              ev_occupancy_down,
    output logic                     ev_start_discard,
    output logic                     ev_mid_discard,
    output logic [10:0]              ev_purged,

    // scheduler enqueue events
    output logic                     sch_enq_valid,
    output logic [9:0]               sch_enq_circuit,
    output logic                     sch_enq_eof,

    // link memory, through the free-list unit
    output logic                     link_rd_en,
    output logic [10:0]              link_rd_cell,
    input  logic [10:0]              link_rd_next,
    input  logic                     link_rd_eof,
    input  logic                     link_rd_clp,
    output logic                     link_wr_en,
    output logic [10:0]              link_wr_cell,
    output logic [10:0]              link_wr_next,
    output logic                     link_wr_eof,
    output logic                     link_wr_clp,
    output logic                     splice_en,
    output logic [10:0]              splice_first,
    output logic [10:0]              splice_last,
    output logic [11:0]              splice_count,
    output logic                     push_en,
    output logic [10:0]              push_cell
);
endmodule
