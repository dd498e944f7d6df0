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

    // Table fields: the head and its end-of-frame bit are link fields, the
    // rest are decision fields
    typedef struct packed {
        logic        not_purgeable;
        logic [1:0]  mode;
        logic        in_frame;
        logic [4:0]  profile;
        logic [10:0] tail;
        logic [9:0]  open_count;
        logic [10:0] depth;
        logic [10:0] last_tail;
    } decision_t;

    typedef struct packed {
        logic        eof;
        logic [10:0] index;
    } head_t;

    // Threshold results and next-field sums of one candidate context
    typedef struct packed {
        logic        at_limit;
        logic        early_hit;
        logic        sent;
        logic        more_than_one;
        logic        head_in_frame;
        logic [10:0] depth_up;
        logic [10:0] depth_down;
        logic [10:0] depth_purged;
        logic [9:0]  open_up;
        logic [9:0]  open_down;
    } candidate_t;

    localparam int DECISION_BITS = 52;
    localparam int HEAD_BITS = 12;

    localparam logic [1:0] ACCEPTING = 2'd0;
    localparam logic [1:0] EARLY_DISCARD = 2'd1;
    localparam logic [1:0] PURGED = 2'd2;
    localparam logic [1:0] FALL_BACK = 2'd3;

    localparam logic [1:0] OP_SET_PROFILE = 2'd1;
    localparam logic [1:0] OP_FLUSH = 2'd2;

    // table clear
    logic [8:0]       clear_address;

    // stage I
    logic             issue;
    logic [9:0]       issue_circuit;

    // registered at the end of I
    logic             i_dequeue;
    logic             i_enqueue;
    logic             i_command;
    logic [9:0]       i_circuit;
    logic [10:0]      i_cell;
    logic             i_has_cell;
    logic             i_short;
    logic             i_eof;
    logic             i_oam;
    logic             i_clp;
    logic [1:0]       i_op;
    logic [4:0]       i_profile;

    // stage R
    logic [31:0]      queue_read [2];
    logic [31:0]      frame_read [2];
    decision_t        read_decision [2];
    head_t            read_head [2];
    logic             match_decide;
    logic             match_link;
    logic             match_write;
    logic             match_retired;
    logic [4:0]       decision_source;
    logic [3:0]       head_source;
    decision_t        merged_decision;
    head_t            merged_head;

    // registered at the end of R
    logic             r_dequeue;
    logic             r_enqueue;
    logic             r_command;
    logic             r_valid;
    logic [9:0]       r_circuit;
    logic [10:0]      r_cell;
    logic             r_has_cell;
    logic             r_short;
    logic             r_eof;
    logic             r_oam;
    logic             r_clp;
    logic [1:0]       r_op;
    logic [4:0]       r_profile;
    decision_t        r_decision;
    head_t            r_head;
    logic             r_ahead;
    logic             r_two_ahead;

    // stage D
    decision_t        current;
    head_t            current_head;
    logic [29:0]      threshold_read;
    logic [29:0]      threshold_ahead;
    candidate_t       candidate_read;
    candidate_t       candidate_ahead;
    candidate_t       candidate;
    logic [10:0]      depth;
    logic [10:0]      open_count;
    logic             at_limit;
    logic             early_hit;
    logic             queue;
    logic             purge;
    logic             next_in_frame;
    logic [1:0]       next_mode;
    logic             next_not_purgeable;
    logic             start_discard;
    logic             sent;
    logic             profile_in_range;
    logic             head_in_frame;
    logic [10:0]      kept_tail;
    logic [10:0]      kept_depth;
    logic             kept_any;
    logic             head_set;
    logic             flush;
    logic             purge_decided;
    logic             purge_possible;
    logic [10:0]      removed;
    decision_t        next;
    head_t            next_head;

    // registered at the end of D
    logic             d_valid;
    logic             d_command;
    logic [9:0]       d_circuit;
    decision_t        d_decision;
    head_t            d_head;
    logic             d_head_set;
    logic [10:0]      d_cell;
    logic             d_eof;
    logic             d_queued;
    logic             d_clp;
    logic             d_link_write;
    logic             d_splice;
    logic [10:0]      d_removed;
    logic [10:0]      d_old_tail;
    logic             d_start_discard;
    logic             d_mid_discard;
    logic             d_rejected;
    logic             d_ahead;
    logic [4:0]       old_profile;
    logic [9:0]       old_open_count;
    logic [1:0]       old_mode;

    // stage L
    logic [10:0]      link_cell;
    logic             hit_write;
    logic             hit_retired;
    logic             hit_memory;
    head_t            base_head;
    logic             emptied;
    logic             head_moves;
    logic [3:0]       head_select;
    logic [3:0]       first_select;
    head_t            early_head;
    logic [10:0]      early_first_cell;
    head_t            final_head;
    logic [10:0]      first_cell;

    // registered at the end of L
    logic             l_valid;
    logic [9:0]       l_circuit;
    decision_t        l_decision;
    head_t            l_head;
    logic [10:0]      l_old_tail;
    logic [10:0]      l_removed;

    // stage W
    logic [31:0]      queue_write;
    logic [31:0]      frame_write;
    logic [8:0]       write_address;
    logic [1:0]       write_bank;

    // registered at the end of W
    logic             w_valid;
    logic [9:0]       w_circuit;
    decision_t        w_decision;
    head_t            w_head;
    logic             w_link_write;
    logic [10:0]      w_old_tail;
    logic             w_link_eof;

    // Evaluate one candidate context against its profile's thresholds
    function automatic candidate_t evaluate(decision_t fields, logic [29:0] limits, logic short_of_buffer, logic cell_clp);
        candidate_t result;
        logic [9:0] early_limit;

        // Pick the early threshold before the comparison
        early_limit = cell_clp ? limits[19:10] : limits[9:0];
        result.at_limit = short_of_buffer | (fields.depth >= {1'b0, limits[29:20]});
        result.early_hit = fields.depth >= {1'b0, early_limit};

        // Test the depth
        result.sent = fields.depth != 11'd0;
        result.more_than_one = fields.depth[10:1] != 10'd0;
        result.head_in_frame = fields.depth == {1'b0, fields.open_count};

        // Form the next counts
        result.depth_up = fields.depth + 11'd1;
        result.depth_down = fields.depth - 11'd1;
        result.depth_purged = fields.depth - {1'b0, fields.open_count};
        result.open_up = fields.open_count + 10'd1;
        result.open_down = fields.open_count - 10'd1;
        return result;
    endfunction

    // Clear the tables after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address <= 9'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            clear_address <= clear_address + 9'd1;
            init_done <= &clear_address;
        end
    end

    // Grant one request, dequeue first
    assign deq_grant = init_done & deq_req;
    assign enq_grant = init_done & enq_req & ~deq_req;
    assign cmd_grant = init_done & cmd_req & ~deq_req & ~enq_req;
    assign issue = deq_grant | enq_grant | cmd_grant;
    assign issue_circuit = deq_req ? deq_circuit : (enq_req ? enq_circuit : cmd_circuit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_dequeue <= 1'b0;
            i_enqueue <= 1'b0;
            i_command <= 1'b0;
            i_circuit <= 10'd0;
        end else begin
            i_dequeue <= deq_grant;
            i_enqueue <= enq_grant;
            i_command <= cmd_grant;
            if (issue) begin
                i_circuit <= issue_circuit;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_cell <= 11'd0;
            i_has_cell <= 1'b0;
            i_short <= 1'b0;
            i_eof <= 1'b0;
            i_oam <= 1'b0;
            i_clp <= 1'b0;
        end else if (enq_grant) begin
            i_cell <= enq_cell;
            i_has_cell <= enq_has_cell;
            i_short <= enq_short;
            i_eof <= enq_eof;
            i_oam <= enq_oam;
            i_clp <= enq_clp;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_op <= 2'd0;
            i_profile <= 5'd0;
        end else if (cmd_grant) begin
            i_op <= cmd_op;
            i_profile <= cmd_profile;
        end
    end

    // Tables, banked on circuit bit 9
    assign write_address = init_done ? l_circuit[8:0] : clear_address;
    assign write_bank[0] = ~init_done | (l_valid & ~l_circuit[9]);
    assign write_bank[1] = ~init_done | (l_valid & l_circuit[9]);

    cqm_sram_512x32 u_queue_lo (
        .clk     (clk),
        .rd_en   (issue & ~issue_circuit[9]),
        .rd_addr (issue_circuit[8:0]),
        .rd_data (queue_read[0]),
        .wr_en   (write_bank[0]),
        .wr_addr (write_address),
        .wr_data (queue_write)
    );

    cqm_sram_512x32 u_queue_hi (
        .clk     (clk),
        .rd_en   (issue & issue_circuit[9]),
        .rd_addr (issue_circuit[8:0]),
        .rd_data (queue_read[1]),
        .wr_en   (write_bank[1]),
        .wr_addr (write_address),
        .wr_data (queue_write)
    );

    cqm_sram_512x32 u_frame_lo (
        .clk     (clk),
        .rd_en   (issue & ~issue_circuit[9]),
        .rd_addr (issue_circuit[8:0]),
        .rd_data (frame_read[0]),
        .wr_en   (write_bank[0]),
        .wr_addr (write_address),
        .wr_data (frame_write)
    );

    cqm_sram_512x32 u_frame_hi (
        .clk     (clk),
        .rd_en   (issue & issue_circuit[9]),
        .rd_addr (issue_circuit[8:0]),
        .rd_data (frame_read[1]),
        .wr_en   (write_bank[1]),
        .wr_addr (write_address),
        .wr_data (frame_write)
    );

    // Unpack the table words
    for (genvar b = 0; b < 2; b++) begin : g_read
        assign read_decision[b] = {queue_read[b][30:11], frame_read[b]};
        assign read_head[b] = {queue_read[b][31], queue_read[b][10:0]};
    end

    // Select the newest older result from registered circuits, early in R:
    // decision fields from the operations in L, W and just retired, link
    // fields from W and just retired. A head that the operation in L set
    // into an empty queue is not taken here, because D takes it from the
    // same operation in W and no stage reads the head before D.
    assign match_decide = r_valid & (r_circuit == i_circuit);
    assign match_link = d_valid & (d_circuit == i_circuit);
    assign match_write = l_valid & (l_circuit == i_circuit);
    assign match_retired = w_valid & (w_circuit == i_circuit);

    // Decode one-hot selects for the forwards and both banks
    assign decision_source[4] = match_link;
    assign decision_source[3] = ~match_link & match_write;
    assign decision_source[2] = ~match_link & ~match_write & match_retired;
    assign decision_source[1] = ~match_link & ~match_write & ~match_retired & i_circuit[9];
    assign decision_source[0] = ~match_link & ~match_write & ~match_retired & ~i_circuit[9];

    assign head_source[3] = match_write;
    assign head_source[2] = ~match_write & match_retired;
    assign head_source[1] = ~match_write & ~match_retired & i_circuit[9];
    assign head_source[0] = ~match_write & ~match_retired & ~i_circuit[9];

    // Merge with the table word in one AND-OR level, after the falling edge
    assign merged_decision = (d_decision & {DECISION_BITS{decision_source[4]}}) | (l_decision & {DECISION_BITS{decision_source[3]}}) | (w_decision & {DECISION_BITS{decision_source[2]}}) | (read_decision[1] & {DECISION_BITS{decision_source[1]}}) | (read_decision[0] & {DECISION_BITS{decision_source[0]}});
    assign merged_head = (l_head & {HEAD_BITS{head_source[3]}}) | (w_head & {HEAD_BITS{head_source[2]}}) | (read_head[1] & {HEAD_BITS{head_source[1]}}) | (read_head[0] & {HEAD_BITS{head_source[0]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_dequeue <= 1'b0;
            r_enqueue <= 1'b0;
            r_command <= 1'b0;
            r_circuit <= 10'd0;
            r_cell <= 11'd0;
            r_has_cell <= 1'b0;
            r_short <= 1'b0;
            r_eof <= 1'b0;
            r_oam <= 1'b0;
            r_clp <= 1'b0;
            r_op <= 2'd0;
            r_profile <= 5'd0;
            r_decision <= '0;
            r_head <= '0;
            r_ahead <= 1'b0;
            r_two_ahead <= 1'b0;
        end else begin
            r_dequeue <= i_dequeue;
            r_enqueue <= i_enqueue;
            r_command <= i_command;
            r_circuit <= i_circuit;
            r_cell <= i_cell;
            r_has_cell <= i_has_cell;
            r_short <= i_short;
            r_eof <= i_eof;
            r_oam <= i_oam;
            r_clp <= i_clp;
            r_op <= i_op;
            r_profile <= i_profile;
            r_decision <= merged_decision;
            r_head <= merged_head;
            r_ahead <= match_decide;
            r_two_ahead <= match_link;
        end
    end

    assign r_valid = r_dequeue | r_enqueue | r_command;

    // Forward decision fields of the operation one ahead and link fields of
    // the operation two ahead
    assign current = r_ahead ? d_decision : r_decision;
    assign current_head = (r_ahead & d_head_set) ? d_head : (r_two_ahead ? l_head : r_head);
    assign depth = current.depth;
    assign open_count = {1'b0, current.open_count};

    // Look up the thresholds of both candidate profiles from registers, so
    // that the forward select comes after the look-up
    always_comb begin
        threshold_read = 30'd0;
        threshold_ahead = 30'd0;
        for (int p = 0; p < PROFILES; p++) begin
            threshold_read = threshold_read | (thresholds[p*30 +: 30] & {30{r_decision.profile == 5'(p)}});
            threshold_ahead = threshold_ahead | (thresholds[p*30 +: 30] & {30{d_decision.profile == 5'(p)}});
        end
    end

    // Compare and count on both candidates from registers, then let the
    // forward select the results
    assign candidate_read = evaluate(r_decision, threshold_read, r_short, r_clp);
    assign candidate_ahead = evaluate(d_decision, threshold_ahead, r_short, r_clp);
    assign candidate = r_ahead ? candidate_ahead : candidate_read;

    assign at_limit = candidate.at_limit;
    assign early_hit = candidate.early_hit;

    // Decide an arriving cell
    always_comb begin
        queue = 1'b0;
        purge = 1'b0;
        next_in_frame = current.in_frame;
        next_mode = current.mode;
        next_not_purgeable = current.not_purgeable;
        if (r_oam) begin
            queue = ~at_limit;
            if (current.in_frame & (current.mode == ACCEPTING) & ~at_limit) begin
                next_not_purgeable = 1'b1;
            end
        end else if (!current.in_frame) begin
            next_in_frame = ~r_eof;
            if (at_limit | early_hit) begin
                next_mode = EARLY_DISCARD;
            end else begin
                queue = 1'b1;
                next_mode = ACCEPTING;
                next_not_purgeable = 1'b0;
            end
        end else begin
            next_in_frame = ~r_eof;
            if (current.mode == ACCEPTING) begin
                if (!at_limit) begin
                    queue = 1'b1;
                end else if (!current.not_purgeable) begin
                    purge = 1'b1;
                    next_mode = PURGED;
                end else if (r_eof & ~r_short) begin
                    queue = 1'b1;
                end else begin
                    next_mode = FALL_BACK;
                end
            end else if (current.mode == FALL_BACK) begin
                queue = r_eof & ~r_short;
            end
        end
    end

    assign start_discard = ~queue & (r_oam | ~current.in_frame | (current.mode == EARLY_DISCARD));
    assign sent = candidate.sent;

    // Refuse a profile number that the block does not have
    assign profile_in_range = r_profile < 5'(PROFILES);
    assign head_in_frame = candidate.head_in_frame;
    assign kept_tail = (purge & ~head_in_frame) ? current.last_tail : current.tail;
    assign kept_depth = purge ? candidate.depth_purged : depth;
    assign kept_any = purge ? ~head_in_frame : sent;
    assign head_set = r_enqueue & queue & ~sent;
    assign flush = r_command & (r_op == OP_FLUSH);
    assign purge_decided = r_enqueue & purge;

    // Apply the operation to the decision fields
    always_comb begin
        next = current;
        if (r_enqueue) begin
            next.in_frame = next_in_frame;
            next.mode = next_mode;
            next.not_purgeable = next_not_purgeable;
            if (queue) begin
                next.tail = r_cell;
                next.depth = candidate.depth_up;
                if (next_in_frame) begin
                    next.open_count = candidate.open_up;
                end else begin
                    next.open_count = 10'd0;
                    next.last_tail = r_cell;
                end
            end else begin
                next.tail = kept_tail;
                next.depth = kept_depth;
                if (purge | ~next_in_frame) begin
                    next.open_count = 10'd0;
                end
                if (~next_in_frame & kept_any) begin
                    next.last_tail = kept_tail;
                end
            end
        end
        if (r_dequeue & sent) begin
            next.depth = candidate.depth_down;
            if (head_in_frame) begin
                next.open_count = candidate.open_down;
                next.not_purgeable = 1'b1;
            end
        end
        if (flush) begin
            next.depth = 11'd0;
            next.open_count = 10'd0;
            if (current.in_frame & (current.mode == ACCEPTING)) begin
                next.mode = current.not_purgeable ? FALL_BACK : PURGED;
            end
        end
        if (r_command & (r_op == OP_SET_PROFILE) & ~sent & profile_in_range) begin
            next.profile = r_profile;
        end
    end

    assign next_head = head_set ? {r_eof, r_cell} : current_head;
    assign removed = r_command ? depth : (r_dequeue ? {10'd0, sent} : (purge_decided ? open_count : 11'd0));

    // Read the link word of the head for a dequeue, or of the last-frame tail
    // for an enqueue that may purge and keep complete frames. The read does
    // not wait for the threshold comparison, to keep it off the macro
    // address path; the word is valid because the open frame follows it.
    assign purge_possible = r_enqueue & ~r_oam & current.in_frame & (current.mode == ACCEPTING) & ~current.not_purgeable;
    assign link_rd_en = (r_dequeue & candidate.more_than_one) | (purge_possible & ~head_in_frame);
    assign link_rd_cell = r_dequeue ? current_head.index : current.last_tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_command <= 1'b0;
            d_circuit <= 10'd0;
            d_decision <= '0;
            d_head <= '0;
            d_head_set <= 1'b0;
            d_cell <= 11'd0;
            d_eof <= 1'b0;
            d_clp <= 1'b0;
            d_link_write <= 1'b0;
            d_splice <= 1'b0;
            d_removed <= 11'd0;
            d_old_tail <= 11'd0;
            d_start_discard <= 1'b0;
            d_mid_discard <= 1'b0;
            d_rejected <= 1'b0;
            d_ahead <= 1'b0;
            deq_res_valid <= 1'b0;
            deq_res_sent <= 1'b0;
            d_queued <= 1'b0;
            push_en <= 1'b0;
        end else begin
            d_valid <= r_valid;
            d_command <= r_command;
            d_circuit <= r_circuit;
            d_decision <= next;
            d_head <= next_head;
            d_head_set <= head_set;
            d_cell <= r_cell;
            d_eof <= r_eof;
            d_clp <= r_clp;
            d_link_write <= r_enqueue & queue & sent;
            d_splice <= purge_decided | (flush & sent);
            d_removed <= removed;
            d_old_tail <= current.tail;
            d_start_discard <= r_enqueue & start_discard;
            d_mid_discard <= r_enqueue & ~queue & ~start_discard;
            d_rejected <= r_command & (r_op == OP_SET_PROFILE) & (sent | ~profile_in_range);
            d_ahead <= r_ahead;
            deq_res_valid <= r_dequeue;
            deq_res_sent <= r_dequeue & sent;
            d_queued <= r_enqueue & queue;
            push_en <= r_enqueue & ~queue & r_has_cell;
        end
    end

    // Keep the fields a command changes, for its result words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_profile <= 5'd0;
            old_open_count <= 10'd0;
            old_mode <= 2'd0;
        end else if (r_command) begin
            old_profile <= current.profile;
            old_open_count <= current.open_count;
            old_mode <= current.mode;
        end
    end

    // Results at the end of D
    assign deq_res_circuit = d_circuit;
    assign deq_res_cell = d_head.index;
    assign deq_res_eof = d_head.eof;
    assign deq_res_empty = d_decision.depth == 11'd0;
    assign push_cell = d_cell;

    // Forward link fields of the operation one ahead, unless this one set the
    // head
    assign base_head = (d_ahead & ~d_head_set) ? l_head : d_head;
    assign emptied = d_decision.depth == 11'd0;
    assign head_moves = deq_res_sent & ~emptied;

    // Match link writes in W and just retired, from registers
    assign link_cell = deq_res_valid ? d_head.index : d_decision.last_tail;
    assign hit_write = link_wr_en & (l_old_tail == link_cell);
    assign hit_retired = w_link_write & (w_old_tail == link_cell) & ~hit_write;
    assign hit_memory = ~hit_write & ~hit_retired;

    // Select the new head and the purged frame's first cell in one AND-OR
    // level, so that the read data passes one mux after the bank select
    assign head_select = {head_moves & hit_write, head_moves & hit_retired, head_moves & hit_memory, ~head_moves};
    assign first_select = {~emptied & hit_write, ~emptied & hit_retired, ~emptied & hit_memory, emptied};

    // Combine the register terms first, so that the link word lands on the
    // last gate before the register
    assign early_head.index = (l_decision.tail & {11{head_select[3]}}) | (w_decision.tail & {11{head_select[2]}}) | (base_head.index & {11{head_select[0]}});
    assign early_head.eof = (link_wr_eof & head_select[3]) | (w_link_eof & head_select[2]) | (base_head.eof & head_select[0]);
    assign early_first_cell = (l_decision.tail & {11{first_select[3]}}) | (w_decision.tail & {11{first_select[2]}}) | (base_head.index & {11{first_select[0]}});

    assign final_head.index = (link_rd_next & {11{head_select[1]}}) | early_head.index;
    assign final_head.eof = (link_rd_eof & head_select[1]) | early_head.eof;
    assign first_cell = (link_rd_next & {11{first_select[1]}}) | early_first_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_valid <= 1'b0;
            l_circuit <= 10'd0;
            l_decision <= '0;
            l_head <= '0;
            l_old_tail <= 11'd0;
            l_removed <= 11'd0;
            link_wr_en <= 1'b0;
            link_wr_eof <= 1'b0;
            link_wr_clp <= 1'b0;
            splice_en <= 1'b0;
            splice_first <= 11'd0;
            ev_valid <= 1'b0;
            ev_occupancy_up <= 1'b0;
            sch_enq_valid <= 1'b0;
            ev_start_discard <= 1'b0;
            ev_mid_discard <= 1'b0;
            cmd_done <= 1'b0;
            cmd_rejected <= 1'b0;
        end else begin
            l_valid <= d_valid;
            l_circuit <= d_circuit;
            l_decision <= d_decision;
            l_head <= final_head;
            l_old_tail <= d_old_tail;
            l_removed <= d_removed;
            link_wr_en <= d_link_write;
            link_wr_eof <= d_eof;
            link_wr_clp <= d_clp;
            splice_en <= d_splice;
            splice_first <= first_cell;
            ev_valid <= d_queued | d_start_discard | d_mid_discard | deq_res_sent | d_splice;
            ev_occupancy_up <= d_queued;
            sch_enq_valid <= d_queued;
            ev_start_discard <= d_start_discard;
            ev_mid_discard <= d_mid_discard;
            cmd_done <= d_command;
            cmd_rejected <= d_rejected;
        end
    end

    // Write back, link and count in W
    assign queue_write = {l_head.eof, l_decision.not_purgeable, l_decision.mode, l_decision.in_frame, l_decision.profile, l_decision.tail, l_head.index} & {32{init_done}};
    assign frame_write = {l_decision.open_count, l_decision.depth, l_decision.last_tail} & {32{init_done}};

    assign link_wr_cell = l_old_tail;
    assign link_wr_next = l_decision.tail;
    assign splice_last = l_old_tail;
    assign splice_count = {1'b0, l_removed};

    // Enqueue events leave from L, like dequeue results, in operation order
    assign sch_enq_circuit = l_circuit;
    assign sch_enq_eof = link_wr_eof;

    assign ev_profile = l_decision.profile;
    assign ev_occupancy_down = l_removed;
    assign ev_purged = l_removed & {11{splice_en & ev_mid_discard}};

    assign cmd_queue_word = {l_head.eof, l_decision.not_purgeable, old_mode, l_decision.in_frame, old_profile, l_decision.tail, l_head.index};
    assign cmd_frame_word = {old_open_count, l_removed, l_decision.last_tail};

    // Keep the last write for the read and link read at the same edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_circuit <= 10'd0;
            w_decision <= '0;
            w_head <= '0;
            w_link_write <= 1'b0;
            w_old_tail <= 11'd0;
            w_link_eof <= 1'b0;
        end else begin
            w_valid <= l_valid;
            w_circuit <= l_circuit;
            w_decision <= l_decision;
            w_head <= l_head;
            w_link_write <= link_wr_en;
            w_old_tail <= l_old_tail;
            w_link_eof <= link_wr_eof;
        end
    end

    // At most one link-memory write from the pipeline
    assert property (@(posedge clk) disable iff (!rst_n) ~(link_wr_en & splice_en));

    // Every purge is written back four cycles after its enqueue was granted,
    // inside that enqueue's seven-cycle slot
    assert property (@(posedge clk) disable iff (!rst_n) ~$past(purge_decided, 2) | (splice_en & ev_mid_discard & $past(enq_grant, 4)));

    // A dequeue is never decided right behind a dequeue of its circuit
    assert property (@(posedge clk) disable iff (!rst_n) ~(r_dequeue & r_ahead & deq_res_valid));

    // One command at a time
    assert property (@(posedge clk) disable iff (!rst_n) ~(cmd_grant & (i_command | r_command | d_command | cmd_done)));

endmodule
