// Cell queue manager reference model

package cqm_model_pkg;

  localparam int CIRCUITS = 1024;
  localparam int CELLS = 2048;
  localparam int PROFILES = 24;
  localparam int unsigned COUNT_MAX = 32'hFFFF_FFFF;
  localparam int unsigned HEADER_ERRORS_MAX = 32'hFFFF;
  localparam int unsigned REVISION = 1;
  localparam int unsigned INFO_WORD = (REVISION << 20) | (CELLS << 8) | PROFILES;

  // Bring-up thresholds of profile 0 at reset
  localparam int unsigned RESET_EARLY = 48;
  localparam int unsigned RESET_EARLY_CLP1 = 32;
  localparam int unsigned RESET_LIMIT = 64;

  // Register offsets
  localparam int unsigned REG_INFO = 12'h000;
  localparam int unsigned REG_FREE_CELLS = 12'h004;
  localparam int unsigned REG_IRQ_STATUS = 12'h008;
  localparam int unsigned REG_IRQ_ENABLE = 12'h00C;
  localparam int unsigned REG_HEADER_ERRORS = 12'h010;
  localparam int unsigned REG_CMD = 12'h020;
  localparam int unsigned REG_CMD_STATUS = 12'h024;
  localparam int unsigned REG_CTX_QUEUE = 12'h028;
  localparam int unsigned REG_CTX_FRAME = 12'h02C;
  localparam int unsigned REG_PROFILE_BASE = 12'h100;
  localparam int unsigned PROFILE_EARLY = 5'h00;
  localparam int unsigned PROFILE_EARLY_CLP1 = 5'h04;
  localparam int unsigned PROFILE_LIMIT = 5'h08;
  localparam int unsigned PROFILE_OCCUPANCY = 5'h0C;
  localparam int unsigned PROFILE_START = 5'h10;
  localparam int unsigned PROFILE_MID = 5'h14;
  localparam int unsigned PROFILE_PURGED = 5'h18;

  // Command operations
  localparam int unsigned OP_READ = 0;
  localparam int unsigned OP_SET_PROFILE = 1;
  localparam int unsigned OP_FLUSH = 2;
  localparam int unsigned OP_RESERVED = 3;

  // Interrupt status bits
  localparam int IRQ_CELL_IN = 0;
  localparam int IRQ_BUFFER_READ = 1;
  localparam int IRQ_LINK = 2;
  localparam int IRQ_NO_BUFFER = 3;

  typedef logic [6:0][71:0] cell_data_t;

  typedef enum logic [1:0] {
    MODE_ACCEPT = 2'd0,
    MODE_EARLY = 2'd1,
    MODE_PURGED = 2'd2,
    MODE_FALL_BACK = 2'd3
  } mode_e;

  typedef enum int {
    OWNER_FREE,
    OWNER_INGRESS,
    OWNER_QUEUE,
    OWNER_EGRESS
  } owner_e;

  typedef enum int {
    DECIDE_QUEUED,
    DECIDE_START,
    DECIDE_MID,
    DECIDE_PURGE,
    DECIDE_FALL_BACK_KEPT
  } decision_e;

  typedef struct {
    int unsigned buffer;
    int unsigned serial;
    bit eof;
    bit oam;
    bit clp;
    bit frame;
    cell_data_t data;
  } entry_t;

  typedef struct {
    decision_e decision;
    bit queued;
    int purged;
    int unsigned profile;
  } enqueue_result_t;

  typedef struct {
    bit sent;
    bit eof;
    bit empty;
    entry_t entry;
  } dequeue_result_t;

  // Circuit contexts
  entry_t queue_of[CIRCUITS][$];
  int unsigned profile_of[CIRCUITS];
  bit in_frame[CIRCUITS];
  mode_e mode_of[CIRCUITS];
  bit not_purgeable[CIRCUITS];
  int open_cells[CIRCUITS];
  int unsigned last_frame_tail[CIRCUITS];
  bit last_frame_tail_known[CIRCUITS];

  // Profiles
  int unsigned early[PROFILES];
  int unsigned early_clp1[PROFILES];
  int unsigned limit[PROFILES];
  int unsigned occupancy[PROFILES];
  int unsigned start_discards[PROFILES];
  int unsigned mid_discards[PROFILES];
  int unsigned purged[PROFILES];

  // Buffer cells
  owner_e owner[CELLS];
  int free_count;

  // Register block
  bit [3:0] irq_status;
  bit [3:0] irq_enable;
  int unsigned header_errors;
  bit [31:0] cmd_word;
  bit cmd_rejected;
  bit [31:0] ctx_queue;
  bit [31:0] ctx_queue_mask;
  bit [31:0] ctx_frame;
  bit [31:0] ctx_frame_mask;

  // Model's own consistency errors
  int model_errors;
  string model_error_text;

  function automatic void model_fail(string text);
    model_errors++;
    model_error_text = text;
    $display("MODEL ERROR: %s", text);
  endfunction

  function automatic int unsigned saturate(int unsigned value, int unsigned by, int unsigned top);
    longint unsigned sum;
    sum = longint'(value) + longint'(by);
    if (sum > top)
      return top;
    return int'(sum);
  endfunction

  // Reset the whole block state
  function automatic void reset_model();
    for (int c = 0; c < CIRCUITS; c++) begin
      queue_of[c].delete();
      profile_of[c] = 0;
      in_frame[c] = 0;
      mode_of[c] = MODE_ACCEPT;
      not_purgeable[c] = 0;
      open_cells[c] = 0;
      last_frame_tail[c] = 0;
      last_frame_tail_known[c] = 0;
    end
    for (int p = 0; p < PROFILES; p++) begin
      early[p] = p == 0 ? RESET_EARLY : 0;
      early_clp1[p] = p == 0 ? RESET_EARLY_CLP1 : 0;
      limit[p] = p == 0 ? RESET_LIMIT : 0;
      occupancy[p] = 0;
      start_discards[p] = 0;
      mid_discards[p] = 0;
      purged[p] = 0;
    end
    for (int i = 0; i < CELLS; i++)
      owner[i] = OWNER_FREE;
    free_count = CELLS;
    irq_status = 0;
    irq_enable = 0;
    header_errors = 0;
    cmd_word = 0;
    cmd_rejected = 0;
    ctx_queue = 0;
    ctx_queue_mask = 32'hFFFF_FFFF;
    ctx_frame = 0;
    ctx_frame_mask = 32'hFFFF_FFFF;
  endfunction

  // Buffer ownership
  function automatic void set_owner(int unsigned buffer, owner_e to);
    if (buffer >= CELLS) begin
      model_fail($sformatf("buffer cell %0d out of range", buffer));
      return;
    end
    if (owner[buffer] == OWNER_FREE && to != OWNER_FREE)
      free_count--;
    if (owner[buffer] != OWNER_FREE && to == OWNER_FREE)
      free_count++;
    owner[buffer] = to;
  endfunction

  function automatic int depth(int c);
    return queue_of[c].size();
  endfunction

  function automatic int queued_total();
    int total = 0;
    for (int c = 0; c < CIRCUITS; c++)
      total += queue_of[c].size();
    return total;
  endfunction

  function automatic void note_irq(int bit_number);
    irq_status[bit_number] = 1'b1;
  endfunction

  function automatic void note_header_error();
    header_errors = saturate(header_errors, 1, HEADER_ERRORS_MAX);
    note_irq(IRQ_CELL_IN);
  endfunction

  // Close the open frame; its queued cells become ordinary cells
  function automatic void close_frame(int c);
    for (int i = 0; i < queue_of[c].size(); i++)
      queue_of[c][i].frame = 0;
    in_frame[c] = 0;
    mode_of[c] = MODE_ACCEPT;
    not_purgeable[c] = 0;
    open_cells[c] = 0;
  endfunction

  function automatic void push_cell(int c, entry_t e);
    queue_of[c].push_back(e);
    set_owner(e.buffer, OWNER_QUEUE);
    occupancy[profile_of[c]] = occupancy[profile_of[c]] + 1;
  endfunction

  // Remove the open frame's cells from the tail of the queue
  function automatic int purge_frame(int c);
    int count;
    int p;
    count = open_cells[c];
    p = profile_of[c];
    for (int i = 0; i < count; i++) begin
      entry_t e;
      if (queue_of[c].size() == 0) begin
        model_fail($sformatf("purge of circuit %0d ran out of cells", c));
        break;
      end
      e = queue_of[c].pop_back();
      if (!e.frame || e.oam)
        model_fail($sformatf("purge of circuit %0d reached a cell outside the open frame", c));
      set_owner(e.buffer, OWNER_FREE);
      occupancy[p] = occupancy[p] - 1;
    end
    purged[p] = saturate(purged[p], count, COUNT_MAX);
    open_cells[c] = 0;
    return count;
  endfunction

  // Decide one arriving cell
  function automatic enqueue_result_t enqueue(int c, int unsigned pti, bit clp, bit short_buffer, bit written,
                                              int unsigned buffer, int unsigned serial, cell_data_t data);
    enqueue_result_t r;
    entry_t e;
    int p;
    int d;
    bit oam;
    bit eof;
    bit at_limit;
    int unsigned threshold;

    p = profile_of[c];
    d = depth(c);
    oam = pti[2];
    eof = !oam && pti[0];
    at_limit = d >= int'(limit[p]);
    r.profile = p;
    r.queued = 0;
    r.purged = 0;
    r.decision = DECIDE_START;
    e.buffer = buffer;
    e.serial = serial;
    e.eof = eof;
    e.oam = oam;
    e.clp = clp;
    e.frame = 0;
    e.data = data;

    if (oam) begin
      if (short_buffer || at_limit) begin
        r.decision = DECIDE_START;
      end else begin
        r.decision = DECIDE_QUEUED;
        if (!in_frame[c]) begin
          last_frame_tail[c] = buffer;
          last_frame_tail_known[c] = 1;
        end else begin
          // an OAM or RM cell inside a frame counts in the open-frame count
          e.frame = 1;
          open_cells[c]++;
          if (mode_of[c] == MODE_ACCEPT) begin
            not_purgeable[c] = 1;
          end else begin
            // The field's definition would keep the last-frame tail in front
            // of this cell, which a later purge must keep, so it is not compared
            last_frame_tail_known[c] = 0;
          end
        end
      end
    end else if (!in_frame[c]) begin
      threshold = clp ? early_clp1[p] : early[p];
      if (short_buffer || at_limit || d >= int'(threshold)) begin
        r.decision = DECIDE_START;
        if (!eof) begin
          in_frame[c] = 1;
          mode_of[c] = MODE_EARLY;
          not_purgeable[c] = 0;
          open_cells[c] = 0;
        end
      end else begin
        r.decision = DECIDE_QUEUED;
        if (eof) begin
          last_frame_tail[c] = buffer;
          last_frame_tail_known[c] = 1;
        end else begin
          e.frame = 1;
          in_frame[c] = 1;
          mode_of[c] = MODE_ACCEPT;
          not_purgeable[c] = 0;
          open_cells[c] = 1;
        end
      end
    end else begin
      case (mode_of[c])
        MODE_ACCEPT: begin
          if (!short_buffer && !at_limit) begin
            r.decision = DECIDE_QUEUED;
            e.frame = 1;
            open_cells[c]++;
          end else if (!not_purgeable[c]) begin
            r.decision = DECIDE_PURGE;
            r.purged = purge_frame(c);
            if (eof)
              close_frame(c);
            else
              mode_of[c] = MODE_PURGED;
          end else if (eof && !short_buffer) begin
            r.decision = DECIDE_FALL_BACK_KEPT;
          end else begin
            r.decision = DECIDE_MID;
            if (eof) begin
              if (open_cells[c] > 0)
                last_frame_tail_known[c] = 0;
              close_frame(c);
            end else begin
              mode_of[c] = MODE_FALL_BACK;
            end
          end
        end
        MODE_EARLY: begin
          r.decision = DECIDE_START;
          if (eof)
            close_frame(c);
        end
        MODE_PURGED: begin
          r.decision = DECIDE_MID;
          if (eof)
            close_frame(c);
        end
        default: begin
          if (eof && !short_buffer) begin
            r.decision = DECIDE_FALL_BACK_KEPT;
          end else begin
            r.decision = DECIDE_MID;
            if (eof) begin
              if (open_cells[c] > 0)
                last_frame_tail_known[c] = 0;
              close_frame(c);
            end
          end
        end
      endcase
    end

    // Apply the decision
    case (r.decision)
      DECIDE_QUEUED, DECIDE_FALL_BACK_KEPT: begin
        if (!written)
          model_fail($sformatf("cell %0d queued on circuit %0d without a buffer cell", serial, c));
        if (r.decision == DECIDE_FALL_BACK_KEPT)
          e.frame = 1;
        push_cell(c, e);
        r.queued = 1;
        if (eof && in_frame[c]) begin
          last_frame_tail[c] = buffer;
          last_frame_tail_known[c] = 1;
          close_frame(c);
        end
      end
      DECIDE_START: begin
        start_discards[p] = saturate(start_discards[p], 1, COUNT_MAX);
        if (written)
          set_owner(buffer, OWNER_FREE);
      end
      default: begin
        mid_discards[p] = saturate(mid_discards[p], 1, COUNT_MAX);
        if (written)
          set_owner(buffer, OWNER_FREE);
      end
    endcase
    return r;
  endfunction

  // Take the head cell of a circuit
  function automatic dequeue_result_t dequeue(int c);
    dequeue_result_t r;
    r.sent = 0;
    r.eof = 0;
    r.empty = 1;
    r.entry = '{default: 0};
    if (queue_of[c].size() == 0)
      return r;
    r.entry = queue_of[c].pop_front();
    r.sent = 1;
    r.eof = r.entry.eof;
    r.empty = queue_of[c].size() == 0;
    if (r.entry.frame) begin
      not_purgeable[c] = 1;
      open_cells[c]--;
    end
    set_owner(r.entry.buffer, OWNER_EGRESS);
    occupancy[profile_of[c]] = occupancy[profile_of[c]] - 1;
    return r;
  endfunction

  // Context words as the tables hold them, with the bits that are defined
  function automatic void context_words(int c, output bit [31:0] queue_word, output bit [31:0] queue_mask,
                                        output bit [31:0] frame_word, output bit [31:0] frame_mask);
    int d;
    d = depth(c);
    queue_word = 0;
    queue_mask = 0;
    frame_word = 0;
    frame_mask = 0;
    if (d != 0) begin
      queue_word[10:0] = queue_of[c][0].buffer;
      queue_word[21:11] = queue_of[c][d-1].buffer;
      queue_word[31] = queue_of[c][0].eof;
      queue_mask[10:0] = '1;
      queue_mask[21:11] = '1;
      queue_mask[31] = 1'b1;
    end
    queue_word[26:22] = profile_of[c];
    queue_word[27] = in_frame[c];
    queue_mask[26:22] = '1;
    queue_mask[27] = 1'b1;
    if (in_frame[c]) begin
      queue_word[29:28] = mode_of[c];
      queue_mask[29:28] = '1;
      if (mode_of[c] == MODE_ACCEPT) begin
        queue_word[30] = not_purgeable[c];
        queue_mask[30] = 1'b1;
      end
    end
    if (last_frame_tail_known[c] && d > (in_frame[c] ? open_cells[c] : 0)) begin
      frame_word[10:0] = last_frame_tail[c];
      frame_mask[10:0] = '1;
    end
    frame_word[21:11] = d;
    frame_word[31:22] = in_frame[c] ? open_cells[c] : 0;
    frame_mask[31:11] = '1;
  endfunction

  // Flush a circuit's queue
  function automatic void flush(int c);
    int p;
    p = profile_of[c];
    while (queue_of[c].size() != 0) begin
      entry_t e;
      e = queue_of[c].pop_front();
      set_owner(e.buffer, OWNER_FREE);
      occupancy[p] = occupancy[p] - 1;
    end
    open_cells[c] = 0;
    last_frame_tail_known[c] = 0;
    // an accepting frame goes on as a partial discard would leave it
    if (in_frame[c] && mode_of[c] == MODE_ACCEPT)
      mode_of[c] = not_purgeable[c] ? MODE_FALL_BACK : MODE_PURGED;
  endfunction

  // Run a context command as written to CMD
  function automatic void run_command(bit [31:0] word);
    int c;
    int unsigned op;
    int unsigned p;
    c = word[9:0];
    op = word[25:24];
    p = word[20:16];
    context_words(c, ctx_queue, ctx_queue_mask, ctx_frame, ctx_frame_mask);
    case (op)
      OP_SET_PROFILE: begin
        if (depth(c) == 0 && p < PROFILES) begin
          profile_of[c] = p;
          cmd_rejected = 0;
        end else begin
          cmd_rejected = 1;
        end
      end
      OP_FLUSH: flush(c);
      default: ;
    endcase
  endfunction

  function automatic bit is_profile_register(int unsigned address, output int p, output int unsigned offset);
    p = (address - REG_PROFILE_BASE) >> 5;
    offset = address & 5'h1F;
    return address >= REG_PROFILE_BASE && address < REG_PROFILE_BASE + 32 * PROFILES;
  endfunction

  // Expected register value, with the bits that can be compared
  function automatic void register_value(int unsigned address, output bit [31:0] value, output bit [31:0] mask);
    int p;
    int unsigned offset;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (is_profile_register(address, p, offset)) begin
      case (offset)
        PROFILE_EARLY: value = early[p];
        PROFILE_EARLY_CLP1: value = early_clp1[p];
        PROFILE_LIMIT: value = limit[p];
        PROFILE_OCCUPANCY: value = occupancy[p];
        PROFILE_START: value = start_discards[p];
        PROFILE_MID: value = mid_discards[p];
        PROFILE_PURGED: value = purged[p];
        default: value = 0;
      endcase
      return;
    end
    case (address)
      REG_INFO: value = INFO_WORD;
      REG_FREE_CELLS: value = free_count;
      REG_IRQ_STATUS: value = irq_status;
      REG_IRQ_ENABLE: value = irq_enable;
      REG_HEADER_ERRORS: value = header_errors;
      REG_CMD: value = cmd_word & 32'h033F_03FF;
      REG_CMD_STATUS: value = cmd_rejected;
      REG_CTX_QUEUE: begin
        value = ctx_queue;
        mask = ctx_queue_mask;
      end
      REG_CTX_FRAME: begin
        value = ctx_frame;
        mask = ctx_frame_mask;
      end
      default: value = 0;
    endcase
  endfunction

  // Register write; a CMD write only stores the word, run_command runs it
  function automatic void register_write(int unsigned address, bit [31:0] data);
    int p;
    int unsigned offset;
    if (is_profile_register(address, p, offset)) begin
      case (offset)
        PROFILE_EARLY: early[p] = data[9:0];
        PROFILE_EARLY_CLP1: early_clp1[p] = data[9:0];
        PROFILE_LIMIT: limit[p] = data[9:0];
        PROFILE_START: start_discards[p] = 0;
        PROFILE_MID: mid_discards[p] = 0;
        PROFILE_PURGED: purged[p] = 0;
        default: ;
      endcase
      return;
    end
    case (address)
      REG_IRQ_STATUS: irq_status = irq_status & ~data[3:0];
      REG_IRQ_ENABLE: irq_enable = data[3:0];
      REG_HEADER_ERRORS: header_errors = 0;
      REG_CMD: cmd_word = data;
      default: ;
    endcase
  endfunction

  function automatic bit irq_expected();
    return |(irq_status & irq_enable);
  endfunction

endpackage
