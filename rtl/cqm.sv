// Cell queue manager

module cqm #(
    parameter int PROFILES = 24
) (
    // clocks, resets and test
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // buffer write
    output logic        bw_valid,
    input  logic        bw_ready,
    output logic [13:0] bw_addr,
    output logic [71:0] bw_data,

    // buffer read
    output logic        br_req_valid,
    input  logic        br_req_ready,
    output logic [10:0] br_req_cell,
    input  logic        br_rsp_valid,
    output logic        br_rsp_ready,
    input  logic [71:0] br_rsp_data,

    // cell in
    input  logic        ci_valid,
    output logic        ci_ready,
    input  logic        ci_first,
    input  logic [71:0] ci_data,

    // cell out
    output logic        co_valid,
    input  logic        co_ready,
    output logic        co_first,
    output logic [71:0] co_data,

    // scheduler
    output logic        sch_enq_valid,
    output logic [9:0]  sch_enq_circuit,
    output logic        sch_enq_eof,
    input  logic        sch_deq_valid,
    output logic        sch_deq_ready,
    input  logic [9:0]  sch_deq_circuit,
    output logic        sch_res_valid,
    output logic [9:0]  sch_res_circuit,
    output logic        sch_res_sent,
    output logic        sch_res_eof,
    output logic        sch_res_empty,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq
);

    logic                   core_rst_n;
    logic                   init_done;

    logic                   deq_req;
    logic [9:0]             deq_circuit;
    logic                   deq_grant;
    logic                   deq_res_valid;
    logic [9:0]             deq_res_circuit;
    logic                   deq_res_sent;
    logic [10:0]            deq_res_cell;
    logic                   deq_res_eof;
    logic                   deq_res_empty;

    logic                   enq_req;
    logic [9:0]             enq_circuit;
    logic [10:0]            enq_cell;
    logic                   enq_has_cell;
    logic                   enq_short;
    logic                   enq_eof;
    logic                   enq_oam;
    logic                   enq_clp;
    logic                   enq_grant;

    logic                   cmd_req;
    logic [1:0]             cmd_op;
    logic [9:0]             cmd_circuit;
    logic [4:0]             cmd_profile;
    logic                   cmd_grant;
    logic                   cmd_done;
    logic                   cmd_rejected;
    logic [31:0]            cmd_queue_word;
    logic [31:0]            cmd_frame_word;

    logic [PROFILES*30-1:0] thresholds;

    logic                   ev_valid;
    logic [4:0]             ev_profile;
    logic                   ev_occupancy_up;
    logic [10:0]            ev_occupancy_down;
    logic                   ev_start_discard;
    logic                   ev_mid_discard;
    logic [10:0]            ev_purged;

    logic                   link_rd_en;
    logic [10:0]            link_rd_cell;
    logic [10:0]            link_rd_next;
    logic                   link_rd_eof;
    logic                   link_rd_clp;
    logic                   link_wr_en;
    logic [10:0]            link_wr_cell;
    logic [10:0]            link_wr_next;
    logic                   link_wr_eof;
    logic                   link_wr_clp;
    logic                   splice_en;
    logic [10:0]            splice_first;
    logic [10:0]            splice_last;
    logic [11:0]            splice_count;
    logic                   push_enq_en;
    logic [10:0]            push_enq_cell;
    logic                   push_deq_en;
    logic [10:0]            push_deq_cell;

    logic                   alloc_valid;
    logic [10:0]            alloc_cell;
    logic                   alloc_take;
    logic [11:0]            free_count;

    logic                   header_error;
    logic                   ci_parity_error;
    logic                   no_free_cell;
    logic                   br_parity_error;
    logic                   link_parity_error;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    cqm_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    cqm_ingress u_ingress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .init_done       (init_done),
        .test_mode       (test_mode),
        .ci_valid        (ci_valid),
        .ci_ready        (ci_ready),
        .ci_first        (ci_first),
        .ci_data         (ci_data),
        .bw_valid        (bw_valid),
        .bw_ready        (bw_ready),
        .bw_addr         (bw_addr),
        .bw_data         (bw_data),
        .alloc_valid     (alloc_valid),
        .alloc_cell      (alloc_cell),
        .alloc_take      (alloc_take),
        .enq_req         (enq_req),
        .enq_circuit     (enq_circuit),
        .enq_cell        (enq_cell),
        .enq_has_cell    (enq_has_cell),
        .enq_short       (enq_short),
        .enq_eof         (enq_eof),
        .enq_oam         (enq_oam),
        .enq_clp         (enq_clp),
        .enq_grant       (enq_grant),
        .header_error    (header_error),
        .ci_parity_error (ci_parity_error),
        .no_free_cell    (no_free_cell)
    );

    cqm_enqueue #(
        .PROFILES (PROFILES)
    ) u_enqueue (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .init_done         (init_done),
        .deq_req           (deq_req),
        .deq_circuit       (deq_circuit),
        .deq_grant         (deq_grant),
        .deq_res_valid     (deq_res_valid),
        .deq_res_circuit   (deq_res_circuit),
        .deq_res_sent      (deq_res_sent),
        .deq_res_cell      (deq_res_cell),
        .deq_res_eof       (deq_res_eof),
        .deq_res_empty     (deq_res_empty),
        .enq_req           (enq_req),
        .enq_circuit       (enq_circuit),
        .enq_cell          (enq_cell),
        .enq_has_cell      (enq_has_cell),
        .enq_short         (enq_short),
        .enq_eof           (enq_eof),
        .enq_oam           (enq_oam),
        .enq_clp           (enq_clp),
        .enq_grant         (enq_grant),
        .cmd_req           (cmd_req),
        .cmd_op            (cmd_op),
        .cmd_circuit       (cmd_circuit),
        .cmd_profile       (cmd_profile),
        .cmd_grant         (cmd_grant),
        .cmd_done          (cmd_done),
        .cmd_rejected      (cmd_rejected),
        .cmd_queue_word    (cmd_queue_word),
        .cmd_frame_word    (cmd_frame_word),
        .thresholds        (thresholds),
        .ev_valid          (ev_valid),
        .ev_profile        (ev_profile),
        .ev_occupancy_up   (ev_occupancy_up),
        .ev_occupancy_down (ev_occupancy_down),
        .ev_start_discard  (ev_start_discard),
        .ev_mid_discard    (ev_mid_discard),
        .ev_purged         (ev_purged),
        .sch_enq_valid     (sch_enq_valid),
        .sch_enq_circuit   (sch_enq_circuit),
        .sch_enq_eof       (sch_enq_eof),
        .link_rd_en        (link_rd_en),
        .link_rd_cell      (link_rd_cell),
        .link_rd_next      (link_rd_next),
        .link_rd_eof       (link_rd_eof),
        .link_rd_clp       (link_rd_clp),
        .link_wr_en        (link_wr_en),
        .link_wr_cell      (link_wr_cell),
        .link_wr_next      (link_wr_next),
        .link_wr_eof       (link_wr_eof),
        .link_wr_clp       (link_wr_clp),
        .splice_en         (splice_en),
        .splice_first      (splice_first),
        .splice_last       (splice_last),
        .splice_count      (splice_count),
        .push_en           (push_enq_en),
        .push_cell         (push_enq_cell)
    );

    cqm_freelist u_freelist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .alloc_valid       (alloc_valid),
        .alloc_cell        (alloc_cell),
        .alloc_take        (alloc_take),
        .free_count        (free_count),
        .link_rd_en        (link_rd_en),
        .link_rd_cell      (link_rd_cell),
        .link_rd_next      (link_rd_next),
        .link_rd_eof       (link_rd_eof),
        .link_rd_clp       (link_rd_clp),
        .link_wr_en        (link_wr_en),
        .link_wr_cell      (link_wr_cell),
        .link_wr_next      (link_wr_next),
        .link_wr_eof       (link_wr_eof),
        .link_wr_clp       (link_wr_clp),
        .splice_en         (splice_en),
        .splice_first      (splice_first),
        .splice_last       (splice_last),
        .splice_count      (splice_count),
        .push_enq_en       (push_enq_en),
        .push_enq_cell     (push_enq_cell),
        .push_deq_en       (push_deq_en),
        .push_deq_cell     (push_deq_cell),
        .link_parity_error (link_parity_error)
    );

    cqm_dequeue u_dequeue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .init_done       (init_done),
        .test_mode       (test_mode),
        .sch_deq_valid   (sch_deq_valid),
        .sch_deq_ready   (sch_deq_ready),
        .sch_deq_circuit (sch_deq_circuit),
        .sch_res_valid   (sch_res_valid),
        .sch_res_circuit (sch_res_circuit),
        .sch_res_sent    (sch_res_sent),
        .sch_res_eof     (sch_res_eof),
        .sch_res_empty   (sch_res_empty),
        .deq_req         (deq_req),
        .deq_circuit     (deq_circuit),
        .deq_grant       (deq_grant),
        .deq_res_valid   (deq_res_valid),
        .deq_res_circuit (deq_res_circuit),
        .deq_res_sent    (deq_res_sent),
        .deq_res_cell    (deq_res_cell),
        .deq_res_eof     (deq_res_eof),
        .deq_res_empty   (deq_res_empty),
        .br_req_valid    (br_req_valid),
        .br_req_ready    (br_req_ready),
        .br_req_cell     (br_req_cell),
        .br_rsp_valid    (br_rsp_valid),
        .br_rsp_ready    (br_rsp_ready),
        .br_rsp_data     (br_rsp_data),
        .co_valid        (co_valid),
        .co_ready        (co_ready),
        .co_first        (co_first),
        .co_data         (co_data),
        .push_en         (push_deq_en),
        .push_cell       (push_deq_cell),
        .br_parity_error (br_parity_error)
    );

    cqm_regs #(
        .PROFILES (PROFILES)
    ) u_regs (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hready            (hready),
        .hwdata            (hwdata),
        .hrdata            (hrdata),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .irq               (irq),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .init_done         (init_done),
        .test_mode         (test_mode),
        .thresholds        (thresholds),
        .cmd_req           (cmd_req),
        .cmd_op            (cmd_op),
        .cmd_circuit       (cmd_circuit),
        .cmd_profile       (cmd_profile),
        .cmd_grant         (cmd_grant),
        .cmd_done          (cmd_done),
        .cmd_rejected      (cmd_rejected),
        .cmd_queue_word    (cmd_queue_word),
        .cmd_frame_word    (cmd_frame_word),
        .ev_valid          (ev_valid),
        .ev_profile        (ev_profile),
        .ev_occupancy_up   (ev_occupancy_up),
        .ev_occupancy_down (ev_occupancy_down),
        .ev_start_discard  (ev_start_discard),
        .ev_mid_discard    (ev_mid_discard),
        .ev_purged         (ev_purged),
        .free_count        (free_count),
        .header_error      (header_error),
        .ci_parity_error   (ci_parity_error),
        .br_parity_error   (br_parity_error),
        .link_parity_error (link_parity_error),
        .no_free_cell      (no_free_cell)
    );

endmodule
