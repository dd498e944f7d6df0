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

    // never-used cells, bit 11 set once all 2048 are handed out
    logic [11:0] never_used;

    // free list
    logic [10:0] list_head;
    logic [10:0] list_tail;
    logic [11:0] list_length;
    logic        head_pending;

    // returned cells waiting for a write cycle
    logic        enq_hold_valid;
    logic [10:0] enq_hold_cell;
    logic        deq_hold_valid;
    logic [10:0] deq_hold_cell;

    // prefetched free cells
    logic        spare_valid;
    logic [10:0] spare_cell;

    // read port
    logic [10:0] read_cell_q;
    logic        read_check;
    logic        read_collided;
    logic        read_replaced;
    logic        read_en;
    logic [10:0] read_cell;
    logic [7:0]  read_low [2];
    logic [7:0]  read_high [2];
    logic [7:0]  low_byte;
    logic [7:0]  high_byte;
    logic [1:0]  bank_read;
    logic [1:0]  bank_write;

    // write port
    logic        write_en;
    logic [10:0] write_cell;
    logic [10:0] write_next;
    logic        write_eof;
    logic        write_clp;
    logic [7:0]  write_low;
    logic [7:0]  write_high;

    logic        list_empty;
    logic        list_single;
    logic        pop_en;
    logic        pop_read;
    logic        fill_en;
    logic [10:0] fill_cell;
    logic        drain_free;
    logic        enq_drain;
    logic        deq_drain;
    logic        append_en;
    logic [10:0] append_first;
    logic [10:0] append_last;
    logic [11:0] append_count;
    logic [10:0] hold_cell;
    logic        head_from_append;
    logic [11:0] length_added;

    // Pop a free-list cell in a cycle without a pipeline read
    assign list_empty = list_length == 12'd0;
    assign list_single = list_length == 12'd1;
    assign pop_en = never_used[11] & ~list_empty & ~head_pending & ~spare_valid & ~link_rd_en;
    assign pop_read = pop_en & ~list_single;

    // Read the pipeline's cell, else the free-list head
    assign read_en = link_rd_en | pop_read;
    assign read_cell = link_rd_en ? link_rd_cell : list_head;

    // Give the pipeline's write and splice priority over returned cells
    assign drain_free = ~link_wr_en & ~splice_en;
    assign enq_drain = drain_free & enq_hold_valid;
    assign deq_drain = drain_free & ~enq_hold_valid & deq_hold_valid;
    assign hold_cell = enq_hold_valid ? enq_hold_cell : deq_hold_cell;
    assign append_en = splice_en | enq_drain | deq_drain;
    assign append_first = splice_en ? splice_first : hold_cell;
    assign append_last = splice_en ? splice_last : hold_cell;
    assign append_count = splice_en ? splice_count : 12'd1;

    // Link the appended cells behind the free-list tail
    assign write_en = link_wr_en | (append_en & ~list_empty);
    assign write_cell = link_wr_en ? link_wr_cell : list_tail;
    assign write_next = link_wr_en ? link_wr_next : append_first;
    assign write_eof = link_wr_en & link_wr_eof;
    assign write_clp = link_wr_en & link_wr_clp;

    // Encode the link word with odd parity per byte
    assign write_low = {~^write_next[6:0], write_next[6:0]};
    assign write_high = {~^{write_clp, write_eof, write_next[10:7]}, 1'b0, write_clp, write_eof, write_next[10:7]};

    // Select the bank on cell bit 10
    assign bank_read[0] = read_en & ~read_cell[10];
    assign bank_read[1] = read_en & read_cell[10];
    assign bank_write[0] = write_en & ~write_cell[10];
    assign bank_write[1] = write_en & write_cell[10];

    cqm_sram_1024x8 u_link_b0_lo (
        .clk     (clk),
        .rd_en   (bank_read[0]),
        .rd_addr (read_cell[9:0]),
        .rd_data (read_low[0]),
        .wr_en   (bank_write[0]),
        .wr_addr (write_cell[9:0]),
        .wr_data (write_low)
    );

    cqm_sram_1024x8 u_link_b0_hi (
        .clk     (clk),
        .rd_en   (bank_read[0]),
        .rd_addr (read_cell[9:0]),
        .rd_data (read_high[0]),
        .wr_en   (bank_write[0]),
        .wr_addr (write_cell[9:0]),
        .wr_data (write_high)
    );

    cqm_sram_1024x8 u_link_b1_lo (
        .clk     (clk),
        .rd_en   (bank_read[1]),
        .rd_addr (read_cell[9:0]),
        .rd_data (read_low[1]),
        .wr_en   (bank_write[1]),
        .wr_addr (write_cell[9:0]),
        .wr_data (write_low)
    );

    cqm_sram_1024x8 u_link_b1_hi (
        .clk     (clk),
        .rd_en   (bank_read[1]),
        .rd_addr (read_cell[9:0]),
        .rd_data (read_high[1]),
        .wr_en   (bank_write[1]),
        .wr_addr (write_cell[9:0]),
        .wr_data (write_high)
    );

    // Decode the read bank
    assign low_byte = read_cell_q[10] ? read_low[1] : read_low[0];
    assign high_byte = read_cell_q[10] ? read_high[1] : read_high[0];
    assign link_rd_next = {high_byte[3:0], low_byte[6:0]};
    assign link_rd_eof = high_byte[4];
    assign link_rd_clp = high_byte[5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cell_q <= 11'd0;
            read_check <= 1'b0;
            read_collided <= 1'b0;
        end else begin
            read_cell_q <= read_cell;
            read_check <= read_en;
            read_collided <= link_rd_en & write_en & (write_cell == link_rd_cell);
        end
    end

    // Check parity of every read whose word the pipeline does not replace.
    // A word written at the read edge reads back as garbage, and a word
    // written in the cycle after is still old in memory. The pipeline
    // forwards both from its own registers, so they are not checked.
    assign read_replaced = read_collided | (link_wr_en & (link_wr_cell == read_cell_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_parity_error <= 1'b0;
        end else begin
            link_parity_error <= read_check & ~read_replaced & (~^low_byte | ~^high_byte);
        end
    end

    // Hand out never-used cells first, then free-list cells
    assign fill_en = ~spare_valid & (~never_used[11] | pop_en);
    assign fill_cell = never_used[11] ? list_head : never_used[10:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            never_used <= 12'd0;
        end else if (fill_en & ~never_used[11]) begin
            never_used <= never_used + 12'd1;
        end
    end

    // Keep two prefetched cells
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_valid <= 1'b0;
            alloc_cell <= 11'd0;
            spare_valid <= 1'b0;
            spare_cell <= 11'd0;
        end else if (alloc_take) begin
            alloc_valid <= spare_valid | fill_en;
            alloc_cell <= spare_valid ? spare_cell : fill_cell;
            spare_valid <= 1'b0;
        end else if (fill_en & alloc_valid) begin
            spare_valid <= 1'b1;
            spare_cell <= fill_cell;
        end else if (fill_en) begin
            alloc_valid <= 1'b1;
            alloc_cell <= fill_cell;
        end
    end

    // Update the free list, with the late pop select last
    assign length_added = list_length + (append_en ? append_count : 12'd0);
    assign head_from_append = append_en & (list_empty | (pop_en & list_single));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_head <= 11'd0;
            list_tail <= 11'd0;
            list_length <= 12'd0;
            head_pending <= 1'b0;
        end else begin
            if (head_pending) begin
                list_head <= link_rd_next;
            end else if (head_from_append) begin
                list_head <= append_first;
            end
            if (append_en) begin
                list_tail <= append_last;
            end
            list_length <= pop_en ? length_added - 12'd1 : length_added;
            head_pending <= pop_read;
        end
    end

    // Hold returned cells until a free write cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enq_hold_valid <= 1'b0;
            enq_hold_cell <= 11'd0;
            deq_hold_valid <= 1'b0;
            deq_hold_cell <= 11'd0;
        end else begin
            enq_hold_valid <= push_enq_en | (enq_hold_valid & ~enq_drain);
            deq_hold_valid <= push_deq_en | (deq_hold_valid & ~deq_drain);
            if (push_enq_en) begin
                enq_hold_cell <= push_enq_cell;
            end
            if (push_deq_en) begin
                deq_hold_cell <= push_deq_cell;
            end
        end
    end

    // Count free cells, returned ones from their push
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= 12'd2048;
        end else begin
            free_count <= free_count + {11'd0, push_enq_en} + {11'd0, push_deq_en} + (splice_en ? splice_count : 12'd0) - {11'd0, alloc_take};
        end
    end

    // Each returned cell is written before the next one from its source
    assert property (@(posedge clk) disable iff (!rst_n) ~push_enq_en | ~enq_hold_valid | enq_drain);
    assert property (@(posedge clk) disable iff (!rst_n) ~push_deq_en | ~deq_hold_valid | deq_drain);

    assert property (@(posedge clk) disable iff (!rst_n) ~alloc_take | alloc_valid);
    assert property (@(posedge clk) disable iff (!rst_n) ~(link_wr_en & splice_en));
    assert property (@(posedge clk) disable iff (!rst_n) free_count <= 12'd2048);

endmodule
