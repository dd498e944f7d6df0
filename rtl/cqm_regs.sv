// AHB-Lite register block

module cqm_regs #(
    parameter int PROFILES = 16
) (
    // AHB side
    input  logic                   hclk,
    input  logic                   hresetn,
    input  logic                   hsel,
    input  logic [11:0]            haddr,
    input  logic [1:0]             htrans,
    input  logic                   hwrite,
    input  logic [2:0]             hsize,
    input  logic                   hready,
    input  logic [31:0]            hwdata,
    output logic [31:0]            hrdata,
    output logic                   hreadyout,
    output logic                   hresp,
    output logic                   irq,

    // core side
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   init_done,
    input  logic                   test_mode,

    output logic [PROFILES*30-1:0] thresholds,

    output logic                   cmd_req,
    output logic [1:0]             cmd_op,
    output logic [9:0]             cmd_circuit,
    output logic [4:0]             cmd_profile,
    input  logic                   cmd_grant,
    input  logic                   cmd_done,
    input  logic                   cmd_rejected,
    input  logic [31:0]            cmd_queue_word,
    input  logic [31:0]            cmd_frame_word,

    input  logic                   ev_valid,
    input  logic [4:0]             ev_profile,
    input  logic                   ev_occupancy_up,
    input  logic [10:0]            ev_occupancy_down,
    input  logic                   ev_start_discard,
    input  logic                   ev_mid_discard,
    input  logic [10:0]            ev_purged,

    input  logic [11:0]            free_count,
    input  logic                   header_error,
    input  logic                   ci_parity_error,
    input  logic                   br_parity_error,
    input  logic                   link_parity_error,
    input  logic                   no_free_cell
);
endmodule
