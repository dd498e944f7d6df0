// Cell queue manager testbench

`timescale 1ns/1ps

module cqm_tb;
  import cqm_model_pkg::*;
  import cqm_cells_pkg::*;

  // Events are applied to the model this many edges after they happen, so
  // that a cell found unwritten can still be placed at its entry cycle
  localparam int LAG = 24;
  localparam int UNWRITTEN_WAIT = 6;
  localparam int MAX_ERRORS = 8;
  localparam int INIT_CYCLES = 512;
  localparam int READY_WINDOW_HCLK = 3;


  // Ports
  logic        clk;
  logic        rst_n = 1'b0;
  logic        hclk;
  logic        hresetn = 1'b0;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bw_valid;
  logic        bw_ready;
  logic [13:0] bw_addr;
  logic [71:0] bw_data;
  logic        br_req_valid;
  logic        br_req_ready;
  logic [10:0] br_req_cell;
  logic        br_rsp_valid;
  logic        br_rsp_ready;
  logic [71:0] br_rsp_data;
  logic        ci_valid;
  logic        ci_ready;
  logic        ci_first;
  logic [71:0] ci_data;
  logic        co_valid;
  logic        co_ready;
  logic        co_first;
  logic [71:0] co_data;
  logic        sch_enq_valid;
  logic [9:0]  sch_enq_circuit;
  logic        sch_enq_eof;
  logic        sch_deq_valid;
  logic        sch_deq_ready;
  logic [9:0]  sch_deq_circuit;
  logic        sch_res_valid;
  logic [9:0]  sch_res_circuit;
  logic        sch_res_sent;
  logic        sch_res_eof;
  logic        sch_res_empty;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  cqm dut (.*);

  // Inputs change 1 ns after the falling edge, so that a flop clocked on the
  // wrong edge takes the previous cycle's value
  logic bw_ready_d;
  logic br_req_ready_d;
  logic br_rsp_valid_d;
  logic [71:0] br_rsp_data_d;
  logic ci_valid_d;
  logic ci_first_d;
  logic [71:0] ci_data_d;
  logic co_ready_d;
  logic sch_deq_valid_d;
  logic [9:0] sch_deq_circuit_d;
  logic hsel_d;
  logic [11:0] haddr_d;
  logic [1:0] htrans_d;
  logic hwrite_d;
  logic [2:0] hsize_d;
  logic [31:0] hwdata_d;
  assign #1 bw_ready = bw_ready_d;
  assign #1 br_req_ready = br_req_ready_d;
  assign #1 br_rsp_valid = br_rsp_valid_d;
  assign #1 br_rsp_data = br_rsp_data_d;
  assign #1 ci_valid = ci_valid_d;
  assign #1 ci_first = ci_first_d;
  assign #1 ci_data = ci_data_d;
  assign #1 co_ready = co_ready_d;
  assign #1 sch_deq_valid = sch_deq_valid_d;
  assign #1 sch_deq_circuit = sch_deq_circuit_d;
  assign #1 hsel = hsel_d;
  assign #1 haddr = haddr_d;
  assign #1 htrans = htrans_d;
  assign #1 hwrite = hwrite_d;
  assign #1 hsize = hsize_d;
  assign #1 hwdata = hwdata_d;

  // A single slave on the bus
  assign hready = hreadyout;

  // ---------------------------------------------------------------------
  // Types

  typedef struct {
    int unsigned serial;
    int circuit;
    int unsigned pti;
    bit clp;
    cell_data_t beats;
    int beats_in;
    bit payload_error;
    longint ci_first_edge;
    longint ci_last_edge;
    bit matched;
    int unsigned buffer;
  } ingress_t;

  typedef enum int {
    EV_DEQ,
    EV_ENQ,
    EV_REG,
    EV_IRQ,
    EV_HEADER,
    EV_BW0,
    EV_BR_DONE
  } event_kind_e;

  typedef struct {
    longint at;
    int rank;
    event_kind_e kind;
    int circuit;
    int unsigned buffer;
    int unsigned serial;
    int unsigned pti;
    bit clp;
    bit short_buffer;
    bit written;
    longint bw_last;
    longint ci_first_edge;
    cell_data_t data;
    int unsigned address;
    bit [31:0] value;
  } event_t;

  typedef struct {
    int unsigned serial;
    longint at;
    int circuit;
    bit answered;
    longint answer_edge;
    bit sent;
    bit eof;
    bit empty;
    bit flush_race;
    int unsigned res_seq;
  } take_t;

  typedef struct {
    int circuit;
    longint at;
    bit flush_race;
  } command_t;

  typedef struct {
    longint at;
    int circuit;
    bit eof;
    int unsigned seq;
  } enq_pulse_t;

  // A scheduler event as seen at the ports, numbered in port order
  typedef struct {
    int unsigned seq;
    longint at;
    bit result;
    int circuit;
    bit sent;
    bit empty;
  } port_event_t;

  // Cells that a purge or flush removed, placed after the port event that
  // the model applied last before it
  typedef struct {
    int unsigned after;
    int circuit;
    int cells;
  } port_removal_t;

  typedef struct {
    int unsigned buffer;
    int circuit;
    int unsigned serial;
  } read_t;

  typedef struct {
    int unsigned buffer;
    longint ready_at;
    int beat;
    cell_data_t mask;
  } hub_read_t;

  typedef struct {
    int id;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit sel;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit cut;
    bit [31:0] rdata;
    bit resp;
    longint address_cycle;
    longint end_cycle;
    realtime address_time;
    realtime end_time;
    bit core_was_ready;
  } ahb_result_t;

  typedef enum int {CORE_RESET, CORE_INIT, CORE_READY} core_state_e;

  // ---------------------------------------------------------------------
  // Run control and error reporting

  real period_ns;
  real hclk_period_ns;
  int seed;
  string test_name;
  longint cycle;
  longint edge_next;
  bit bench_live;
  int error_count;
  string first_error;
  bit verbose;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    $display("ERROR at %.1f ns, edge %0d: %s", $realtime, edge_next, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (model_errors != 0 && error_count == 0)
      fail($sformatf("reference model: %s", model_error_text));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Cell construction


  int unsigned next_serial;

  function automatic int unsigned take_cell_serial();
    int unsigned serial;
    serial = next_serial;
    next_serial = (next_serial + 1) & 22'h3F_FFFF;
    if (next_serial == 0)
      next_serial = 1;
    return serial;
  endfunction


  // ---------------------------------------------------------------------
  // Bench state of the drivers, monitors and tests

  core_state_e core_state;
  longint release_edge;
  longint init_end_edge;
  realtime core_ready_time;
  int poll_count;
  int early_okay_count;
  realtime reset_fall_time;
  int init_cycles_seen;

  // event list, in entry order
  event_t events[$];
  longint processed_to;
  longint last_ingress_entry;
  longint take_edges[$];

  // cell in
  tx_cell_t ci_q[$];
  tx_cell_t ci_cur;
  bit ci_active;
  int ci_beat;
  int ci_wait;
  bit ci_took_last;
  bit ci_enable;
  int ci_beat_gap_percent;
  bit ci_dropping;
  ingress_t ing[$];
  longint ci_beats_taken;

  // automatic cell source for the workload
  bit ci_auto;
  int auto_circuits[$];
  int auto_next;
  int auto_left[int];

  // buffer write
  logic [71:0] hub_mem [0:16383];
  int bw_ready_percent;
  bit bw_hold_last;
  longint bw_release_edge;
  int bw_expect_beat;
  int unsigned bw_cell;
  int unsigned bw_serial;
  longint bw_cell_end;
  bit bw_was_waiting;
  logic [13:0] bw_addr_last;
  logic [71:0] bw_data_last;
  bit bw_holding_last;

  // buffer read
  int br_req_ready_percent;
  int br_rsp_percent;
  int rsp_latency_min;
  int rsp_latency_max;
  int br_flip_percent;
  hub_read_t hub_reads[$];
  bit rsp_took_last;
  bit req_pending;
  bit req_waiting;
  logic [10:0] req_cell_last;
  longint req_first_q[$];
  longint req_taken_q[$];
  longint prev_req_first;
  longint prev_req_taken;
  longint requests_raised;
  longint requests_taken;
  read_t obs_reads[$];
  read_t exp_reads[$];
  cell_data_t hub_masks[$];
  longint last_read_done_edge;

  // cell out
  int co_ready_percent;
  int co_beat;
  cell_data_t co_cur;
  cell_data_t obs_cells[$];
  cell_data_t exp_cells[$];
  bit co_was_waiting;
  logic [71:0] co_data_last;
  logic co_first_last;

  // scheduler
  command_t sched_q[$];
  bit sched_enable;
  bit sched_auto;
  int sched_count[int];
  int sched_auto_list[$];
  int sched_auto_next;
  int sched_gap;
  int sched_gap_max;
  bit sch_took_last;
  bit sch_exact;
  take_t takes[$];
  int unsigned take_serial;
  longint last_take_edge;
  enq_pulse_t obs_enq[$];
  bit enq_last;
  bit res_last;
  bit last_res_empty;
  int flush_race_circuit;
  bit flush_race_applied;

  // dequeue to read request
  longint sent_take_q[$];
  int worst_read_delay;
  int read_delay_pairs;

  // scheduler's count in port order
  port_event_t port_log[$];
  port_removal_t port_removals[$];
  int port_depth[int];
  int unsigned port_seq;
  int unsigned model_seq;
  int worst_enq_latency;

  // br_rsp_ready from the release of rst_n to the end of initialization
  bit init_rsp_ready[$];
  bit init_test_mode;

  // hub that outlives a core reset and finishes the reads it had started
  bit hub_outlives_reset;
  bit hub_drops_stale;
  int hub_pause_beat;
  bit hub_paused;
  logic [71:0] stale_q[$];
  longint stale_start;
  bit stale_took_last;
  int stale_taken;
  longint stale_first_edge;
  longint stale_last_edge;

  // statistics
  longint enq_pulses;
  longint sent_results;

  // free-cell history for the short-of-buffer check
  longint free_times[$];
  int free_amounts[$];

  // ---------------------------------------------------------------------
  // Event list

  function automatic void add_event(event_t ev);
    int i;
    if (ev.at <= processed_to)
      fail($sformatf("bench: event %s at edge %0d is older than the model (%0d)", ev.kind.name(), ev.at, processed_to));
    i = events.size();
    while (i > 0 && (events[i-1].at > ev.at || (events[i-1].at == ev.at && events[i-1].rank > ev.rank)))
      i--;
    events.insert(i, ev);
  endfunction

  function automatic event_t blank_event(event_kind_e kind, longint at);
    event_t ev;
    ev = '{kind: EV_DEQ, default: 0};
    ev.kind = kind;
    ev.at = at;
    case (kind)
      EV_BW0: ev.rank = 2;
      EV_BR_DONE: ev.rank = 3;
      EV_REG, EV_IRQ, EV_HEADER: ev.rank = 1;
      default: ev.rank = 0;
    endcase
    return ev;
  endfunction

  function automatic bit is_take_edge(longint at);
    foreach (take_edges[i])
      if (take_edges[i] == at)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Model steps

  function automatic void note_frees(longint at, int free_before);
    if (free_count > free_before) begin
      free_times.push_back(at);
      free_amounts.push_back(free_count - free_before);
    end
    while (free_times.size() != 0 && free_times[0] < at - 64) begin
      void'(free_times.pop_front());
      void'(free_amounts.pop_front());
    end
  endfunction

  function automatic int frees_since(longint at);
    int total = 0;
    foreach (free_times[i])
      if (free_times[i] >= at)
        total += free_amounts[i];
    return total;
  endfunction

  function automatic int pending_buffer_writes();
    int total = 0;
    foreach (events[i])
      if (events[i].kind == EV_BW0)
        total++;
    return total;
  endfunction

  // Scheduler count: +1 for each sch_enq pulse and -1 for each sch_res pulse
  // with sch_res_sent, in port order. It is kept as far as the model has got,
  // so that cells removed by purges and flushes, which no port shows, can be
  // put in their place.
  function automatic void apply_port_removals(int unsigned next_seq);
    while (port_removals.size() != 0 && port_removals[0].after < next_seq) begin
      port_removal_t r;
      r = port_removals.pop_front();
      port_depth[r.circuit] = port_depth[r.circuit] - r.cells;
    end
  endfunction

  function automatic void port_count_to(int unsigned seq);
    while (port_log.size() != 0 && port_log[0].seq <= seq) begin
      port_event_t e;
      e = port_log.pop_front();
      apply_port_removals(e.seq);
      if (!port_depth.exists(e.circuit))
        port_depth[e.circuit] = 0;
      if (!e.result) begin
        port_depth[e.circuit] = port_depth[e.circuit] + 1;
      end else begin
        if (e.sent)
          port_depth[e.circuit] = port_depth[e.circuit] - 1;
        if (e.empty != (port_depth[e.circuit] == 0)) begin
          fail($sformatf("sch_res at edge %0d for circuit %0d says empty %0d, but the sch_enq and sch_res pulses in port order leave %0d cells",
                         e.at, e.circuit, e.empty, port_depth[e.circuit]));
          if (e.empty)
            port_depth[e.circuit] = 0;
        end
      end
    end
  endfunction

  // Check that a pulse left in the order its operation entered the pipeline
  function automatic void model_takes_pulse(int unsigned seq, longint at, string what);
    if (seq == 0)
      return;
    if (seq <= model_seq)
      fail($sformatf("%s at edge %0d came before the pulse of an operation that entered the pipeline earlier", what, at));
    else
      model_seq = seq;
    port_count_to(seq);
  endfunction

  // Run a context command in the model and place any cells a flush removed
  function automatic void model_command(bit [31:0] word);
    int c;
    int depth_before;
    c = word[9:0];
    depth_before = depth(c);
    run_command(word);
    if (depth(c) < depth_before) begin
      port_removal_t r;
      r.after = model_seq;
      r.circuit = c;
      r.cells = depth_before - depth(c);
      port_removals.push_back(r);
    end
  endfunction

  function automatic void step_dequeue(event_t ev);
    dequeue_result_t r;
    take_t t;
    if (takes.size() == 0 || takes[0].serial != ev.serial) begin
      fail("bench: dequeue event without its command");
      return;
    end
    t = takes.pop_front();
    if (!t.answered) begin
      fail($sformatf("dequeue command on circuit %0d taken at edge %0d got no sch_res pulse", t.circuit, t.at));
      return;
    end
    if (t.flush_race && !flush_race_applied && !t.sent && depth(t.circuit) != 0) begin
      model_command({6'd0, 2'(OP_FLUSH), 14'd0, 10'(t.circuit)});
      flush_race_applied = 1;
    end
    model_takes_pulse(t.res_seq, t.answer_edge, $sformatf("sch_res for circuit %0d", t.circuit));
    r = dequeue(t.circuit);
    if (r.sent != t.sent || r.eof != t.eof || r.empty != t.empty)
      fail($sformatf("sch_res for circuit %0d (command at edge %0d): sent %0d eof %0d empty %0d, expected sent %0d eof %0d empty %0d",
                     t.circuit, t.at, t.sent, t.eof, t.empty, r.sent, r.eof, r.empty));
    if (r.sent) begin
      read_t rd;
      rd.buffer = r.entry.buffer;
      rd.circuit = t.circuit;
      rd.serial = r.entry.serial;
      exp_reads.push_back(rd);
      exp_cells.push_back(r.entry.data);
    end
  endfunction

  function automatic void step_enqueue(event_t ev);
    enqueue_result_t r;
    enq_pulse_t pulse;
    if (!ev.written) begin
      int spare;
      spare = free_count - frees_since(ev.ci_first_edge - 7) - pending_buffer_writes() - 1;
      if (!ev.short_buffer)
        fail("bench: unwritten cell not short of buffer");
      if (spare > 0)
        fail($sformatf("cell %0d on circuit %0d found no free buffer cell, but %0d cells were free for at least seven cycles",
                       ev.serial, ev.circuit, spare + 1));
      note_irq(IRQ_NO_BUFFER);
    end
    r = enqueue(ev.circuit, ev.pti, ev.clp, ev.short_buffer, ev.written, ev.buffer, ev.serial, ev.data);
    if (r.purged > 0) begin
      port_removal_t removal;
      removal.after = model_seq;
      removal.circuit = ev.circuit;
      removal.cells = r.purged;
      port_removals.push_back(removal);
    end
    if (r.queued) begin
      if (obs_enq.size() == 0) begin
        fail($sformatf("no sch_enq pulse for cell %0d queued on circuit %0d", ev.serial, ev.circuit));
        return;
      end
      pulse = obs_enq.pop_front();
      model_takes_pulse(pulse.seq, pulse.at, $sformatf("sch_enq for circuit %0d", pulse.circuit));
      if (pulse.at - ev.bw_last > worst_enq_latency)
        worst_enq_latency = pulse.at - ev.bw_last;
      if (pulse.circuit != ev.circuit || pulse.eof != (ev.pti[2] == 0 && ev.pti[0] == 1))
        fail($sformatf("sch_enq pulse at edge %0d for circuit %0d eof %0d, expected circuit %0d eof %0d (cell %0d)",
                       pulse.at, pulse.circuit, pulse.eof, ev.circuit, ev.pti[2] == 0 && ev.pti[0] == 1, ev.serial));
      if (pulse.at <= ev.bw_last || pulse.at > ev.bw_last + 12)
        fail($sformatf("sch_enq pulse at edge %0d for a cell whose last beat was written at edge %0d", pulse.at, ev.bw_last));
    end
  endfunction

  function automatic void apply_event(event_t ev);
    int free_before;
    free_before = free_count;
    if (verbose)
      $display("edge %0d: model applies %s at %0d, circuit %0d, buffer %0d, cell %0d", edge_next, ev.kind.name(), ev.at,
               ev.circuit, ev.buffer, ev.serial);
    case (ev.kind)
      EV_DEQ: step_dequeue(ev);
      EV_ENQ: step_enqueue(ev);
      EV_REG: begin
        register_write(ev.address, ev.value);
        if (ev.address == REG_CMD)
          model_command(ev.value);
      end
      EV_IRQ: note_irq(ev.buffer);
      EV_HEADER: note_header_error();
      EV_BW0: begin
        if (owner[ev.buffer] != OWNER_FREE)
          fail($sformatf("bw_ wrote cell %0d for cell %0d while it was %s", ev.buffer, ev.serial, owner[ev.buffer].name()));
        set_owner(ev.buffer, OWNER_INGRESS);
      end
      EV_BR_DONE: begin
        if (owner[ev.buffer] != OWNER_EGRESS)
          fail($sformatf("bench: buffer cell %0d read while %s", ev.buffer, owner[ev.buffer].name()));
        set_owner(ev.buffer, OWNER_FREE);
      end
      default: ;
    endcase
    note_frees(ev.at, free_before);
  endfunction

  function automatic void process_events(longint up_to);
    while (events.size() != 0 && events[0].at <= up_to) begin
      event_t ev;
      ev = events.pop_front();
      apply_event(ev);
    end
    if (up_to > processed_to)
      processed_to = up_to;
  endfunction

  // ---------------------------------------------------------------------
  // Core reset bookkeeping

  function automatic void clear_traffic_state();
    events.delete();
    takes.delete();
    take_edges.delete();
    ing.delete();
    obs_enq.delete();
    obs_reads.delete();
    exp_reads.delete();
    exp_cells.delete();
    obs_cells.delete();
    if (hub_outlives_reset) begin
      keep_stale_reads();
    end else begin
      br_rsp_valid_d = 0;
      stale_q.delete();
      stale_took_last = 0;
    end
    hub_reads.delete();
    hub_masks.delete();
    req_first_q.delete();
    req_taken_q.delete();
    prev_req_first = -1;
    prev_req_taken = -1;
    requests_raised = 0;
    requests_taken = 0;
    sent_take_q.delete();
    free_times.delete();
    free_amounts.delete();
    bw_expect_beat = 0;
    bw_cell_end = cycle;
    req_pending = 0;
    rsp_took_last = 0;
    co_beat = 0;
    ci_dropping = 0;
    if (ci_active && (ci_beat != 0 || ci_took_last)) begin
      ci_active = 0;
      ci_valid_d = 0;
      ci_took_last = 0;
    end
    last_ingress_entry = cycle;
    processed_to = cycle;
    last_take_edge = -100;
    sched_count.delete();
    port_log.delete();
    port_removals.delete();
    port_depth.delete();
    model_seq = port_seq - 1;
    reset_model();
  endfunction

  // Keep what the hub still owes for reads taken before the reset. A beat
  // already offered stays offered, since a valid is held until its transfer.
  function automatic void keep_stale_reads();
    bit offered;
    int first_beat;
    stale_q.delete();
    stale_took_last = 0;
    stale_taken = 0;
    stale_first_edge = -1;
    stale_last_edge = -1;
    offered = br_rsp_valid_d && !rsp_took_last;
    if (!offered)
      br_rsp_valid_d = 0;
    if (hub_reads.size() == 0)
      return;
    first_beat = hub_reads[0].beat + (rsp_took_last ? 1 : 0);
    foreach (hub_reads[i])
      for (int b = (i == 0 ? first_beat : 0); b < 7; b++)
        stale_q.push_back(hub_mem[{hub_reads[i].buffer[10:0], 3'(b)}] ^ hub_reads[i].mask[b]);
    if (hub_drops_stale)
      while (stale_q.size() > (offered ? 1 : 0))
        void'(stale_q.pop_back());
    if (offered && stale_q.size() != 0 && stale_q[0] !== br_rsp_data_d)
      fail("bench: the beat offered at the reset is not the next beat owed");
  endfunction

  // ---------------------------------------------------------------------
  // Clock-domain drivers and monitors, all at the falling edge of clk


  function automatic void track_core_reset();
    if (rst_n !== 1'b1) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        reset_fall_time = $realtime;
        core_ready_time = 1.0e18;
        clear_traffic_state();
      end
      return;
    end
    if (core_state == CORE_RESET) begin
      core_state = CORE_INIT;
      release_edge = cycle + 1;
      init_rsp_ready.delete();
      init_test_mode = test_mode;
    end
    if (core_state == CORE_INIT && ci_ready === 1'b1) begin
      core_state = CORE_READY;
      init_end_edge = edge_next;
      init_cycles_seen = edge_next - release_edge;
      check_init_rsp_ready();
      core_ready_time = $realtime - period_ns / 2.0;
      if (init_cycles_seen < INIT_CYCLES || init_cycles_seen > INIT_CYCLES + 8)
        fail($sformatf("initialization took %0d edges after rst_n rose, expected 2 plus %0d", init_cycles_seen, INIT_CYCLES));
      if (sch_deq_ready !== 1'b1 || br_rsp_ready !== 1'b1)
        fail($sformatf("in the first cycle after initialization ci_ready is high but sch_deq_ready %b br_rsp_ready %b",
                       sch_deq_ready, br_rsp_ready));
      processed_to = cycle;
      last_ingress_entry = cycle;
    end
  endfunction

  // br_rsp_ready after the release of rst_n: low in the two synchronizing
  // edges (none in test mode), high in the 512 clearing edges that end
  // where ci_ready rises. An edge between the two is not judged.
  function automatic void check_init_rsp_ready();
    int sync_edges;
    int n;
    sync_edges = init_test_mode ? 0 : 2;
    n = init_rsp_ready.size();
    for (int i = 0; i < n; i++) begin
      if (i < sync_edges && init_rsp_ready[i] !== 1'b0) begin
        fail($sformatf("br_rsp_ready high at edge %0d, %0d edges after rst_n rose, while its release is synchronized",
                       release_edge + i, i));
        break;
      end
      if (i >= n - INIT_CYCLES && init_rsp_ready[i] !== 1'b1) begin
        fail($sformatf("br_rsp_ready low at edge %0d, %0d edges after rst_n rose, while the tables are cleared",
                       release_edge + i, i));
        break;
      end
    end
    if (n < INIT_CYCLES + sync_edges)
      fail($sformatf("only %0d edges between the release of rst_n and the end of initialization", n));
  endfunction

  function automatic void check_idle_ports();
    if (core_state != CORE_READY) begin
      if (ci_ready !== 1'b0 || sch_deq_ready !== 1'b0)
        fail($sformatf("a port accepts while the core is in reset or initializing: ci_ready %b sch_deq_ready %b",
                       ci_ready, sch_deq_ready));
      if (core_state == CORE_RESET && br_rsp_ready !== 1'b0)
        fail($sformatf("br_rsp_ready is %b while rst_n is low", br_rsp_ready));
      if (core_state == CORE_INIT)
        init_rsp_ready.push_back(br_rsp_ready);
      if (bw_valid !== 1'b0 || br_req_valid !== 1'b0 || co_valid !== 1'b0 || sch_enq_valid !== 1'b0 || sch_res_valid !== 1'b0)
        fail($sformatf("a valid is driven while the core is in reset or initializing: bw %b br_req %b co %b sch_enq %b sch_res %b",
                       bw_valid, br_req_valid, co_valid, sch_enq_valid, sch_res_valid));
    end else begin
      if ($isunknown({ci_ready, sch_deq_ready, br_rsp_ready, bw_valid, br_req_valid, co_valid, sch_enq_valid, sch_res_valid}))
        fail("a ready or valid output is unknown");
    end
  endfunction

  // Pick the next circuit for the automatic scheduler
  function automatic int pick_auto_circuit();
    for (int i = 0; i < sched_auto_list.size(); i++) begin
      int c;
      c = sched_auto_list[(sched_auto_next + i) % sched_auto_list.size()];
      if (sched_count.exists(c) && sched_count[c] > 0) begin
        sched_auto_next = (sched_auto_next + i + 1) % sched_auto_list.size();
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void drive_scheduler();
    bit took;
    if (sch_took_last) begin
      sch_deq_valid_d = 0;
      sch_took_last = 0;
      sch_exact = 0;
      sched_gap = sched_gap_max > 0 ? $urandom_range(sched_gap_max, 0) : 0;
    end
    if (!sch_deq_valid_d && sched_enable) begin
      if (sched_gap > 0) begin
        sched_gap--;
      end else if (sched_q.size() != 0) begin
        if (sched_q[0].at < 0 || sched_q[0].at == edge_next) begin
          sch_deq_valid_d = 1;
          sch_deq_circuit_d = sched_q[0].circuit;
          sch_exact = sched_q[0].at >= 0;
        end else if (sched_q[0].at < edge_next) begin
          fail($sformatf("bench: planned dequeue at edge %0d was missed", sched_q[0].at));
          void'(sched_q.pop_front());
        end
      end else if (sched_auto) begin
        int c;
        c = pick_auto_circuit();
        if (c >= 0) begin
          command_t cmd;
          cmd.circuit = c;
          cmd.at = -1;
          cmd.flush_race = 0;
          sched_q.push_back(cmd);
          sched_count[c] = sched_count[c] - 1;
          sch_deq_valid_d = 1;
          sch_deq_circuit_d = c;
          sch_exact = 0;
        end
      end
    end

    took = sch_deq_valid_d && sch_deq_ready === 1'b1;
    if (sch_deq_valid_d && sch_exact && !took)
      fail($sformatf("dequeue planned for edge %0d was not taken (sch_deq_ready low)", edge_next));
    if (took) begin
      command_t cmd;
      take_t t;
      event_t ev;
      cmd = sched_q.pop_front();
      if (last_take_edge >= 0 && edge_next - last_take_edge < 7)
        fail($sformatf("two dequeue commands taken %0d edges apart", edge_next - last_take_edge));
      last_take_edge = edge_next;
      t = '{default: 0};
      t.serial = take_serial++;
      t.at = edge_next;
      t.circuit = cmd.circuit;
      t.flush_race = cmd.flush_race || cmd.circuit == flush_race_circuit;
      takes.push_back(t);
      take_edges.push_back(edge_next);
      if (take_edges.size() > 8)
        void'(take_edges.pop_front());
      ev = blank_event(EV_DEQ, edge_next);
      ev.circuit = cmd.circuit;
      ev.serial = t.serial;
      add_event(ev);
    end
    sch_took_last = took;

    // scheduler outputs
    if (sch_enq_valid === 1'b1 && sch_res_valid === 1'b1)
      fail($sformatf("sch_enq_valid (circuit %0d) and sch_res_valid (circuit %0d) high in the same cycle", sch_enq_circuit,
                     sch_res_circuit));
    if (sch_enq_valid === 1'b1) begin
      enq_pulse_t p;
      port_event_t e;
      if (enq_last)
        fail("sch_enq_valid high for two cycles");
      p.at = edge_next;
      p.circuit = sch_enq_circuit;
      p.eof = sch_enq_eof;
      p.seq = port_seq++;
      obs_enq.push_back(p);
      e = '{seq: p.seq, at: p.at, result: 0, circuit: p.circuit, sent: 0, empty: 0};
      port_log.push_back(e);
      enq_pulses++;
      if (!sched_count.exists(p.circuit))
        sched_count[p.circuit] = 0;
      sched_count[p.circuit] = sched_count[p.circuit] + 1;
    end
    enq_last = sch_enq_valid === 1'b1;
    if (sch_res_valid === 1'b1) begin
      int i;
      port_event_t e;
      if (res_last)
        fail("sch_res_valid high for two cycles");
      e = '{seq: port_seq++, at: edge_next, result: 1, circuit: sch_res_circuit, sent: sch_res_sent === 1'b1,
            empty: sch_res_empty === 1'b1};
      port_log.push_back(e);
      i = 0;
      while (i < takes.size() && takes[i].answered)
        i++;
      if (i == takes.size()) begin
        fail("sch_res pulse without an unanswered command");
      end else begin
        if (sch_res_circuit != takes[i].circuit)
          fail($sformatf("sch_res circuit %0d, oldest unanswered command was for %0d", sch_res_circuit, takes[i].circuit));
        if (edge_next - takes[i].at < 3 || edge_next - takes[i].at > 5)
          fail($sformatf("sch_res %0d edges after its command, expected 3 to 5", edge_next - takes[i].at));
        takes[i].answered = 1;
        takes[i].answer_edge = edge_next;
        takes[i].res_seq = e.seq;
        last_res_empty = sch_res_empty === 1'b1;
        takes[i].sent = sch_res_sent;
        takes[i].eof = sch_res_eof;
        takes[i].empty = sch_res_empty;
        if (sch_res_sent === 1'b1) begin
          sent_results++;
          sent_take_q.push_back(takes[i].at);
        end
      end
    end
    res_last = sch_res_valid === 1'b1;
  endfunction

  // Automatic cell source: frames of one to three cells over a list of circuits
  function automatic tx_cell_t auto_cell();
    int c;
    int unsigned pti;
    c = auto_circuits[auto_next];
    auto_next = (auto_next + 1) % auto_circuits.size();
    if (!auto_left.exists(c) || auto_left[c] == 0)
      auto_left[c] = $urandom_range(3, 1);
    auto_left[c] = auto_left[c] - 1;
    pti = auto_left[c] == 0 ? 1 : 0;
    return cells::make(c, pti, $urandom_range(3, 0) == 0, ERR_NONE, 0, take_cell_serial());
  endfunction

  function automatic void ci_beat_taken(longint at, int beat, logic first, logic [71:0] data);
    ci_beats_taken++;
    if (beat == 0) begin
      bit header_error;
      header_error = cells::odd_parity(data[63:0]) != data[71:64] || first !== 1'b1;
      ci_dropping = header_error;
      if (header_error) begin
        add_event(blank_event(EV_HEADER, at));
      end else begin
        ingress_t r;
        r = '{default: 0};
        r.serial = data[31:10];
        r.circuit = data[9:0];
        r.pti = data[35:33];
        r.clp = data[32];
        r.beats[0] = data;
        r.beats_in = 1;
        r.ci_first_edge = at;
        r.ci_last_edge = -1;
        ing.push_back(r);
      end
      return;
    end
    if (ci_dropping)
      return;
    if (ing.size() == 0) begin
      fail("bench: cell-in beat without a record");
      return;
    end
    begin
      ingress_t r;
      r = ing[ing.size() - 1];
      r.beats[beat] = data;
      r.beats_in = beat + 1;
      if (cells::odd_parity(data[63:0]) != data[71:64] || first !== 1'b0) begin
        if (!r.payload_error) begin
          event_t ev;
          ev = blank_event(EV_IRQ, at);
          ev.buffer = IRQ_CELL_IN;
          add_event(ev);
        end
        r.payload_error = 1;
      end
      if (beat == 6)
        r.ci_last_edge = at;
      ing[ing.size() - 1] = r;
    end
  endfunction

  function automatic void drive_cell_in();
    bit took;
    if (ci_took_last) begin
      ci_valid_d = 0;
      ci_took_last = 0;
      ci_beat++;
      if (ci_beat == 7)
        ci_active = 0;
      else
        ci_wait = cells::chance(ci_beat_gap_percent) ? $urandom_range(2, 1) : 0;
    end
    if (!ci_active && ci_enable) begin
      if (ci_q.size() != 0) begin
        ci_cur = ci_q.pop_front();
        ci_active = 1;
      end else if (ci_auto) begin
        ci_cur = auto_cell();
        ci_active = 1;
      end
      if (ci_active) begin
        ci_beat = 0;
        ci_wait = ci_cur.gap;
      end
    end
    if (ci_active && !ci_valid_d) begin
      if (ci_wait > 0) begin
        ci_wait--;
      end else begin
        ci_valid_d = 1;
        ci_first_d = ci_cur.first[ci_beat];
        ci_data_d = ci_cur.beats[ci_beat];
      end
    end
    took = ci_valid_d && ci_ready === 1'b1;
    if (took)
      ci_beat_taken(edge_next, ci_beat, ci_first_d, ci_data_d);
    ci_took_last = took;
  endfunction

  function automatic int find_record(int unsigned serial);
    foreach (ing[i])
      if (ing[i].serial == serial)
        return i;
    return -1;
  endfunction

  // An ingress record that was not written goes to its circuit after the
  // previous cell's operation
  function automatic void enter_unwritten(int i);
    event_t ev;
    longint at;
    if (verbose)
      $display("edge %0d: cell %0d (circuit %0d) not written, last beat in at edge %0d", edge_next, ing[i].serial,
               ing[i].circuit, ing[i].ci_last_edge);
    at = ing[i].ci_last_edge;
    if (last_ingress_entry + 1 > at)
      at = last_ingress_entry + 1;
    if (is_take_edge(at))
      at++;
    last_ingress_entry = at;
    ev = blank_event(EV_ENQ, at);
    ev.circuit = ing[i].circuit;
    ev.serial = ing[i].serial;
    ev.pti = ing[i].pti;
    ev.clp = ing[i].clp;
    ev.short_buffer = 1;
    ev.written = 0;
    ev.ci_first_edge = ing[i].ci_first_edge;
    ev.data = ing[i].beats;
    add_event(ev);
  endfunction

  function automatic void bw_beat_taken(longint at, logic [13:0] address, logic [71:0] data);
    int beat;
    int unsigned buffer;
    beat = address[2:0];
    buffer = address[13:3];
    if (beat != bw_expect_beat) begin
      fail($sformatf("bw_ wrote beat %0d of cell %0d, expected beat %0d", beat, buffer, bw_expect_beat));
      bw_expect_beat = beat;
    end
    hub_mem[address] = data;
    if (beat == 0) begin
      int i;
      event_t ev;
      i = -1;
      foreach (ing[j]) begin
        if (!ing[j].matched && ing[j].beats[0] == data) begin
          i = j;
          break;
        end
      end
      if (i < 0) begin
        fail($sformatf("bw_ wrote a cell (tag %h) that is not a pending arriving cell", data[31:0]));
      end else begin
        // cells before it were not written
        for (int j = 0; j < i; j++) begin
          if (!ing[j].matched) begin
            if (ing[j].beats_in != 7)
              fail("bw_ wrote a cell before an earlier arriving cell was complete");
            enter_unwritten(j);
          end
        end
        for (int j = i - 1; j >= 0; j--)
          if (!ing[j].matched)
            ing.delete(j);
        i = find_record(data[31:10]);
        ing[i].matched = 1;
        ing[i].buffer = buffer;
        bw_serial = ing[i].serial;
      end
      bw_cell = buffer;
      ev = blank_event(EV_BW0, at);
      ev.buffer = buffer;
      ev.serial = data[31:10];
      add_event(ev);
    end else if (buffer != bw_cell) begin
      fail($sformatf("bw_ beat %0d went to cell %0d, beat 0 went to cell %0d", beat, buffer, bw_cell));
    end
    begin
      int i;
      i = find_record(bw_serial);
      if (i >= 0) begin
        if (ing[i].beats_in <= beat)
          fail($sformatf("bw_ wrote beat %0d of cell %0d before it arrived", beat, bw_serial));
        else if (data !== ing[i].beats[beat])
          fail($sformatf("bw_ beat %0d of cell %0d is %h, arrived as %h", beat, bw_serial, data, ing[i].beats[beat]));
        if (beat == 6) begin
          event_t ev;
          longint entry;
          entry = at;
          if (is_take_edge(entry))
            entry++;
          if (entry <= last_ingress_entry)
            entry = last_ingress_entry + 1;
          last_ingress_entry = entry;
          ev = blank_event(EV_ENQ, entry);
          ev.circuit = ing[i].circuit;
          ev.serial = ing[i].serial;
          ev.pti = ing[i].pti;
          ev.clp = ing[i].clp;
          ev.short_buffer = ing[i].payload_error;
          ev.written = 1;
          ev.buffer = ing[i].buffer;
          ev.bw_last = at;
          ev.ci_first_edge = ing[i].ci_first_edge;
          ev.data = ing[i].beats;
          add_event(ev);
          ing.delete(i);
        end
      end
    end
    if (beat == 6) begin
      bw_expect_beat = 0;
      bw_cell_end = at;
    end else begin
      bw_expect_beat = beat + 1;
    end
  endfunction

  function automatic void drive_buffer_write();
    bit took;
    bw_ready_d = cells::chance(bw_ready_percent);
    bw_holding_last = 0;
    if (bw_hold_last && bw_valid === 1'b1 && bw_addr[2:0] == 6) begin
      bw_ready_d = edge_next == bw_release_edge;
      bw_holding_last = !bw_ready_d;
    end
    if (core_state == CORE_READY && bw_was_waiting) begin
      if (bw_valid !== 1'b1 || bw_addr !== bw_addr_last || bw_data !== bw_data_last)
        fail("bw_ dropped or changed a beat before the hub took it");
    end
    took = bw_valid === 1'b1 && bw_ready_d;
    bw_was_waiting = bw_valid === 1'b1 && !bw_ready_d && core_state == CORE_READY;
    bw_addr_last = bw_addr;
    bw_data_last = bw_data;
    if (took)
      bw_beat_taken(edge_next, bw_addr, bw_data);
  endfunction

  function automatic void resolve_unwritten();
    int i;
    i = -1;
    foreach (ing[j]) begin
      if (!ing[j].matched) begin
        i = j;
        break;
      end
    end
    if (i < 0 || ing[i].beats_in != 7 || bw_expect_beat != 0)
      return;
    for (int j = 0; j < i; j++)
      if (ing[j].matched)
        return;
    if (bw_valid === 1'b1) begin
      if (bw_addr[2:0] != 0 || bw_data == ing[i].beats[0])
        return;
    end else if (edge_next <= ing[i].ci_last_edge + UNWRITTEN_WAIT || edge_next <= bw_cell_end + UNWRITTEN_WAIT) begin
      return;
    end
    enter_unwritten(i);
    ing.delete(i);
  endfunction

  function automatic void drive_buffer_read();
    bit took;
    // requests
    br_req_ready_d = cells::chance(br_req_ready_percent);
    if (core_state == CORE_READY && req_waiting && (br_req_valid !== 1'b1 || br_req_cell !== req_cell_last))
      fail("br_req dropped or changed a request before the hub took it");
    if (br_req_valid === 1'b1 && !req_pending) begin
      req_pending = 1;
      requests_raised++;
      req_first_q.push_back(edge_next);
    end
    took = br_req_valid === 1'b1 && br_req_ready_d;
    req_waiting = br_req_valid === 1'b1 && !br_req_ready_d && core_state == CORE_READY;
    req_cell_last = br_req_cell;
    if (took) begin
      read_t rd;
      hub_read_t h;
      rd.buffer = br_req_cell;
      rd.circuit = -1;
      rd.serial = 0;
      obs_reads.push_back(rd);
      requests_taken++;
      req_taken_q.push_back(edge_next);
      req_pending = 0;
      h.buffer = br_req_cell;
      h.ready_at = edge_next + $urandom_range(rsp_latency_max, rsp_latency_min);
      h.beat = 0;
      h.mask = '0;
      hub_reads.push_back(h);
    end

    // beats owed for reads taken before a core reset go first
    if (stale_q.size() != 0) begin
      if (stale_took_last) begin
        stale_took_last = 0;
        br_rsp_valid_d = 0;
        void'(stale_q.pop_front());
      end
      if (!br_rsp_valid_d && stale_q.size() != 0 && stale_start >= 0 && edge_next >= stale_start) begin
        br_rsp_valid_d = 1;
        br_rsp_data_d = stale_q[0];
      end
      stale_took_last = br_rsp_valid_d && br_rsp_ready === 1'b1;
      if (stale_took_last) begin
        if (stale_first_edge < 0)
          stale_first_edge = edge_next;
        stale_last_edge = edge_next;
        stale_taken++;
      end
      return;
    end
    if (stale_took_last) begin
      stale_took_last = 0;
      br_rsp_valid_d = 0;
    end

    // responses
    if (rsp_took_last) begin
      rsp_took_last = 0;
      br_rsp_valid_d = 0;
      hub_reads[0].beat++;
      if (hub_reads[0].beat == 7) begin
        hub_masks.push_back(hub_reads[0].mask);
        void'(hub_reads.pop_front());
      end
    end
    hub_paused = hub_reads.size() != 0 && hub_reads[0].beat == hub_pause_beat;
    if (!br_rsp_valid_d && hub_reads.size() != 0 && edge_next >= hub_reads[0].ready_at && !hub_paused &&
        cells::chance(br_rsp_percent)) begin
      logic [71:0] beat;
      beat = hub_mem[{hub_reads[0].buffer[10:0], hub_reads[0].beat[2:0]}];
      if (cells::chance(br_flip_percent)) begin
        hub_read_t h;
        logic [71:0] flip;
        int flip_bit;
        flip_bit = $urandom_range(7, 0);
        flip = '0;
        flip[64 + flip_bit] = 1'b1;
        h = hub_reads[0];
        h.mask[h.beat] = flip;
        hub_reads[0] = h;
      end
      br_rsp_valid_d = 1;
      br_rsp_data_d = beat ^ hub_reads[0].mask[hub_reads[0].beat];
    end
    took = br_rsp_valid_d && br_rsp_ready === 1'b1;
    if (took) begin
      if (hub_reads[0].mask[hub_reads[0].beat] != '0) begin
        event_t ev;
        ev = blank_event(EV_IRQ, edge_next);
        ev.buffer = IRQ_BUFFER_READ;
        add_event(ev);
      end
      if (hub_reads[0].beat == 6) begin
        event_t ev;
        ev = blank_event(EV_BR_DONE, edge_next);
        ev.buffer = hub_reads[0].buffer;
        add_event(ev);
        last_read_done_edge = edge_next;
      end
    end
    rsp_took_last = took;
  endfunction

  function automatic void drive_cell_out();
    bit took;
    co_ready_d = cells::chance(co_ready_percent);
    if (core_state == CORE_READY && co_was_waiting && (co_valid !== 1'b1 || co_data !== co_data_last || co_first !== co_first_last))
      fail("co_ dropped or changed a beat before the uplink took it");
    took = co_valid === 1'b1 && co_ready_d;
    co_was_waiting = co_valid === 1'b1 && !co_ready_d && core_state == CORE_READY;
    co_data_last = co_data;
    co_first_last = co_first;
    if (took) begin
      if (co_first !== (co_beat == 0)) begin
        fail($sformatf("co_first is %b on beat %0d of a cell", co_first, co_beat));
        if (co_first === 1'b1)
          co_beat = 0;
      end
      co_cur[co_beat] = co_data;
      co_beat++;
      if (co_beat == 7) begin
        obs_cells.push_back(co_cur);
        co_beat = 0;
      end
    end
  endfunction

  // Pair expected reads and cells with what was seen
  function automatic void match_outputs();
    while (exp_reads.size() != 0 && obs_reads.size() != 0) begin
      read_t e;
      read_t o;
      e = exp_reads.pop_front();
      o = obs_reads.pop_front();
      if (e.buffer != o.buffer)
        fail($sformatf("br_req for cell %0d, expected the head cell %0d of circuit %0d (cell %0d)", o.buffer, e.buffer, e.circuit, e.serial));
    end
    while (exp_cells.size() != 0 && obs_cells.size() != 0 && hub_masks.size() != 0) begin
      cell_data_t e;
      cell_data_t o;
      cell_data_t m;
      e = exp_cells.pop_front();
      o = obs_cells.pop_front();
      m = hub_masks.pop_front();
      for (int b = 0; b < 7; b++) begin
        if (o[b] !== (e[b] ^ m[b])) begin
          fail($sformatf("co_ beat %0d of cell %0d (circuit %0d) is %h, expected %h", b, e[0][31:10], e[0][9:0], o[b], e[b] ^ m[b]));
          break;
        end
      end
    end
    // The bound applies when the hub took the previous request at once and
    // before the limit, so that nothing but the block itself delays this one
    while (sent_take_q.size() != 0 && req_first_q.size() != 0 && req_taken_q.size() != 0) begin
      longint taken;
      longint first;
      bit enforce;
      int delay;
      taken = sent_take_q.pop_front();
      first = req_first_q.pop_front();
      enforce = prev_req_taken < 0 || (prev_req_taken == prev_req_first && prev_req_taken < taken + 5);
      prev_req_first = first;
      prev_req_taken = req_taken_q.pop_front();
      delay = first - taken;
      if (delay < 1)
        fail($sformatf("br_req raised at edge %0d before its command at edge %0d", first, taken));
      if (enforce) begin
        read_delay_pairs++;
        if (delay > worst_read_delay)
          worst_read_delay = delay;
        if (delay > 5)
          fail($sformatf("br_req raised %0d edges after its dequeue command, at most 5 allowed", delay));
      end
    end
  endfunction

  function automatic void check_timeouts();
    foreach (takes[i]) begin
      if (!takes[i].answered && edge_next - takes[i].at > 5) begin
        fail($sformatf("no sch_res within 5 cycles of the command at edge %0d", takes[i].at));
        takes[i].answered = 1;
        takes[i].sent = 0;
        takes[i].empty = 1;
      end
    end
  endfunction

  always @(negedge clk) begin
    edge_next = cycle + 1;
    if (bench_live) begin
      track_core_reset();
      check_idle_ports();
      drive_scheduler();
      drive_cell_in();
      drive_buffer_write();
      drive_buffer_read();
      drive_cell_out();
      resolve_unwritten();
      process_events(edge_next - LAG);
      match_outputs();
      check_timeouts();
      if (model_errors != 0) begin
        fail($sformatf("reference model: %s", model_error_text));
        model_errors = 0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // AHB-Lite master, at the falling edge of hclk

  ahb_request_t ahb_q[$];
  ahb_result_t ahb_results[int];
  ahb_request_t ahb_a;
  ahb_request_t ahb_d;
  bit ahb_a_valid;
  bit ahb_d_valid;
  bit ahb_last_ready;
  bit ahb_last_resp;
  int ahb_age;
  int ahb_next_id;
  longint ahb_address_cycle;
  bit ahb_address_seen;

  function automatic void ahb_complete(bit [31:0] rdata, logic resp);
    ahb_result_t r;
    r = ahb_results[ahb_d.id];
    r.done = 1;
    r.rdata = rdata;
    r.resp = resp === 1'b1;
    r.end_cycle = cycle;
    r.end_time = $realtime + hclk_period_ns / 2.0;
    if ($isunknown(resp))
      fail("hresp is unknown at the end of a transfer");
    if (resp === 1'b1 && !(ahb_last_resp && !ahb_last_ready))
      fail($sformatf("ERROR response to 0x%03h did not take two cycles", ahb_d.address));
    if (resp === 1'b0 && ahb_last_resp && !ahb_last_ready)
      fail($sformatf("transfer to 0x%03h ended OKAY after a first ERROR cycle", ahb_d.address));
    // An access started within three hclk cycles before initialization
    // ended may be answered either way; one answered OKAY is checked whole
    // by the test that made it
    if (resp === 1'b0 && ahb_d.size == 2 && bench_live) begin
      if (!r.core_was_ready && !(core_state == CORE_READY && r.address_time >= core_ready_time - READY_WINDOW_HCLK * hclk_period_ns))
        fail($sformatf("access to 0x%03h started at %.1f ns while the core was not ready (ready at %.1f ns) and ended OKAY",
                       ahb_d.address, r.address_time, core_ready_time));
      else if (reset_fall_time > r.address_time && r.end_time - reset_fall_time > 4 * hclk_period_ns)
        fail($sformatf("access to 0x%03h ended OKAY although a core reset cut it", ahb_d.address));
    end
    ahb_results[ahb_d.id] = r;
  endfunction

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (ahb_a_valid)
        ahb_results[ahb_a.id].cut = 1;
      if (ahb_d_valid)
        ahb_results[ahb_d.id].cut = 1;
      ahb_a_valid = 0;
      ahb_d_valid = 0;
      hsel_d = 0;
      htrans_d = 2'b00;
      ahb_age = 0;
      ahb_last_ready = 1;
      ahb_last_resp = 0;
    end else begin
      bit ready;
      ready = hreadyout === 1'b1;
      if (ahb_age < 1000)
        ahb_age++;
      if ($isunknown({hreadyout, hresp}) && ahb_age > 1)
        fail("hreadyout or hresp is unknown");
      if (!ahb_a_valid && ahb_q.size() != 0) begin
        ahb_a = ahb_q.pop_front();
        ahb_a_valid = 1;
      end
      if (ahb_a_valid) begin
        hsel_d = ahb_a.sel;
        htrans_d = 2'b10;
        haddr_d = ahb_a.address;
        hwrite_d = ahb_a.write;
        hsize_d = ahb_a.size;
      end else begin
        hsel_d = 0;
        htrans_d = 2'b00;
      end
      if (ahb_d_valid)
        hwdata_d = ahb_d.wdata;
      if (ready) begin
        if (ahb_d_valid)
          ahb_complete(hrdata, hresp);
        ahb_d_valid = 0;
        if (ahb_a_valid) begin
          ahb_results[ahb_a.id].address_cycle = cycle;
          ahb_results[ahb_a.id].address_time = $realtime + hclk_period_ns / 2.0;
          ahb_results[ahb_a.id].core_was_ready = core_state == CORE_READY || (core_state == CORE_INIT && ci_ready === 1'b1);
          ahb_address_cycle = cycle;
          ahb_address_seen = 1;
          if (ahb_a.sel) begin
            ahb_d = ahb_a;
            ahb_d_valid = 1;
          end else begin
            ahb_results[ahb_a.id].done = 1;
          end
          ahb_a_valid = 0;
        end
      end else if (!ahb_d_valid && ahb_age > 2) begin
        fail("hreadyout low with no transfer in its data phase");
      end
      ahb_last_ready = ready;
      ahb_last_resp = hresp === 1'b1;
    end
  end

  function automatic int ahb_queue(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                                   input bit sel);
    int id;
    ahb_request_t q;
    id = ahb_next_id++;
    ahb_results[id] = '{default: 0};
    q.id = id;
    q.write = write;
    q.address = address;
    q.wdata = wdata;
    q.size = size;
    q.sel = sel;
    ahb_q.push_back(q);
    return id;
  endfunction

  task automatic ahb_wait(input int id, output ahb_result_t result);
    int guard;
    guard = 0;
    while (!ahb_results[id].done && !ahb_results[id].cut) begin
      @(negedge hclk);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AHB access %0d did not end", id));
        break;
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                            input bit sel, output ahb_result_t result);
    ahb_wait(ahb_queue(write, address, wdata, size, sel), result);
  endtask

  // Model time at which a completed write took effect in the core
  function automatic longint write_effect_edge(ahb_result_t r);
    longint at;
    at = r.end_cycle - 8;
    if (at < r.address_cycle + 1)
      at = r.address_cycle + 1;
    if (at <= processed_to)
      at = processed_to + 1;
    return at;
  endfunction

  // ---------------------------------------------------------------------
  // Test steps

  // Tests step on the falling edge, where the drivers also act; what a test
  // sets there takes effect at that edge or the next
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic hclk_ticks(input int n);
    repeat (n) @(negedge hclk);
  endtask

  function automatic bit bench_idle();
    if (ci_q.size() != 0 || ci_active || ci_auto || ing.size() != 0)
      return 0;
    if (sched_q.size() != 0 || sch_deq_valid_d || takes.size() != 0 || events.size() != 0)
      return 0;
    if (hub_reads.size() != 0 || co_beat != 0)
      return 0;
    if (bw_valid === 1'b1 || br_req_valid === 1'b1 || co_valid === 1'b1)
      return 0;
    return 1;
  endfunction

  function automatic void check_leftovers();
    if (obs_enq.size() != 0)
      fail($sformatf("%0d sch_enq pulses for cells that the model did not queue (first for circuit %0d)",
                     obs_enq.size(), obs_enq[0].circuit));
    if (obs_reads.size() != 0)
      fail($sformatf("%0d br_ requests that no sent cell explains (first for cell %0d)", obs_reads.size(), obs_reads[0].buffer));
    if (exp_reads.size() != 0)
      fail($sformatf("%0d sent cells were never requested on br_ (first cell %0d)", exp_reads.size(), exp_reads[0].buffer));
    if (obs_cells.size() != 0)
      fail($sformatf("%0d cells left on co_ that no sent cell explains", obs_cells.size()));
    if (exp_cells.size() != 0)
      fail($sformatf("%0d sent cells never left on co_", exp_cells.size()));
    if (hub_masks.size() != 0)
      fail("bench: buffer reads left unpaired");
    obs_enq.delete();
    obs_reads.delete();
    exp_reads.delete();
    obs_cells.delete();
    exp_cells.delete();
    hub_masks.delete();
  endfunction

  function automatic void full_rate();
    bw_ready_percent = 100;
    br_req_ready_percent = 100;
    br_rsp_percent = 100;
    co_ready_percent = 100;
    rsp_latency_min = 1;
    rsp_latency_max = 3;
    br_flip_percent = 0;
    ci_beat_gap_percent = 0;
    sched_gap_max = 0;
  endfunction

  function automatic void put_cell(input int circuit, input int unsigned pti, input bit clp = 0,
                                   input int error_kind = ERR_NONE, input int error_beat = 1, input int gap = 0);
    tx_cell_t t;
    t = cells::make(circuit, pti, clp, error_kind, error_beat, take_cell_serial());
    t.gap = gap;
    ci_q.push_back(t);
  endfunction

  // A frame of n cells, the last one ending it
  function automatic void put_frame(input int circuit, input int n, input bit clp = 0);
    for (int i = 0; i < n; i++)
      put_cell(circuit, i == n - 1 ? 1 : 0, clp);
  endfunction

  function automatic void deq(input int circuit);
    command_t cmd;
    cmd.circuit = circuit;
    cmd.at = -1;
    cmd.flush_race = 0;
    sched_q.push_back(cmd);
  endfunction

  function automatic void expect_model(input bit condition, input string text);
    if (!condition)
      fail($sformatf("bench: reference model disagrees with the case: %s", text));
  endfunction

  function automatic bit [31:0] command_word(input int op, input int circuit, input int profile);
    bit [31:0] word;
    word = 0;
    word[9:0] = circuit;
    word[20:16] = profile;
    word[25:24] = op;
    return word;
  endfunction

  // Register accesses and checks run in one service process, so that each
  // exists once in the compiled bench however often the tests use it
  typedef enum int {
    SVC_READ,
    SVC_WRITE,
    SVC_CHECK,
    SVC_QUIET,
    SVC_COMMAND,
    SVC_CONTEXT,
    SVC_PROFILE,
    SVC_STATUS,
    SVC_IRQ,
    SVC_SET_PROFILE,
    SVC_ASSIGN,
    SVC_CLEAR,
    SVC_DRAIN
  } service_e;

  typedef struct {
    int id;
    service_e kind;
    int a;
    int b;
    int c;
    int d;
  } service_t;

  service_t service_q[$];
  int service_next;
  int service_done;
  int service_pending;
  event service_posted;
  event service_finished;
  bit [31:0] service_result;

  task automatic service(input service_e kind, input int a = 0, input int b = 0, input int c = 0, input int d = 0);
    service_t s;
    s.id = service_next++;
    s.kind = kind;
    s.a = a;
    s.b = b;
    s.c = c;
    s.d = d;
    service_q.push_back(s);
    service_pending++;
    -> service_posted;
    // one shared event, so that every call site does not add a trigger of its own
    while (service_done < s.id)
      @(service_finished);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit apply = 1);
    service(SVC_WRITE, address, data, apply);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    service(SVC_READ, address);
    data = service_result;
  endtask

  task automatic wait_quiet(input int settle = 8);
    service(SVC_QUIET, settle);
  endtask

  task automatic check_register(input bit [11:0] address);
    service(SVC_CHECK, address);
  endtask

  task automatic run_command_now(input int op, input int circuit, input int profile = 0);
    service(SVC_COMMAND, op, circuit, profile);
  endtask

  task automatic check_context(input int circuit);
    service(SVC_CONTEXT, circuit);
  endtask

  task automatic check_profile(input int p);
    service(SVC_PROFILE, p);
  endtask

  task automatic check_free_cells();
    service(SVC_CHECK, REG_FREE_CELLS);
  endtask

  task automatic check_irq_pin();
    service(SVC_IRQ);
  endtask

  task automatic check_status();
    service(SVC_STATUS);
  endtask

  task automatic set_profile(input int p, input int early_value, input int clp1_value, input int limit_value);
    service(SVC_SET_PROFILE, p, early_value, clp1_value, limit_value);
  endtask

  task automatic assign_profile(input int circuit, input int p);
    service(SVC_ASSIGN, circuit, p);
  endtask

  task automatic clear_counters(input int p);
    service(SVC_CLEAR, p);
  endtask

  task automatic drain(input int circuit);
    service(SVC_DRAIN, circuit);
  endtask

  // Service steps
  task automatic do_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit apply,
                           output bit [31:0] rdata);
    ahb_result_t r;
    ahb_access(write, address, data, 2, 1, r);
    rdata = r.rdata;
    if (r.cut || !r.done)
      return;
    if (r.resp) begin
      fail($sformatf("%s 0x%03h answered ERROR", write ? "write to" : "read of", address));
    end else if (write && apply) begin
      event_t ev;
      ev = blank_event(EV_REG, write_effect_edge(r));
      ev.address = address;
      ev.value = data;
      add_event(ev);
    end
  endtask

  task automatic do_quiet(input int settle);
    int calm;
    int guard;
    calm = 0;
    guard = 0;
    while (calm < settle) begin
      tick();
      guard++;
      if (bench_idle())
        calm++;
      else
        calm = 0;
      if (guard > 40000) begin
        fail($sformatf("traffic did not drain: %0d cells to send, %0d arriving, %0d commands, %0d events, %0d reads",
                       ci_q.size(), ing.size(), sched_q.size() + takes.size(), events.size(), hub_reads.size()));
        return;
      end
    end
    check_leftovers();
    // an idle block takes cells, commands and read data
    if (core_state == CORE_READY && (ci_ready !== 1'b1 || sch_deq_ready !== 1'b1 || br_rsp_ready !== 1'b1))
      fail($sformatf("idle block not ready: ci_ready %b sch_deq_ready %b br_rsp_ready %b", ci_ready, sch_deq_ready,
                     br_rsp_ready));
  endtask

  initial begin
    service_next = 0;
    service_done = -1;
    service_pending = 0;
    forever begin
      service_t s;
      int writes[$];
      int values[$];
      int checks[$];
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] mask;
      while (service_pending == 0)
        @(service_posted);
      service_pending--;
      s = service_q.pop_front();
      writes.delete();
      values.delete();
      checks.delete();
      case (s.kind)
        SVC_READ: begin
          do_access(0, s.a, 0, 0, value);
          service_result = value;
        end
        SVC_WRITE: begin
          writes.push_back(s.a);
          values.push_back(s.b);
        end
        SVC_CHECK: checks.push_back(s.a);
        SVC_COMMAND, SVC_CONTEXT, SVC_ASSIGN: begin
          writes.push_back(REG_CMD);
          if (s.kind == SVC_COMMAND)
            values.push_back(command_word(s.a, s.b, s.c));
          else if (s.kind == SVC_CONTEXT)
            values.push_back(command_word(OP_READ, s.a, 0));
          else
            values.push_back(command_word(OP_SET_PROFILE, s.a, s.b));
          if (s.kind == SVC_CONTEXT) begin
            checks.push_back(REG_CTX_QUEUE);
            checks.push_back(REG_CTX_FRAME);
          end
          if (s.kind == SVC_ASSIGN)
            checks.push_back(REG_CMD_STATUS);
        end
        SVC_PROFILE: begin
          checks.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_OCCUPANCY);
          checks.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_START);
          checks.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_MID);
          checks.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_PURGED);
        end
        SVC_STATUS: begin
          checks.push_back(REG_IRQ_STATUS);
          checks.push_back(REG_HEADER_ERRORS);
          checks.push_back(REG_FREE_CELLS);
        end
        SVC_SET_PROFILE: begin
          writes.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_EARLY);
          values.push_back(s.b);
          writes.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_EARLY_CLP1);
          values.push_back(s.c);
          writes.push_back(REG_PROFILE_BASE + 32 * s.a + PROFILE_LIMIT);
          values.push_back(s.d);
        end
        SVC_CLEAR: begin
          for (int o = PROFILE_START; o <= PROFILE_PURGED; o += 4) begin
            writes.push_back(REG_PROFILE_BASE + 32 * s.a + o);
            values.push_back(0);
          end
        end
        default: ;
      endcase
      foreach (writes[i])
        do_access(1, writes[i], values[i], s.kind != SVC_WRITE || s.c != 0, value);
      if (s.kind == SVC_QUIET || s.kind == SVC_DRAIN || s.kind == SVC_COMMAND || s.kind == SVC_CONTEXT || s.kind == SVC_ASSIGN)
        do_quiet(s.kind == SVC_QUIET ? s.a : 2);
      if (s.kind == SVC_DRAIN) begin
        for (int i = 0; i <= depth(s.a); i++)
          deq(s.a);
        do_quiet(8);
      end
      foreach (checks[i]) begin
        longint read_end;
        do_access(0, checks[i], 0, 0, value);
        // let the model reach the edge of the read
        read_end = cycle;
        while (events.size() != 0 && events[0].at <= read_end)
          tick();
        register_value(checks[i], expected, mask);
        if ((value & mask) !== (expected & mask))
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (compared bits 0x%08h)", checks[i], value,
                         expected, mask));
      end
      if (s.kind == SVC_STATUS || s.kind == SVC_IRQ) begin
        hclk_ticks(8);
        if (irq !== irq_expected())
          fail($sformatf("irq is %b, expected %b (status %b, enable %b)", irq, irq_expected(), irq_status, irq_enable));
      end
      service_done = s.id;
      -> service_finished;
    end
  end

  // Apply the core reset for some cycles and wait for initialization
  task automatic core_reset(input int cycles = 6);
    int guard;
    @(posedge clk);
    #2;
    rst_n = 0;
    bench_live = 1;
    tick(cycles);
    @(posedge clk);
    #2;
    rst_n = 1;
    guard = 0;
    while (core_state != CORE_READY) begin
      tick();
      guard++;
      if (guard > 3 * INIT_CYCLES) begin
        fail("the core did not finish initialization (ci_ready stayed low)");
        finish_bench();
      end
    end
    $display("core ready %0d edges after rst_n rose", init_cycles_seen);
  endtask

  task automatic ahb_reset(input int hclk_cycles = 3);
    @(posedge hclk);
    #2;
    hresetn = 0;
    repeat (hclk_cycles) @(posedge hclk);
    #1;
    hresetn = 1;
  endtask

  // Stop new traffic and wait until everything has left
  task automatic settle_traffic();
    ci_auto = 0;
    sched_auto = 0;
    full_rate();
    wait_quiet();
  endtask

  // Core reset with a cell, a dequeue and AHB accesses waiting, so that each
  // is taken in the first cycle after initialization
  task automatic reset_with_first_accesses(input int circuit, input int cycles, input bit poll_writes = 0);
    ci_q.delete();
    while (sched_q.size() > (sch_deq_valid_d ? 1 : 0))
      void'(sched_q.pop_back());
    put_cell(circuit, 1);
    deq(circuit);
    reset_and_poll(cycles, poll_writes);
    wait_quiet();
  endtask

  // Core reset while AHB accesses poll the block until one is answered OKAY.
  // Reads of INFO must return it whole; writes all carry one value to a
  // threshold that the reset cleared, so the first write answered OKAY must
  // leave that value whichever of the earlier ones took effect.
  task automatic reset_and_poll(input int cycles, input bit poll_writes = 0);
    ahb_result_t ra;
    longint okay_edge;
    realtime okay_time;
    bit [11:0] address;
    bit [31:0] value;
    address = poll_writes ? REG_PROFILE_BASE + 32 * 20 + PROFILE_EARLY_CLP1 : REG_INFO;
    value = 10'h2B1 ^ (poll_count % 64);
    poll_count++;
    okay_edge = -1;
    fork
      core_reset(cycles);
      begin
        while (core_state == CORE_READY)
          tick();
        while (okay_edge < 0) begin
          ahb_access(poll_writes, address, value, 2, 1, ra);
          if (!ra.resp && core_state == CORE_READY) begin
            okay_edge = ra.address_cycle;
            okay_time = ra.address_time;
            if (ra.address_time < core_ready_time)
              early_okay_count++;
            if (poll_writes) begin
              event_t ev;
              ev = blank_event(EV_REG, write_effect_edge(ra));
              ev.address = address;
              ev.value = value;
              add_event(ev);
            end else if (ra.rdata != INFO_WORD) begin
              fail($sformatf("read of INFO started %.1f ns after initialization ended was answered OKAY with %h",
                             ra.address_time - core_ready_time, ra.rdata));
            end
          end
        end
      end
    join
    $display("resets: first AHB %s answered OKAY started %.1f ns after initialization ended",
             poll_writes ? "write" : "read", okay_time - core_ready_time);
    if (okay_edge - init_end_edge > 10)
      fail($sformatf("first AHB access answered OKAY started %0d edges after initialization ended", okay_edge - init_end_edge));
    if (poll_writes)
      check_register(address);
  endtask

  // ---------------------------------------------------------------------
  // Workload

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint enq_start;
    longint sent_start;
    longint beats_start;
    longint enq_window;
    longint sent_window;
    longint beats_window;
    real enq_rate;
    real deq_rate;
    core_reset();
    full_rate();
    set_profile(0, 1000, 900, 1023);
    wait_quiet();
    for (int i = 0; i < 48; i++) begin
      auto_circuits.push_back((i * 83 + 5) % CIRCUITS);
      sched_auto_list.push_back((i * 83 + 5) % CIRCUITS);
    end
    $display("workload: cells on %0d circuits, one cell and one dequeue every seven cycles", auto_circuits.size());
    ci_auto = 1;
    tick(140);
    sched_auto = 1;
    tick(200);
    window_start = cycle;
    enq_start = enq_pulses;
    sent_start = sent_results;
    beats_start = ci_beats_taken;
    tick(2100);
    window_end = cycle;
    enq_window = enq_pulses - enq_start;
    sent_window = sent_results - sent_start;
    beats_window = ci_beats_taken - beats_start;
    settle_traffic();
    enq_rate = enq_window * 1000.0 / ((window_end - window_start) * period_ns);
    deq_rate = sent_window * 1000.0 / ((window_end - window_start) * period_ns);
    $display("workload: %0d cells queued, %0d sent and %0d beats taken in %0d cycles", enq_window, sent_window,
             beats_window, window_end - window_start);
    if (enq_window < (window_end - window_start) / 7 - 1)
      fail($sformatf("%0d cells queued in %0d cycles, one every seven cycles expected", enq_window, window_end - window_start));
    if (sent_window < (window_end - window_start) / 7 - 1)
      fail($sformatf("%0d cells sent in %0d cycles, one every seven cycles expected", sent_window, window_end - window_start));
    if (beats_window < window_end - window_start - 1)
      fail($sformatf("ci_ took %0d beats in %0d cycles with bw_ready high", beats_window, window_end - window_start));
    if (read_delay_pairs == 0)
      fail("no dequeue was timed to its buffer read");
    for (int i = 0; i < 4; i++)
      check_context(auto_circuits[i]);
    check_profile(0);
    check_status();
    $display("FIGURE enqueue_mcells_per_s %.2f", enq_rate);
    $display("FIGURE dequeue_mcells_per_s %.2f", deq_rate);
    $display("FIGURE dequeue_to_read_cycles %0d", worst_read_delay);
    $display("workload: longest enqueue event came %0d cycles after the last bw_ beat, at most 12 allowed", worst_enq_latency);
    $display("FIGURE enqueue_event_cycles %0d", worst_enq_latency);
  endtask

  // ---------------------------------------------------------------------
  // Discard policy

  // Drain to the open frame, then discard mid-frame (the purge starts at the head)
  task automatic case_drain_then_purge(input int c, input int p);
    $display("discard: circuit %0d drained to its open frame, then a partial discard", c);
    put_frame(c, 1);
    wait_quiet();
    drain(c);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 4 && open_cells[c] == 4, "frame of four cells open");
    check_context(c);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 0 && mode_of[c] == MODE_PURGED, "frame purged from the head");
    check_context(c);
    check_free_cells();
    put_cell(c, 1);
    put_frame(c, 2);
    wait_quiet();
    check_context(c);
    check_profile(p);
    drain(c);
    // again with a complete frame dequeued in front of the open one
    put_frame(c, 1);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 0, "second frame purged");
    check_context(c);
    check_profile(p);
    check_free_cells();
  endtask

  task automatic test_discard();
    int c;
    core_reset();
    full_rate();
    reg_write(REG_IRQ_ENABLE, 4'hF);

    // review finding 2, first thing after reset
    set_profile(5, 30, 30, 4);
    assign_profile(40, 5);
    case_drain_then_purge(40, 5);

    // early discard with both CLP thresholds
    $display("discard: early discard with both thresholds");
    set_profile(1, 4, 2, 10);
    c = 41;
    assign_profile(c, 1);
    for (int i = 0; i < 5; i++)
      put_frame(c, 1);
    wait_quiet();
    expect_model(depth(c) == 4 && start_discards[1] == 1, "fifth single-cell frame discarded");
    put_frame(c, 3);
    wait_quiet();
    expect_model(depth(c) == 4 && start_discards[1] == 4, "frame at the threshold discarded whole");
    check_context(c);
    check_profile(1);
    repeat (3) deq(c);
    wait_quiet();
    put_frame(c, 3, 1);
    wait_quiet();
    expect_model(depth(c) == 4, "CLP=1 frame below its threshold queued");
    put_frame(c, 2, 1);
    put_frame(c, 2, 0);
    wait_quiet();
    expect_model(depth(c) == 4 && start_discards[1] == 8, "both frames at their thresholds discarded");
    repeat (2) deq(c);
    wait_quiet();
    put_frame(c, 2, 1);
    put_frame(c, 2, 0);
    put_frame(c, 1, 1);
    wait_quiet();
    expect_model(depth(c) == 4, "CLP=0 frame queued below the threshold, CLP=1 frames discarded");
    check_context(c);
    check_profile(1);
    drain(c);

    // review finding 9: limit below both thresholds
    $display("discard: limit below both thresholds");
    set_profile(2, 50, 40, 0);
    c = 42;
    assign_profile(c, 2);
    put_frame(c, 3);
    put_frame(c, 1);
    put_cell(c, 5);
    wait_quiet();
    expect_model(depth(c) == 0 && start_discards[2] == 5, "limit 0 discards every cell");
    check_context(c);
    check_profile(2);
    reg_write(REG_PROFILE_BASE + 32 * 2 + PROFILE_LIMIT, 2);
    wait_quiet();
    put_frame(c, 5);
    wait_quiet();
    expect_model(depth(c) == 0 && purged[2] == 2 && mid_discards[2] == 3, "frame purged at a limit of 2");
    put_frame(c, 1);
    put_frame(c, 1);
    put_frame(c, 1);
    put_frame(c, 2);
    wait_quiet();
    expect_model(depth(c) == 2, "first cells discarded at the limit");
    check_context(c);
    check_profile(2);
    drain(c);

    // partial discard with purge
    $display("discard: partial discard with purge");
    set_profile(3, 20, 20, 5);
    c = 43;
    assign_profile(c, 3);
    put_frame(c, 2);
    put_frame(c, 5);
    wait_quiet();
    expect_model(depth(c) == 2 && purged[3] == 3 && mid_discards[3] == 2, "open frame purged at the limit");
    check_context(c);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 2 && purged[3] == 6, "end-of-frame cell at the limit purges");
    check_context(c);
    check_profile(3);
    drain(c);

    // fall-back after a dequeue entered the frame
    $display("discard: partial discard with fall-back");
    c = 44;
    assign_profile(c, 3);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    repeat (4) put_cell(c, 0);
    wait_quiet();
    check_context(c);
    put_cell(c, 0);
    put_cell(c, 2);
    wait_quiet();
    expect_model(mode_of[c] == MODE_FALL_BACK, "fall-back mode");
    check_context(c);
    put_cell(c, 3);
    wait_quiet();
    expect_model(depth(c) == 6 && !in_frame[c], "end-of-frame cell kept above the limit");
    check_context(c);
    put_frame(c, 1);
    wait_quiet();
    check_profile(3);
    drain(c);
    // end-of-frame cell arriving at the limit in a frame that is not purgeable
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    repeat (4) put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 6, "end-of-frame cell kept at the limit");
    check_context(c);
    drain(c);
    // fall-back whose end-of-frame cell is short of buffer
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    repeat (5) put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 1, 0, ERR_PAYLOAD_PARITY, 3);
    wait_quiet();
    expect_model(depth(c) == 5 && !in_frame[c], "end-of-frame cell short of buffer discarded");
    check_context(c);
    check_profile(3);
    drain(c);

    // review finding 3: OAM cells between frames and inside an open frame
    $display("discard: OAM cells and partial discards");
    set_profile(4, 20, 20, 3);
    c = 45;
    assign_profile(c, 4);
    put_frame(c, 1);
    put_cell(c, 4);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 2 && purged[4] == 1, "OAM cell between frames survives the purge");
    check_context(c);
    check_profile(4);
    check_free_cells();
    drain(c);
    c = 46;
    assign_profile(c, 4);
    put_frame(c, 1);
    put_cell(c, 0);
    put_cell(c, 6);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 3 && mode_of[c] == MODE_FALL_BACK, "OAM cell inside the frame forces fall-back");
    check_context(c);
    put_cell(c, 1);
    put_cell(c, 7);
    wait_quiet();
    expect_model(depth(c) == 4 && start_discards[4] == 1, "end-of-frame kept, OAM at the limit discarded");
    check_context(c);
    check_profile(4);
    drain(c);

    flush_in_frame_cases();
    case_end_at_limit_100();

    case_drain_then_purge(40, 5);
    check_status();
  endtask

  // Flush inside a frame in each discard mode, then the rest of the frame
  task automatic flush_in_frame_cases();
    int c;
    int mid_before;
    int start_before;
    set_profile(6, 40, 40, 40);
    set_profile(7, 20, 20, 3);
    set_profile(8, 2, 2, 20);

    // a1 sent, a2 and a3 queued, flush, then a4 and a5
    $display("discard: flush of a frame that a dequeue entered");
    c = 50;
    assign_profile(c, 6);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 2 && open_cells[c] == 2 && not_purgeable[c], "a2 and a3 queued, frame not purgeable");
    check_context(c);
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && in_frame[c] && mode_of[c] == MODE_FALL_BACK, "flush leaves fall-back");
    check_register(REG_CTX_QUEUE);
    check_register(REG_CTX_FRAME);
    check_context(c);
    check_profile(6);
    check_free_cells();
    mid_before = mid_discards[6];
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 1 && !in_frame[c] && mid_discards[6] == mid_before + 1, "a4 discarded, a5 queued");
    check_context(c);
    check_profile(6);
    check_free_cells();
    put_frame(c, 2);
    wait_quiet();
    check_context(c);
    drain(c);

    // the same with no dequeue, so the open frame is purgeable
    $display("discard: flush of a purgeable frame");
    c = 51;
    assign_profile(c, 6);
    repeat (3) put_cell(c, 0);
    wait_quiet();
    check_context(c);
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && in_frame[c] && mode_of[c] == MODE_PURGED, "flush leaves purged");
    check_context(c);
    check_profile(6);
    check_free_cells();
    mid_before = mid_discards[6];
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 0 && !in_frame[c] && mid_discards[6] == mid_before + 2, "a4 and a5 discarded");
    check_context(c);
    check_profile(6);
    put_frame(c, 2);
    wait_quiet();
    check_context(c);
    check_free_cells();
    drain(c);

    // fall-back mode kept across a flush
    $display("discard: flush in fall-back mode");
    c = 52;
    assign_profile(c, 7);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    repeat (4) put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 3 && mode_of[c] == MODE_FALL_BACK, "fall-back at the limit");
    check_context(c);
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && in_frame[c] && mode_of[c] == MODE_FALL_BACK, "flush keeps fall-back");
    check_context(c);
    check_profile(7);
    mid_before = mid_discards[7];
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 1 && !in_frame[c] && mid_discards[7] == mid_before + 1, "end-of-frame cell queued");
    check_context(c);
    check_profile(7);
    check_free_cells();
    drain(c);

    // early-discard mode kept across a flush
    $display("discard: flush in early-discard mode");
    c = 53;
    assign_profile(c, 8);
    put_frame(c, 1);
    put_frame(c, 1);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 2 && mode_of[c] == MODE_EARLY, "early discard");
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && in_frame[c] && mode_of[c] == MODE_EARLY, "flush keeps early discard");
    check_context(c);
    check_profile(8);
    start_before = start_discards[8];
    put_cell(c, 0);
    put_cell(c, 1);
    put_frame(c, 1);
    wait_quiet();
    expect_model(depth(c) == 1 && start_discards[8] == start_before + 2, "rest of the frame discarded at frame start");
    check_context(c);
    check_profile(8);
    check_free_cells();
    drain(c);

    // an OAM cell inside the frame makes it not purgeable
    $display("discard: flush of a frame that an OAM cell made not purgeable");
    c = 54;
    assign_profile(c, 6);
    put_cell(c, 0);
    put_cell(c, 4);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 3 && mode_of[c] == MODE_ACCEPT && not_purgeable[c], "frame not purgeable");
    check_context(c);
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && in_frame[c] && mode_of[c] == MODE_FALL_BACK, "flush leaves fall-back");
    check_context(c);
    check_profile(6);
    mid_before = mid_discards[6];
    put_cell(c, 0);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 1 && !in_frame[c] && mid_discards[6] == mid_before + 1, "end-of-frame cell queued");
    check_context(c);
    check_profile(6);
    check_free_cells();
    drain(c);
  endtask

  // An end-of-frame cell that arrives with the queue at a limit of 100
  task automatic case_end_at_limit_100();
    int c;
    $display("discard: end-of-frame cell at a limit of 100 in a frame that is not purgeable");
    set_profile(9, 100, 100, 100);
    c = 55;
    assign_profile(c, 9);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    deq(c);
    wait_quiet();
    repeat (99) put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 100 && mode_of[c] == MODE_ACCEPT && start_discards[9] == 0 && mid_discards[9] == 0,
                 "depth 100 with no discard");
    check_context(c);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == 101 && !in_frame[c] && mid_discards[9] == 0, "end-of-frame cell queued at depth 101");
    check_context(c);
    check_profile(9);
    check_free_cells();
    drain(c);
    check_profile(9);
  endtask

  // ---------------------------------------------------------------------
  // Races on one circuit

  // Hold a cell's last beat on bw_ until the planned edge
  task automatic hold_last_beat(input int circuit, input int unsigned pti);
    int guard;
    bw_hold_last = 1;
    bw_release_edge = -1;
    put_cell(circuit, pti);
    guard = 0;
    while (!bw_holding_last) begin
      tick();
      guard++;
      if (guard > 200) begin
        fail("bench: the last beat of a cell never reached bw_");
        return;
      end
    end
  endtask

  // Dequeue at edge base + deq_offset and release the held beat at base + beat_offset
  task automatic race(input int circuit, input int deq_offset, input int beat_offset);
    longint base;
    command_t cmd;
    tick();
    base = cycle + 5;
    cmd.circuit = circuit;
    cmd.at = base + deq_offset;
    cmd.flush_race = 0;
    sched_q.push_back(cmd);
    bw_release_edge = base + beat_offset;
    tick(12);
    bw_hold_last = 0;
    wait_quiet();
  endtask

  // Empty a circuit and close any frame left open
  task automatic clean_circuit(input int c);
    drain(c);
    if (in_frame[c]) begin
      put_cell(c, 1);
      wait_quiet();
      drain(c);
    end
  endtask

  task automatic test_races();
    int c;
    core_reset();
    full_rate();
    set_profile(0, 200, 200, 400);
    set_profile(1, 200, 200, 4);

    case_late_empty_result();

    // review finding 1: dequeue, then an enqueue 0 to 4 cycles later, and before it
    for (int k = -2; k <= 5; k++) begin
      for (int fill = 1; fill <= 3; fill += 2) begin
        c = 100 + (k + 2) * 2 + fill / 2;
        $display("races: dequeue with %0d cells queued, enqueue at offset %0d, circuit %0d", fill, k, c);
        for (int i = 0; i < fill; i++)
          put_frame(c, 1);
        wait_quiet();
        hold_last_beat(c, 1);
        race(c, 0, k);
        check_context(c);
        drain(c);
        check_context(c);
      end
    end
    check_free_cells();

    // review finding 8: dequeue across a frame boundary, then an enqueue
    for (int k = -1; k <= 3; k++) begin
      for (int v = 0; v < 2; v++) begin
        c = 140 + (k + 1) * 2 + v;
        $display("races: dequeue across a frame boundary, enqueue at offset %0d, circuit %0d", k, c);
        put_frame(c, 1);
        put_cell(c, v == 0 ? 0 : 1);
        wait_quiet();
        hold_last_beat(c, v == 0 ? 0 : 1);
        race(c, 0, k);
        check_context(c);
        put_cell(c, 1);
        drain(c);
      end
    end

    // review finding 4: end-of-frame cell at the limit against a dequeue
    for (int k = -3; k <= 3; k++) begin
      c = 160 + k + 3;
      assign_profile(c, 1);
      $display("races: end-of-frame cell at the limit, dequeue at offset %0d, circuit %0d", k, c);
      repeat (4) put_cell(c, 0);
      wait_quiet();
      hold_last_beat(c, 1);
      race(c, k, 0);
      check_context(c);
      check_profile(1);
      drain(c);
      // the same against a frame that a dequeue already entered
      put_cell(c, 0);
      put_cell(c, 0);
      wait_quiet();
      deq(c);
      wait_quiet();
      repeat (3) put_cell(c, 0);
      wait_quiet();
      hold_last_beat(c, 1);
      race(c, k, 0);
      check_context(c);
      check_profile(1);
      drain(c);
    end

    // review finding 1: a dequeue against a context read and a flush
    race_commands(OP_READ);
    race_commands(OP_FLUSH);
    check_profile(0);
    check_profile(1);
    check_status();
    fill_buffer_audit();
  endtask

  // Circuit 7 holds one cell; a dequeue takes it while a cell for circuit 7
  // enters the pipeline around one cycle after the dequeue
  task automatic case_late_empty_result();
    int c;
    int before_count;
    int after_count;
    c = 7;
    before_count = 0;
    after_count = 0;
    for (int k = -4; k <= 8; k++) begin
      $display("races: circuit %0d holds one cell, dequeue, a cell's enqueue asks to enter at offset %0d from it", c, k + 1);
      put_frame(c, 1);
      wait_quiet();
      expect_model(depth(c) == 1, "one cell queued");
      hold_last_beat(c, 1);
      race(c, 0, k + 1);
      expect_model(depth(c) == 1, "one cell left after the dequeue");
      if (last_res_empty)
        after_count++;
      else
        before_count++;
      if (!port_depth.exists(c) || port_depth[c] != depth(c))
        fail($sformatf("the scheduler count of circuit %0d is %0d after the race, %0d cells are queued", c,
                       port_depth.exists(c) ? port_depth[c] : 0, depth(c)));
      check_context(c);
      drain(c);
    end
    $display("races: enqueue before the emptying dequeue in %0d steps, after it in %0d", before_count, after_count);
    if (before_count == 0 || after_count == 0)
      fail("the late-empty sweep did not cross the dequeue");
  endtask

  // Sweep a dequeue across the crossing of a context command on the same circuit
  // Setups: 0 frames A (1) and B (0, 1); 1 open frame A (0), B (0);
  // 2 frame A (0), B (0), C (1). A fixed circuit is cleaned before each step.
  task automatic race_commands(input int op, input int setup = 0, input int fixed = -1);
    int before_count;
    int after_count;
    int c;
    before_count = 0;
    after_count = 0;
    for (int offset = -2; offset <= 14; offset++) begin
      bit [31:0] q0, q0m, f0, f0m, q1, q1m, f1, f1m;
      bit [31:0] word;
      bit [31:0] got_queue;
      bit [31:0] got_frame;
      command_t cmd;
      ahb_result_t r;
      c = 200 + (op == OP_FLUSH ? 40 : 0) + offset + 2;
      if (fixed >= 0) begin
        c = fixed;
        clean_circuit(c);
      end
      case (setup)
        0: begin
          put_frame(c, 1);
          put_frame(c, 2);
        end
        1: begin
          put_cell(c, 0);
          put_cell(c, 0);
        end
        default: put_frame(c, 3);
      endcase
      wait_quiet();
      context_words(c, q0, q0m, f0, f0m);
      word = 0;
      word[9:0] = c;
      word[25:24] = op;
      if (op == OP_FLUSH) begin
        flush_race_circuit = c;
        flush_race_applied = 0;
      end
      ahb_address_seen = 0;
      fork
        ahb_access(1, REG_CMD, word, 2, 1, r);
        begin
          while (!ahb_address_seen)
            tick();
          cmd.circuit = c;
          cmd.at = ahb_address_cycle + 3 + offset;
          if (cmd.at < cycle + 2)
            cmd.at = cycle + 2;
          cmd.flush_race = op == OP_FLUSH;
          sched_q.push_back(cmd);
        end
      join
      if (r.resp)
        fail("context command answered ERROR");
      wait_quiet();
      register_write(REG_CMD, word);
      if (op == OP_FLUSH) begin
        if (!flush_race_applied) begin
          model_command(word);
          after_count++;
        end else begin
          before_count++;
        end
        flush_race_circuit = -1;
        check_register(REG_CTX_QUEUE);
        check_register(REG_CTX_FRAME);
        check_context(c);
      end else begin
        context_words(c, q1, q1m, f1, f1m);
        reg_read(REG_CTX_QUEUE, got_queue);
        reg_read(REG_CTX_FRAME, got_frame);
        if ((got_queue & q0m) == (q0 & q0m) && (got_frame & f0m) == (f0 & f0m)) begin
          before_count++;
          ctx_queue = q0;
          ctx_queue_mask = q0m;
          ctx_frame = f0;
          ctx_frame_mask = f0m;
        end else if ((got_queue & q1m) == (q1 & q1m) && (got_frame & f1m) == (f1 & f1m)) begin
          after_count++;
          ctx_queue = q1;
          ctx_queue_mask = q1m;
          ctx_frame = f1;
          ctx_frame_mask = f1m;
        end else begin
          fail($sformatf("context read racing a dequeue on circuit %0d returned %h %h, expected %h %h or %h %h",
                         c, got_queue, got_frame, q0, f0, q1, f1));
        end
      end
      check_free_cells();
      drain(c);
    end
    if (op == OP_FLUSH)
      $display("sweep: flush before the dequeue in %0d steps, after it in %0d", before_count, after_count);
    else
      $display("sweep: context read before the dequeue in %0d steps, after it in %0d", before_count, after_count);
    if (before_count == 0 || after_count == 0)
      fail("the command sweep did not cross the dequeue");
  endtask

  // Fill every free buffer cell once; a cell freed twice shows up as a second owner
  task automatic fill_buffer_audit();
    int n;
    int circuits[3];
    $display("races: filling the whole buffer to audit ownership");
    set_profile(6, 1023, 1023, 1023);
    circuits = '{300, 301, 302};
    foreach (circuits[i])
      assign_profile(circuits[i], 6);
    n = free_count;
    for (int i = 0; i < n; i++)
      put_frame(circuits[i % 3], 1);
    wait_quiet();
    check_free_cells();
    expect_model(free_count == 0, "buffer full");
    repeat (20) deq(circuits[0]);
    wait_quiet();
    foreach (circuits[i])
      run_command_now(OP_FLUSH, circuits[i]);
    check_free_cells();
    check_profile(6);
  endtask

  // ---------------------------------------------------------------------
  // Errors and backpressure

  task automatic random_cells(input int count, input int circuits[$], input int error_percent, input int oam_percent);
    for (int i = 0; i < count; i++) begin
      int c;
      int unsigned pti;
      int kind;
      c = circuits[$urandom_range(circuits.size() - 1, 0)];
      if (cells::chance(oam_percent))
        pti = $urandom_range(7, 4);
      else
        pti = $urandom_range(3, 0);
      kind = ERR_NONE;
      if (cells::chance(error_percent))
        kind = $urandom_range(4, 1);
      put_cell(c, pti, $urandom_range(1, 0), kind, $urandom_range(6, 1), cells::chance(30) ? $urandom_range(6, 0) : 0);
    end
  endtask

  task automatic random_dequeues(input int count, input int circuits[$]);
    for (int i = 0; i < count; i++)
      deq(circuits[$urandom_range(circuits.size() - 1, 0)]);
  endtask

  task automatic check_circuits(input int circuits[$]);
    foreach (circuits[i])
      check_context(circuits[i]);
  endtask

  task automatic test_errors();
    int circuits[$];
    core_reset();
    full_rate();
    set_profile(0, 30, 20, 40);
    reg_write(REG_IRQ_ENABLE, 4'hF);
    for (int i = 0; i < 12; i++)
      circuits.push_back(512 + i * 37 % 512);

    // header and payload errors on ci_
    $display("errors: cell-in parity and framing errors");
    for (int kind = ERR_HEADER_PARITY; kind <= ERR_PAYLOAD_FIRST; kind++) begin
      for (int b = 1; b <= 6; b++)
        put_cell(circuits[b], b % 2, 0, kind, b);
    end
    wait_quiet();
    check_status();
    reg_write(REG_IRQ_STATUS, 4'h1);
    reg_write(REG_HEADER_ERRORS, 0);
    wait_quiet();
    check_status();
    random_cells(120, circuits, 20, 10);
    random_dequeues(60, circuits);
    wait_quiet();
    check_circuits(circuits);
    check_profile(0);
    check_status();

    // parity errors on br_
    $display("errors: buffer-read parity errors");
    br_flip_percent = 8;
    random_cells(80, circuits, 0, 10);
    random_dequeues(80, circuits);
    wait_quiet();
    br_flip_percent = 0;
    check_status();
    reg_write(REG_IRQ_STATUS, 4'h2);
    wait_quiet();
    check_status();

    // link-memory parity errors
    $display("errors: link-memory parity errors");
    cqm_macro_faults::flip_bit7 = 1'b1;
    random_cells(60, circuits, 0, 10);
    random_dequeues(60, circuits);
    wait_quiet();
    cqm_macro_faults::flip_bit7 = 1'b0;
    note_irq(IRQ_LINK);
    check_status();
    check_circuits(circuits);
    reg_write(REG_IRQ_STATUS, 4'h4);
    random_cells(40, circuits, 0, 10);
    random_dequeues(60, circuits);
    wait_quiet();
    check_status();

    // long stretches of backpressure on each hub port
    $display("errors: bw_ready held low");
    begin
      longint beats_before;
      beats_before = ci_beats_taken;
      bw_ready_percent = 0;
      random_cells(30, circuits, 0, 10);
      tick(300);
      $display("errors: %0d beats taken on ci_ with bw_ready low", ci_beats_taken - beats_before);
      // both staging slots fill before ci_ready falls
      if (ci_beats_taken - beats_before != 14)
        fail($sformatf("%0d beats taken with bw_ready low, two staging cells hold 14", ci_beats_taken - beats_before));
      if (ci_ready !== 1'b0)
        fail("ci_ready still high after 300 cycles of bw_ready low");
    end
    bw_ready_percent = 100;
    wait_quiet();
    $display("errors: br_req_ready held low");
    random_cells(30, circuits, 0, 10);
    wait_quiet();
    br_req_ready_percent = 0;
    random_dequeues(20, circuits);
    tick(300);
    br_req_ready_percent = 100;
    wait_quiet();
    $display("errors: br_rsp_valid held low");
    random_cells(30, circuits, 0, 10);
    wait_quiet();
    br_rsp_percent = 0;
    random_dequeues(20, circuits);
    tick(300);
    br_rsp_percent = 100;
    wait_quiet();
    $display("errors: co_ready held low");
    random_cells(30, circuits, 0, 10);
    repeat (6) put_frame(circuits[0], 1);
    wait_quiet();
    co_ready_percent = 0;
    repeat (6) deq(circuits[0]);
    random_dequeues(20, circuits);
    tick(300);
    if (sch_deq_ready !== 1'b0)
      fail("sch_deq_ready still high with the egress buffer full");
    co_ready_percent = 100;
    wait_quiet();
    $display("errors: everything throttled at random");
    bw_ready_percent = 30;
    br_req_ready_percent = 40;
    br_rsp_percent = 50;
    co_ready_percent = 30;
    ci_beat_gap_percent = 20;
    sched_gap_max = 20;
    random_cells(150, circuits, 5, 10);
    random_dequeues(150, circuits);
    wait_quiet();
    full_rate();
    foreach (circuits[i])
      drain(circuits[i]);
    check_circuits(circuits);
    check_profile(0);
    check_status();
  endtask

  // ---------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    ahb_result_t r;
    int c;
    core_reset();
    full_rate();

    $display("registers: reset values and the whole map");
    for (int a = 0; a < REG_PROFILE_BASE + 32 * (PROFILES + 1); a += 4)
      check_register(a);
    for (int a = REG_PROFILE_BASE + 32 * (PROFILES + 1); a < 32'h1000; a += 12'h0E4)
      check_register(a);

    $display("registers: read and write");
    for (int p = 0; p < PROFILES; p++) begin
      for (int o = 0; o < 12; o += 4)
        reg_write(REG_PROFILE_BASE + 32 * p + o, 32'hFFFF_FC00 | (p * 37 + o * 101));
    end
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
    reg_write(REG_CMD, 32'hFCC0_FC00 | (3 << 24) | (5 << 16) | 10'h155);
    for (int a = 0; a < REG_PROFILE_BASE + 32 * (PROFILES + 1); a += 4) begin
      if (a == REG_HEADER_ERRORS || a == REG_IRQ_STATUS || a == REG_CMD)
        continue;
      if (a >= REG_PROFILE_BASE && (a & 5'h1F) >= PROFILE_START)
        continue;
      reg_write(a, 32'hA5A5_5A5A ^ a, a < REG_PROFILE_BASE || (a & 5'h1F) < PROFILE_OCCUPANCY);
    end
    wait_quiet();
    for (int a = 0; a < REG_PROFILE_BASE + 32 * (PROFILES + 1); a += 4)
      check_register(a);
    for (int p = 0; p < PROFILES; p++)
      set_profile(p, 0, 0, 0);

    $display("registers: bad sizes and unselected transfers");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1, REG_PROFILE_BASE + PROFILE_LIMIT, 32'h3FF, size, 1, r);
      if (!r.resp)
        fail($sformatf("write with hsize %0d answered OKAY", size));
      ahb_access(0, REG_INFO, 0, size, 1, r);
      if (!r.resp)
        fail($sformatf("read with hsize %0d answered OKAY", size));
    end
    ahb_access(1, REG_PROFILE_BASE + PROFILE_LIMIT, 32'h3FF, 2, 0, r);
    check_register(REG_PROFILE_BASE + PROFILE_LIMIT);

    $display("registers: back-to-back transfers");
    begin
      ahb_result_t r1;
      ahb_result_t r2;
      ahb_result_t r3;
      int id1;
      int id2;
      int id3;
      id1 = ahb_queue(1, REG_PROFILE_BASE + 32 * 3 + PROFILE_EARLY, 32'h123, 2, 1);
      id2 = ahb_queue(0, REG_PROFILE_BASE + 32 * 3 + PROFILE_EARLY, 0, 2, 1);
      id3 = ahb_queue(0, REG_INFO, 0, 2, 1);
      ahb_wait(id1, r1);
      ahb_wait(id2, r2);
      ahb_wait(id3, r3);
      if (r1.resp || r2.resp || r3.resp)
        fail("back-to-back transfers answered ERROR");
      if (r2.rdata != 32'h123 || r3.rdata != INFO_WORD)
        fail($sformatf("back-to-back reads returned %h and %h", r2.rdata, r3.rdata));
      register_write(REG_PROFILE_BASE + 32 * 3 + PROFILE_EARLY, 32'h123);
    end

    $display("registers: profile set and refused, context read, flush");
    set_profile(2, 100, 100, 8);
    c = 77;
    assign_profile(c, 2);
    check_context(c);
    put_frame(c, 2);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    assign_profile(c, 3);
    expect_model(cmd_rejected && profile_of[c] == 2, "set profile refused on a queue that is not empty");
    check_context(c);
    check_profile(2);
    run_command_now(OP_FLUSH, c);
    expect_model(depth(c) == 0 && mode_of[c] == MODE_PURGED, "flush leaves the open frame purged");
    check_register(REG_CTX_QUEUE);
    check_register(REG_CTX_FRAME);
    check_context(c);
    check_profile(2);
    check_free_cells();
    put_cell(c, 0);
    put_cell(c, 1);
    put_frame(c, 2);
    wait_quiet();
    check_context(c);
    check_profile(2);
    drain(c);
    assign_profile(c, PROFILES + 3);
    expect_model(cmd_rejected && profile_of[c] == 2, "profile above the last one refused");
    check_context(c);
    assign_profile(c, PROFILES - 1);
    check_register(REG_CTX_QUEUE);
    assign_profile(c, 0);
    check_register(REG_CTX_QUEUE);
    run_command_now(OP_RESERVED, c);
    check_register(REG_CTX_QUEUE);
    check_register(REG_CMD);

    $display("registers: counters read and cleared");
    set_profile(4, 2, 1, 3);
    assign_profile(c, 4);
    for (int round = 0; round < 3; round++) begin
      put_frame(c, 6);
      put_frame(c, 3, 1);
      put_cell(c, 0);
      put_cell(c, 0);
      put_cell(c, 0);
      put_cell(c, 0);
      put_cell(c, 1);
      wait_quiet();
      check_profile(4);
      check_context(c);
      if (round == 1)
        clear_counters(4);
      drain(c);
    end
    check_profile(4);
    for (int i = 0; i < 5; i++)
      put_cell(c, 1, 0, ERR_HEADER_PARITY);
    wait_quiet();
    check_register(REG_HEADER_ERRORS);
    reg_write(REG_HEADER_ERRORS, 0);
    put_cell(c, 1, 0, ERR_HEADER_FIRST);
    wait_quiet();
    check_register(REG_HEADER_ERRORS);

    $display("registers: a count against a clear of its counter");
    reg_write(REG_PROFILE_BASE + 32 * 4 + PROFILE_LIMIT, 0);
    wait_quiet();
    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] count;
      put_cell(c, 1, 0, ERR_NONE, 1, 0);
      fork
        reg_write(REG_PROFILE_BASE + 32 * 4 + PROFILE_START, 0, 0);
        begin
          ci_enable = 0;
          tick(offset);
          ci_enable = 1;
        end
      join
      wait_quiet();
      reg_read(REG_PROFILE_BASE + 32 * 4 + PROFILE_START, count);
      if (count > 1)
        fail($sformatf("START_DISCARDS reads %0d after a clear and one discard", count));
      start_discards[4] = count;
    end
    reg_write(REG_PROFILE_BASE + 32 * 4 + PROFILE_LIMIT, 3);

    $display("registers: interrupts and their enables");
    test_interrupts(c);

    test_profile_banks();

    // review finding 12 and cells that find no free buffer cell
    test_full_buffer();
  endtask

  task automatic check_irq_within(input bit expected, input int hclk_cycles, input string what);
    int n;
    n = 0;
    while (irq !== expected && n < hclk_cycles) begin
      @(negedge hclk);
      n++;
    end
    if (irq !== expected)
      fail($sformatf("irq did not go to %b within %0d hclk cycles of %s", expected, hclk_cycles, what));
  endtask

  task automatic test_interrupts(input int c);
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_IRQ_STATUS, 4'hF);
    wait_quiet();
    check_status();
    for (int b = 0; b < 3; b++) begin
      case (b)
        0: put_cell(c, 1, 0, ERR_HEADER_PARITY);
        1: begin
          br_flip_percent = 100;
          put_frame(c, 1);
          wait_quiet(2);
          deq(c);
          wait_quiet();
          br_flip_percent = 0;
        end
        default: begin
          cqm_macro_faults::flip_bit7 = 1'b1;
          put_frame(c, 1);
          put_frame(c, 1);
          wait_quiet(2);
          deq(c);
          deq(c);
          wait_quiet();
          cqm_macro_faults::flip_bit7 = 1'b0;
          note_irq(IRQ_LINK);
        end
      endcase
      wait_quiet();
      check_status();
      reg_write(REG_IRQ_ENABLE, 1 << b);
      check_irq_within(1, 6, "the enable write");
      reg_write(REG_IRQ_ENABLE, 4'hF & ~(1 << b));
      check_irq_within(0, 6, "the enable write");
      reg_write(REG_IRQ_ENABLE, 4'hF);
      reg_write(REG_IRQ_STATUS, 1 << b);
      check_irq_within(0, 6, "the status clear");
      wait_quiet();
      check_status();
    end
    // latency from a header error to irq
    reg_write(REG_IRQ_ENABLE, 4'h1);
    wait_quiet();
    put_cell(c, 1, 0, ERR_HEADER_PARITY);
    while (!(ci_valid_d && ci_beat == 0 && ci_ready === 1'b1))
      tick();
    check_irq_within(1, 8, "a header error");
    wait_quiet();
    check_status();
  endtask

  // Every profile's counters against writes to its other registers, made
  // while cells of all profiles are discarded at frame start
  task automatic test_profile_banks();
    int circuits[$];
    int writes;
    $display("registers: profile counters against register writes and other profiles' discards");
    for (int p = 0; p < PROFILES; p++) begin
      circuits.push_back(600 + 7 * p);
      set_profile(p, 1023, 1023, 2);
      assign_profile(circuits[p], p);
    end

    // give every profile a queued cell, a purge and some mid-frame discards
    for (int p = 0; p < PROFILES; p++) begin
      put_frame(circuits[p], 1);
      put_frame(circuits[p], 3 + p % 4);
    end
    wait_quiet();
    for (int p = 0; p < PROFILES; p++)
      reg_write(REG_PROFILE_BASE + 32 * p + PROFILE_LIMIT, 0);

    // and a different number of discards at frame start
    for (int p = 0; p < PROFILES; p++)
      for (int i = 0; i <= p % 5; i++)
        put_cell(circuits[p], i % 3 == 2 ? 6 : 1);
    wait_quiet();
    for (int p = 0; p < PROFILES; p++)
      check_profile(p);

    // write each profile's thresholds and clear its other counters while
    // cells of every profile are discarded; a limit of 0 decides each cell
    // whatever the thresholds are
    auto_circuits = circuits;
    auto_next = 0;
    ci_auto = 1;
    writes = 0;
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < PROFILES; p++) begin
        bit [11:0] base;
        base = REG_PROFILE_BASE + 32 * p;
        case (round % 6)
          0: reg_write(base + PROFILE_EARLY, (p * 41 + round * 7) & 10'h3FF);
          1: reg_write(base + PROFILE_EARLY_CLP1, (p * 29 + round * 13) & 10'h3FF);
          2: reg_write(base + PROFILE_LIMIT, 0);
          3: reg_write(base + PROFILE_MID, 0);
          4: reg_write(base + PROFILE_OCCUPANCY, 32'h0000_0FFF, 0);
          default: reg_write(base + PROFILE_PURGED, 0);
        endcase
        writes++;
      end
    end
    ci_auto = 0;
    wait_quiet();
    $display("registers: %0d profile register writes during discards", writes);
    for (int p = 0; p < PROFILES; p++)
      check_profile(p);

    // clear every other START_DISCARDS, then empty the queues
    for (int p = 0; p < PROFILES; p += 2)
      reg_write(REG_PROFILE_BASE + 32 * p + PROFILE_START, 0);
    foreach (circuits[i])
      run_command_now(OP_FLUSH, circuits[i]);
    for (int p = 0; p < PROFILES; p++)
      check_profile(p);
  endtask

  task automatic test_full_buffer();
    int circuits[3];
    int c;
    $display("registers: the whole buffer under one profile, scheduler stalled");
    set_profile(6, 1023, 1023, 1023);
    reg_write(REG_IRQ_ENABLE, 4'hF);
    circuits = '{20, 21, 22};
    foreach (circuits[i])
      assign_profile(circuits[i], 6);
    wait_quiet();
    expect_model(free_count == CELLS, "buffer empty before the fill");
    // 1023 + 1023 + 2 cells: the last two open a frame on the third circuit
    for (int i = 0; i < 1023; i++) begin
      put_frame(circuits[0], 1);
      put_frame(circuits[1], 1);
    end
    put_cell(circuits[2], 0);
    put_cell(circuits[2], 0);
    wait_quiet();
    expect_model(free_count == 0 && occupancy[6] == CELLS, "whole buffer queued under profile 6");
    check_register(REG_PROFILE_BASE + 32 * 6 + PROFILE_OCCUPANCY);
    check_free_cells();
    check_context(circuits[0]);
    check_context(circuits[2]);

    // no free cell: early discard, OAM discard, partial discard with purge
    c = 23;
    assign_profile(c, 6);
    put_frame(c, 2);
    put_cell(circuits[0], 5);
    wait_quiet();
    expect_model(start_discards[6] == 3, "cells without a free buffer cell discarded at frame start");
    // the purge frees two cells, and the cell after next must find one
    put_cell(circuits[2], 0);
    put_cell(circuits[2], 1);
    put_frame(circuits[2], 1);
    wait_quiet();
    expect_model(depth(circuits[2]) == 1 && purged[6] == 2, "frame purged for lack of buffer, next frame queued");
    check_free_cells();
    check_profile(6);
    check_status();

    // The last free cell goes to a cell whose last beat the hub holds on
    // bw_; the next cell finds none and completes on ci_ first, so it must
    // still be decided after the held one. A third cell in between moves the
    // pair to the other staging slot.
    for (int round = 0; round < 2; round++) begin
      $display("registers: a cell without a free buffer cell behind a cell held on bw_, round %0d", round);
      expect_model(free_count == 1, "one free buffer cell");
      hold_last_beat(circuits[0], 1);
      put_cell(circuits[2], 1);
      while (ci_active || ci_q.size() != 0)
        tick();
      tick(4);
      bw_release_edge = cycle + 2;
      tick(4);
      bw_hold_last = 0;
      wait_quiet();
      put_frame(circuits[0], 1);
      wait_quiet();
      check_status();
    end
    check_profile(6);
    repeat (60) deq(circuits[0]);
    repeat (60) deq(circuits[1]);
    wait_quiet();
    foreach (circuits[i])
      run_command_now(OP_FLUSH, circuits[i]);
    drain(circuits[2]);
    check_profile(6);
    check_free_cells();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic traffic_burst(input int circuits[$], input int cells, input int dequeues);
    random_cells(cells, circuits, 3, 10);
    random_dequeues(dequeues, circuits);
  endtask

  task automatic program_profiles();
    set_profile(0, 20, 15, 30);
    set_profile(1, 5, 3, 8);
    reg_write(REG_IRQ_ENABLE, 4'hF);
  endtask

  // Core reset a few edges after egress took the last beat of a cell, then
  // the whole buffer filled and one cell more, which must find no free cell.
  // In test mode rst_n acts directly, so a pulse between two clock edges
  // must reset the block as fully as a long one.
  task automatic reset_after_return(input int c, input int offset, input bit short_pulse);
    set_profile(1, 1023, 1023, 1023);
    assign_profile(c, 1);
    put_frame(c, 1);
    wait_quiet();
    last_read_done_edge = -1;
    deq(c);
    while (last_read_done_edge < 0)
      tick();
    while (cycle < last_read_done_edge + offset - 1)
      tick();
    if (short_pulse) begin
      int guard;
      $display("resets: core reset %0d edges after the last read beat of a dequeued cell, in test mode and shorter than a cycle",
               offset);
      test_mode = 1;
      @(posedge clk);
      #2;
      rst_n = 0;
      #(period_ns * 0.7);
      rst_n = 1;
      tick(3);
      test_mode = 0;
      guard = 0;
      while (core_state != CORE_READY && guard <= 3 * INIT_CYCLES) begin
        tick();
        guard++;
      end
      if (core_state != CORE_READY)
        fail("the core did not finish initialization after a short reset in test mode");
    end else begin
      $display("resets: core reset %0d edges after the last read beat of a dequeued cell", offset);
      core_reset(3);
    end

    set_profile(1, 1023, 1023, 1023);
    for (int i = 0; i < 3; i++)
      assign_profile(c + i, 1);
    for (int i = 0; i < 1023; i++) begin
      put_frame(c, 1);
      put_frame(c + 1, 1);
    end
    repeat (3) put_frame(c + 2, 1);
    wait_quiet();
    expect_model(free_count == 0 && depth(c + 2) == 2, "whole buffer queued, the next cell discarded");
    check_free_cells();
    check_profile(1);
    check_status();
    for (int i = 0; i < 3; i++)
      run_command_now(OP_FLUSH, c + i);
    check_free_cells();
  endtask

  task automatic test_resets();
    int circuits[$];
    bit [31:0] value;
    ahb_result_t r;
    realtime release_time;
    int normal_init;
    for (int i = 0; i < 10; i++)
      circuits.push_back(i * 101 % CIRCUITS);
    core_reset();
    normal_init = init_cycles_seen;

    // test mode takes rst_n without the release synchronizer
    $display("resets: core reset in test mode");
    test_mode = 1;
    core_reset();
    if (init_cycles_seen != normal_init - 2)
      fail($sformatf("initialization took %0d edges after rst_n rose in test mode and %0d outside it, 2 fewer expected",
                     init_cycles_seen, normal_init));
    tick(2);
    test_mode = 0;
    tick(2);
    full_rate();
    program_profiles();
    wait_quiet();

    // core reset alone in mid-traffic
    $display("resets: core reset in mid-traffic");
    traffic_burst(circuits, 200, 150);
    tick(700);
    reset_with_first_accesses(circuits[0], 8, 1);
    for (int a = 0; a < 12'h180; a += 4)
      check_register(a);
    // after a core reset the first cell and command were taken in the first cycle
    program_profiles();
    traffic_burst(circuits, 100, 80);
    wait_quiet();
    check_circuits(circuits);
    check_profile(0);
    check_status();

    // AHB reset alone in mid-traffic, and a transfer in the first hclk cycle after it
    $display("resets: AHB reset in mid-traffic");
    traffic_burst(circuits, 150, 120);
    tick(100);
    ahb_reset(4);
    release_time = $realtime;
    ahb_access(0, REG_INFO, 0, 2, 1, r);
    if (r.resp || r.rdata != INFO_WORD)
      fail($sformatf("first transfer after hresetn rose: response %0d data %h", r.resp, r.rdata));
    if (r.address_time > release_time + hclk_period_ns)
      fail($sformatf("first transfer after hresetn rose was taken %.1f ns after the release", r.address_time - release_time));
    wait_quiet();
    check_register(REG_PROFILE_BASE + PROFILE_LIMIT);
    check_circuits(circuits);
    check_profile(0);
    check_status();

    // hresetn at every phase of a crossing write
    $display("resets: AHB reset at every phase of a crossing access");
    reg_write(REG_PROFILE_BASE + 32 * 7 + PROFILE_LIMIT, 10'h155);
    for (int step = 0; step < 40; step++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [11:0] address;
      address = REG_PROFILE_BASE + 32 * 7 + PROFILE_LIMIT;
      old_value = (step % 2) ? 10'h2AA : 10'h155;
      new_value = (step % 2) ? 10'h155 : 10'h2AA;
      ahb_address_seen = 0;
      fork
        ahb_access(1, address, new_value, 2, 1, r);
        begin
          while (!ahb_address_seen)
            @(negedge hclk);
          #(step * 6.1);
          hresetn = 0;
          repeat (3) @(posedge hclk);
          #1;
          hresetn = 1;
        end
      join
      reg_read(address, value);
      if (value != old_value && value != new_value)
        fail($sformatf("LIMIT reads %h after an AHB reset during its write of %h over %h", value, new_value, old_value));
      if (r.done && !r.resp && value != new_value)
        fail("a write answered OKAY was not carried out");
      limit[7] = value;
      if (value != new_value)
        reg_write(address, new_value);
    end
    for (int step = 0; step < 12; step++) begin
      int c;
      bit [31:0] word;
      c = 900 + step;
      put_frame(c, 1);
      put_cell(c, 0);
      wait_quiet();
      word = 0;
      word[9:0] = c;
      word[25:24] = OP_FLUSH;
      ahb_address_seen = 0;
      fork
        ahb_access(1, REG_CMD, word, 2, 1, r);
        begin
          while (!ahb_address_seen)
            @(negedge hclk);
          #(step * 17.3);
          hresetn = 0;
          repeat (2) @(posedge hclk);
          #1;
          hresetn = 1;
        end
      join
      wait_quiet();
      reg_read(REG_CMD, value);
      if (value == word) begin
        register_write(REG_CMD, word);
        model_command(word);
      end
      check_context(c);
      check_free_cells();
      check_profile(0);
      drain(c);
    end

    case_old_acknowledge(0);
    case_old_acknowledge(1);

    // core reset at every phase of a crossing write
    $display("resets: core reset at every phase of a crossing access");
    for (int step = 0; step < 40; step++) begin
      bit [11:0] address;
      address = REG_PROFILE_BASE + 32 * 9 + PROFILE_EARLY;
      // traffic in flight, so that the reset also cuts cells, reads and frees
      if (step % 2)
        reg_write(REG_PROFILE_BASE + PROFILE_LIMIT, 20);
      traffic_burst(circuits, 12, 8);
      tick(30 + step * 3);
      ahb_address_seen = 0;
      fork
        ahb_access(1, address, 10'h3C5, 2, 1, r);
        begin
          while (!ahb_address_seen)
            @(negedge hclk);
          tick(step);
          reset_and_poll(4, step % 4 >= 2);
        end
      join
      if (!r.done)
        fail("AHB write cut by a core reset did not end");
      wait_quiet();
      reg_read(address, value);
      if (value != 0 && value != 10'h3C5)
        fail($sformatf("EARLY reads %h after a core reset during its write", value));
      early[9] = value;
      check_register(REG_FREE_CELLS);
    end

    // the first access after each reset
    $display("resets: accesses in the first cycle after each reset");
    program_profiles();
    traffic_burst(circuits, 60, 60);
    tick(200);
    reset_with_first_accesses(circuits[1], 3);
    check_profile(0);
    ahb_reset(2);
    reg_write(REG_PROFILE_BASE + PROFILE_LIMIT, 12);
    check_register(REG_PROFILE_BASE + PROFILE_LIMIT);
    program_profiles();
    traffic_burst(circuits, 60, 60);
    wait_quiet();
    check_circuits(circuits);
    check_status();
    $display("resets: %0d of %0d polls had their first OKAY access start before initialization ended", early_okay_count,
             poll_count);

    // a cell returned by egress just before a core reset
    for (int short_pulse = 0; short_pulse < 2; short_pulse++)
      for (int offset = 0; offset < 4; offset++)
        reset_after_return(300, offset, short_pulse);

    // a read half received when rst_n falls, finished by a hub that is not reset
    foreach (stale_delays[i])
      case_old_read_beats(stale_delays[i], 0, 0);
    case_old_read_beats(0, 1, 0);
    case_old_read_beats(-1, 0, 1);
    case_old_read_beats(300, 0, 1);
    case_old_read_beats(0, 1, 1);
  endtask

  // Edges after rst_n rises at which the hub offers the rest of an old read;
  // -1 offers it while rst_n is still low
  int stale_delays[] = '{-1, 0, 1, 2, 3, 150, 400, 507};

  // Core reset while the hub has taken a read request and sent three of its
  // seven beats. The hub is not reset: it keeps the rest of the read and
  // offers it at the given delay, or drops it. Traffic after initialization
  // must come out intact.
  task automatic case_old_read_beats(input int delay, input bit drop, input bit two_reads);
    int c;
    int owed;
    int guard;
    longint requested;
    string reads;
    c = 720;
    reads = two_reads ? "two reads" : "one read";
    if (drop)
      $display("resets: core reset with %s in flight, the hub drops the rest", reads);
    else if (delay < 0)
      $display("resets: core reset with %s in flight, the hub offers the rest while rst_n is low", reads);
    else
      $display("resets: core reset with %s in flight, the hub offers the rest %0d edges after rst_n rises", reads, delay);
    program_profiles();
    put_frame(c, 1);
    if (two_reads)
      put_frame(c, 1);
    wait_quiet();

    // hold the read at its fourth beat
    hub_pause_beat = 3;
    requested = requests_taken;
    deq(c);
    if (two_reads)
      deq(c);
    guard = 0;
    while (!(hub_paused && requests_taken == requested + (two_reads ? 2 : 1))) begin
      tick();
      guard++;
      if (guard > 200) begin
        fail("bench: the read did not reach its fourth beat");
        break;
      end
    end

    // reset the block alone
    hub_outlives_reset = 1;
    hub_drops_stale = drop;
    stale_start = delay < 0 ? 0 : -1;
    @(posedge clk);
    #2;
    rst_n = 0;
    tick(6);
    hub_pause_beat = -1;
    owed = stale_q.size();
    if (owed != (drop ? 0 : two_reads ? 11 : 4))
      fail($sformatf("bench: the hub owes %0d beats", owed));
    @(posedge clk);
    #2;
    rst_n = 1;
    if (delay >= 0)
      stale_start = cycle + 1 + delay;
    guard = 0;
    while (core_state != CORE_READY) begin
      tick();
      guard++;
      if (guard > 3 * INIT_CYCLES) begin
        fail("the core did not finish initialization (ci_ready stayed low)");
        finish_bench();
      end
    end
    hub_outlives_reset = 0;
    if (stale_q.size() != 0) begin
      fail($sformatf("%0d beats of a read requested before the reset were not taken before initialization ended",
                     stale_q.size()));
      stale_q.delete();
      br_rsp_valid_d = 0;
    end
    if (stale_taken != 0)
      $display("resets: %0d old beats taken from %0d to %0d edges after rst_n rose", stale_taken,
               stale_first_edge - release_edge, stale_last_edge - release_edge);

    // traffic after initialization, on the same buffer cells
    program_profiles();
    for (int i = 0; i < 4; i++)
      put_frame(c + i, 2);
    for (int i = 0; i < 4; i++)
      repeat (2) deq(c + i);
    wait_quiet();
    for (int i = 0; i < 6; i++)
      put_frame(c + i % 3, 1);
    for (int i = 0; i < 6; i++)
      deq(c + i % 3);
    wait_quiet();
    for (int i = 0; i < 3; i++)
      check_context(c + i);
    check_profile(0);
    check_status();
  endtask

  // AHB reset while a command reading circuit 5's context crosses, and a
  // command on circuit 9 in the first hclk cycle after it; CTX_QUEUE and
  // CTX_FRAME must then hold circuit 9's context
  task automatic case_old_acknowledge(input bit flush_second);
    ahb_result_t first;
    ahb_result_t second;
    int id;
    int cut_count;
    bit [31:0] read5;
    bit [31:0] word9;
    realtime release_time;
    string second_name;
    second_name = flush_second ? "flush" : "context read";
    $display("resets: AHB reset while a context command crosses, then a %s of circuit 9", second_name);
    read5 = command_word(OP_READ, 5, 0);
    word9 = command_word(flush_second ? OP_FLUSH : OP_READ, 9, 0);
    cut_count = 0;
    if (depth(5) == 0 && profile_of[5] != 1) begin
      assign_profile(5, 1);
      put_frame(5, 1);
    end
    for (int step = 0; step < 30; step++) begin
      if (depth(9) == 0) begin
        put_frame(9, 3);
        put_frame(9, 1);
      end
      wait_quiet();
      ahb_address_seen = 0;
      fork
        ahb_access(1, REG_CMD, read5, 2, 1, first);
        begin
          while (!ahb_address_seen)
            @(negedge hclk);
          #(step * 9.7);
          hresetn = 0;
          id = ahb_queue(1, REG_CMD, word9, 2, 1);
          repeat (2) @(posedge hclk);
          #1;
          hresetn = 1;
          release_time = $realtime;
        end
      join
      ahb_wait(id, second);
      if (first.cut)
        cut_count++;
      if (!second.done)
        fail("command write after the AHB reset did not end");
      else if (second.address_time > release_time + hclk_period_ns)
        fail($sformatf("command write after the AHB reset was taken %.1f ns after the release",
                       second.address_time - release_time));
      if (second.resp)
        fail($sformatf("command write in the first hclk cycle after the AHB reset (step %0d) answered ERROR", step));
      wait_quiet();
      if (second.done && !second.resp) begin
        register_write(REG_CMD, word9);
        model_command(word9);
      end
      check_register(REG_CMD);
      check_register(REG_CTX_QUEUE);
      check_register(REG_CTX_FRAME);
      if (flush_second) begin
        check_free_cells();
        check_profile(0);
      end
      check_context(step % 2 ? 9 : 5);
    end
    $display("resets: the AHB reset cut the first command in %0d of 30 steps", cut_count);
    if (cut_count == 0 || cut_count == 30)
      fail("the AHB reset sweep did not cross the end of the first command");
  endtask

  // ---------------------------------------------------------------------
  // Bring-up thresholds and revision

  // Read INFO and every profile's thresholds against their reset values
  task automatic check_reset_thresholds();
    bit [31:0] value;
    int unsigned expected[3];
    reg_read(REG_INFO, value);
    if (value[31:20] != REVISION || value[19:8] != CELLS || value[7:0] != PROFILES)
      fail($sformatf("INFO reads %h, expected revision %0d, %0d buffer cells and %0d profiles", value, REVISION, CELLS,
                     PROFILES));
    for (int p = 0; p < PROFILES; p++) begin
      if (p == 0)
        expected = '{RESET_EARLY, RESET_EARLY_CLP1, RESET_LIMIT};
      else
        expected = '{0, 0, 0};
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_PROFILE_BASE + 32 * p + 4 * i, value);
        if (value != expected[i])
          fail($sformatf("profile %0d threshold at 0x%03h reads %0d after a core reset, expected %0d", p,
                         REG_PROFILE_BASE + 32 * p + 4 * i, value, expected[i]));
      end
    end
  endtask

  // Core reset with one cell waiting on ci_ for a circuit that no register
  // write has touched. The cell must be taken in the first cycle after
  // initialization, queued under profile 0's reset thresholds, and sent.
  task automatic first_cell_after_reset(input int c, input int cycles);
    longint enq_before;
    longint sent_before;
    bit taken;
    int guard;

    // Hold new cells back until the reset has started, so that this cell is
    // neither taken before it nor queued behind another one
    ci_q.delete();
    ci_enable = 0;
    guard = 0;
    while (ci_active) begin
      tick();
      guard++;
      if (guard > 1000) begin
        fail("bench: the cell on ci_ did not finish before the core reset");
        break;
      end
    end
    while (sched_q.size() > (sch_deq_valid_d ? 1 : 0))
      void'(sched_q.pop_back());
    put_frame(c, 1);
    fork
      core_reset(cycles);
      begin
        while (core_state != CORE_RESET)
          tick();
        ci_enable = 1;
      end
    join

    // first beat taken at the first edge after initialization
    taken = 0;
    foreach (ing[i])
      if (ing[i].circuit == c && ing[i].ci_first_edge == init_end_edge)
        taken = 1;
    if (!taken)
      fail($sformatf("the cell for circuit %0d was not taken in the first cycle after initialization (edge %0d)", c,
                     init_end_edge));

    // queued, then sent on a dequeue
    enq_before = enq_pulses;
    wait_quiet();
    expect_model(profile_of[c] == 0 && depth(c) == 1, "first cell after initialization queued under profile 0");
    if (enq_pulses != enq_before + 1)
      fail($sformatf("%0d sch_enq pulses for the first cell after initialization, 1 expected", enq_pulses - enq_before));
    sent_before = sent_results;
    deq(c);
    wait_quiet();
    if (sent_results != sent_before + 1)
      fail($sformatf("the first cell after initialization on circuit %0d was not sent when dequeued", c));
    expect_model(depth(c) == 0, "first cell after initialization sent");
  endtask

  // Early discard, the CLP=1 threshold and the limit at profile 0's reset
  // thresholds, which no register write has changed
  task automatic reset_threshold_cases(input int c);
    int unsigned start_before;
    int unsigned mid_before;
    int unsigned purged_before;
    start_before = start_discards[0];
    mid_before = mid_discards[0];
    purged_before = purged[0];

    // frame starts around EARLY
    $display("bringup: frame starts at depth %0d and %0d, CLP=0 and CLP=1", RESET_EARLY - 1, RESET_EARLY);
    repeat (RESET_EARLY - 1) put_frame(c, 1);
    put_frame(c, 1, 1);
    put_frame(c, 1);
    put_frame(c, 3);
    put_cell(c, 4);
    wait_quiet();
    expect_model(depth(c) == RESET_EARLY + 1 && start_discards[0] == start_before + 4,
                 "CLP=0 frame queued below EARLY, discarded at it, CLP=1 frame discarded, OAM cell queued");
    check_context(c);
    check_profile(0);

    // frame starts around EARLY_CLP1
    $display("bringup: frame starts at depth %0d and %0d, CLP=1 and CLP=0", RESET_EARLY_CLP1 - 1, RESET_EARLY_CLP1);
    repeat (RESET_EARLY + 2 - RESET_EARLY_CLP1) deq(c);
    wait_quiet();
    expect_model(depth(c) == RESET_EARLY_CLP1 - 1, "queue dequeued to one below EARLY_CLP1");
    put_frame(c, 1, 1);
    put_frame(c, 2, 1);
    put_frame(c, 1);
    wait_quiet();
    expect_model(depth(c) == RESET_EARLY_CLP1 + 1 && start_discards[0] == start_before + 6,
                 "CLP=1 frame queued below EARLY_CLP1, discarded at it, CLP=0 frame queued");
    check_context(c);
    check_profile(0);

    // purgeable frame up to LIMIT
    $display("bringup: a frame from depth %0d through the limit of %0d, purged", RESET_EARLY_CLP1 + 1, RESET_LIMIT);
    put_cell(c, 0);
    for (int i = 0; i < RESET_LIMIT - RESET_EARLY_CLP1 - 2; i++)
      put_cell(c, 0, i % 2);
    wait_quiet();
    expect_model(depth(c) == RESET_LIMIT && in_frame[c] && mode_of[c] == MODE_ACCEPT,
                 "frame cells queued up to the limit, CLP=1 ones too");
    check_context(c);
    put_cell(c, 0, 1);
    put_cell(c, 1);
    wait_quiet();
    expect_model(depth(c) == RESET_EARLY_CLP1 + 1 && !in_frame[c] && mid_discards[0] == mid_before + 2
                 && purged[0] == purged_before + RESET_LIMIT - RESET_EARLY_CLP1 - 1,
                 "frame purged at the limit, its end discarded");
    check_context(c);
    check_profile(0);
    check_free_cells();

    // OAM cell at LIMIT - 1, then fall-back
    $display("bringup: an OAM cell at depth %0d and a frame in fall-back at the limit", RESET_LIMIT - 1);
    put_cell(c, 0);
    for (int i = 0; i < RESET_LIMIT - RESET_EARLY_CLP1 - 3; i++)
      put_cell(c, 2 * (i % 2));
    put_cell(c, 4);
    put_cell(c, 0);
    put_cell(c, 5);
    put_cell(c, 2);
    wait_quiet();
    expect_model(depth(c) == RESET_LIMIT && in_frame[c] && mode_of[c] == MODE_FALL_BACK,
                 "OAM cell queued below the limit, frame in fall-back at it");
    check_context(c);
    put_cell(c, 3);
    put_frame(c, 1);
    wait_quiet();
    expect_model(depth(c) == RESET_LIMIT + 1 && !in_frame[c] && start_discards[0] == start_before + 8
                 && mid_discards[0] == mid_before + 4, "end-of-frame cell kept above the limit, next frame discarded");
    check_context(c);
    check_profile(0);
    drain(c);

    // thresholds still at their reset values
    for (int i = 0; i < 3; i++)
      check_register(REG_PROFILE_BASE + 4 * i);
  endtask

  // Thresholds that software wrote, read back after an AHB reset alone
  task automatic written_thresholds_after_ahb_reset(input int circuits[$]);
    int unsigned written[PROFILES][3];
    bit [31:0] value;
    $display("bringup: AHB reset in mid-traffic after every threshold was written");
    for (int p = 0; p < PROFILES; p++) begin
      written[p][0] = 10'h155 ^ p;
      written[p][1] = 10'h0AA ^ p;
      written[p][2] = 10'h3C3 ^ (p << 2);
      set_profile(p, written[p][0], written[p][1], written[p][2]);
    end
    foreach (circuits[i])
      assign_profile(circuits[i], i % 4);
    traffic_burst(circuits, 150, 120);
    tick(100);
    ahb_reset(4);
    for (int p = 0; p < PROFILES; p++) begin
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_PROFILE_BASE + 32 * p + 4 * i, value);
        if (value != written[p][i])
          fail($sformatf("profile %0d threshold at 0x%03h reads %0d after an AHB reset, %0d was written", p,
                         REG_PROFILE_BASE + 32 * p + 4 * i, value, written[p][i]));
      end
    end
    wait_quiet();
    for (int i = 0; i < 3; i++)
      check_register(REG_PROFILE_BASE + 4 * i);
    check_circuits(circuits);
    check_profile(0);
    check_status();
  endtask

  // Core reset alone in mid-traffic, with thresholds written before it
  task automatic reset_values_after_core_reset(input int circuits[$]);
    $display("bringup: core reset in mid-traffic, then the reset values");
    reg_write(REG_IRQ_ENABLE, 4'hF);
    traffic_burst(circuits, 200, 150);
    tick(700);
    first_cell_after_reset(1001, 8);
    check_reset_thresholds();
    for (int a = 0; a < REG_PROFILE_BASE + 32 * PROFILES; a += 4)
      check_register(a);
    check_context(1001);

    // traffic under the reset thresholds
    traffic_burst(circuits, 100, 80);
    wait_quiet();
    check_circuits(circuits);
    check_profile(0);
    check_status();
  endtask

  task automatic test_bringup();
    int circuits[$];
    for (int i = 0; i < 10; i++)
      circuits.push_back(i * 97 % CIRCUITS + 2);

    $display("bringup: a cell in the first cycle after the first core reset");
    first_cell_after_reset(1000, 6);
    check_reset_thresholds();
    reset_threshold_cases(500);
    written_thresholds_after_ahb_reset(circuits);
    reset_values_after_core_reset(circuits);
  endtask

  // ---------------------------------------------------------------------
  // Random traffic

  task automatic test_random();
    int circuits[$];
    int limits[9] = '{0, 1, 2, 3, 5, 8, 20, 60, 1023};
    for (int i = 0; i < 24; i++) begin
      int c;
      bit seen;
      do begin
        c = $urandom_range(CIRCUITS - 1, 0);
        seen = 0;
        foreach (circuits[j])
          if (circuits[j] == c)
            seen = 1;
      end while (seen);
      circuits.push_back(c);
    end
    core_reset();
    full_rate();
    for (int p = 0; p < PROFILES; p++) begin
      int l;
      l = limits[$urandom_range(8, 0)];
      set_profile(p, $urandom_range(l + 2, 0), $urandom_range(l + 2, 0), l);
    end
    reg_write(REG_IRQ_ENABLE, $urandom_range(15, 0));
    foreach (circuits[i])
      assign_profile(circuits[i], $urandom_range(PROFILES - 1, 0));
    for (int phase = 0; phase < 16; phase++) begin
      int cells;
      cells = $urandom_range(250, 120);
      $display("random: phase %0d, %0d cells", phase, cells);
      bw_ready_percent = cells::chance(50) ? 100 : $urandom_range(100, 20);
      br_req_ready_percent = cells::chance(50) ? 100 : $urandom_range(100, 20);
      br_rsp_percent = cells::chance(50) ? 100 : $urandom_range(100, 30);
      co_ready_percent = cells::chance(50) ? 100 : $urandom_range(100, 20);
      rsp_latency_max = $urandom_range(6, 1);
      ci_beat_gap_percent = cells::chance(50) ? 0 : $urandom_range(30, 0);
      sched_gap_max = $urandom_range(12, 0);
      br_flip_percent = cells::chance(20) ? 2 : 0;
      cqm_macro_faults::flip_bit7 = phase % 5 == 3;
      random_cells(cells, circuits, cells::chance(50) ? 4 : 0, 12);
      random_dequeues(cells * $urandom_range(120, 60) / 100, circuits);
      wait_quiet();
      if (phase % 5 == 3)
        note_irq(IRQ_LINK);
      cqm_macro_faults::flip_bit7 = 0;
      full_rate();
      for (int i = 0; i < 4; i++)
        check_context(circuits[$urandom_range(circuits.size() - 1, 0)]);
      for (int p = 0; p < PROFILES; p++)
        if (occupancy[p] != 0 || start_discards[p] != 0)
          check_profile(p);
      check_status();
      // reconfigure between phases
      for (int i = 0; i < 3; i++) begin
        int c;
        c = circuits[$urandom_range(circuits.size() - 1, 0)];
        case ($urandom_range(3, 0))
          0: run_command_now(OP_FLUSH, c);
          1: assign_profile(c, $urandom_range(PROFILES, 0));
          2: begin
            int p;
            int l;
            p = $urandom_range(PROFILES - 1, 0);
            l = limits[$urandom_range(8, 0)];
            set_profile(p, $urandom_range(l + 2, 0), $urandom_range(l + 2, 0), l);
          end
          default: reg_write(REG_IRQ_STATUS, $urandom_range(15, 0));
        endcase
        check_context(c);
      end
      wait_quiet();
    end
    foreach (circuits[i])
      drain(circuits[i]);
    for (int p = 0; p < PROFILES; p++)
      check_profile(p);
    check_status();
  endtask

  // ---------------------------------------------------------------------
  // Model counterexamples, as tests/cases/model_counterexamples.rst gives them

  localparam int MC_CIRCUIT = 5;
  localparam int MC_PROFILE = 8;

  task automatic mc_setup_after_reset();
    set_profile(MC_PROFILE, 2, 1, 2);
    assign_profile(MC_CIRCUIT, MC_PROFILE);
  endtask

  // MC5: purge of a queue that holds only its open frame
  task automatic mc_purge_open_frame(input bit review_form);
    int c;
    int purged_before;
    int mid_before;
    c = MC_CIRCUIT;
    if (review_form)
      $display("cases: MC5, purge of a queue holding only its open frame, review form");
    else
      $display("cases: MC5, purge of a queue holding only its open frame");
    if (review_form) begin
      put_frame(c, 1);
      wait_quiet();
      drain(c);
    end
    purged_before = purged[MC_PROFILE];
    mid_before = mid_discards[MC_PROFILE];
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(purged[MC_PROFILE] == purged_before + 2 && mid_discards[MC_PROFILE] == mid_before + 1 &&
                 depth(c) == 0 && mode_of[c] == MODE_PURGED, "MC5 purge of B1 and B2");
    check_context(c);
    check_profile(MC_PROFILE);
    put_cell(c, 1);
    wait_quiet();
    expect_model(mid_discards[MC_PROFILE] == mid_before + 2 && !in_frame[c] && free_count == CELLS, "MC5 end discarded");
    check_free_cells();
    put_frame(c, 1);
    wait_quiet();
    drain(c);
    check_free_cells();
  endtask

  // MC7: purge after reset when a cell is short of buffer
  task automatic mc_purge_short_cell();
    int c;
    int purged_before;
    int mid_before;
    c = MC_CIRCUIT;
    $display("cases: MC7, purge after reset for a cell short of buffer");
    purged_before = purged[MC_PROFILE];
    mid_before = mid_discards[MC_PROFILE];
    put_cell(c, 0);
    put_cell(c, 0, 0, ERR_PAYLOAD_PARITY, 3);
    wait_quiet();
    expect_model(purged[MC_PROFILE] == purged_before + 1 && mid_discards[MC_PROFILE] == mid_before + 1 &&
                 depth(c) == 0 && mode_of[c] == MODE_PURGED && irq_status[IRQ_CELL_IN], "MC7 purge of B1");
    check_context(c);
    put_cell(c, 1);
    wait_quiet();
    expect_model(mid_discards[MC_PROFILE] == mid_before + 2 && free_count == CELLS, "MC7 end discarded");
    check_profile(MC_PROFILE);
    check_status();
  endtask

  // MC10: a cell freed only after its last read beat, with the buffer full
  task automatic mc_freed_cell_reused();
    int profile;
    longint requested;
    profile = MC_PROFILE + 3;
    $display("cases: MC10, a freed cell reused only after it is read");
    set_profile(profile, 1023, 1023, 1023);
    for (int c = 1; c <= 6; c++)
      if (c <= 3 || c == 6)
        assign_profile(c, profile);
    expect_model(free_count == CELLS, "MC10 buffer empty before the fill");
    for (int i = 0; i < 1023; i++) begin
      put_frame(1, 1);
      put_frame(2, 1);
    end
    put_frame(3, 1);
    wait_quiet();
    expect_model(free_count == 1, "MC10 one free cell left");
    br_rsp_percent = 0;
    requested = requests_taken;
    deq(1);
    while (requests_taken == requested)
      tick();
    requested = cycle;
    repeat (5) put_frame(6, 1);
    while (cycle < requested + 50)
      tick();
    br_rsp_percent = 100;
    wait_quiet();
    check_free_cells();
    check_status();
    put_frame(6, 1);
    wait_quiet();
    check_free_cells();
    run_command_now(OP_FLUSH, 1);
    run_command_now(OP_FLUSH, 2);
    run_command_now(OP_FLUSH, 3);
    run_command_now(OP_FLUSH, 6);
    check_profile(profile);
    check_free_cells();
  endtask

  task automatic model_counterexamples();
    int c;
    c = MC_CIRCUIT;

    // MC5 and MC7 right after initialization
    mc_setup_after_reset();
    mc_purge_open_frame(0);
    mc_purge_open_frame(1);
    core_reset();
    full_rate();
    mc_setup_after_reset();
    mc_purge_short_cell();

    // MC1: an enqueue and a dequeue of an empty circuit, 1 to 4 cycles apart
    for (int k = 1; k <= 4; k++) begin
      $display("cases: MC1, enqueue and dequeue at offset %0d, both orders", k);
      clean_circuit(c);
      hold_last_beat(c, 1);
      race(c, k, 0);
      expect_model(depth(c) == 0, "MC1 cell sent by the later dequeue");
      check_context(c);
      hold_last_beat(c, 1);
      race(c, 0, k);
      expect_model(depth(c) == 1, "MC1 cell queued after the dequeue found the queue empty");
      check_context(c);
      drain(c);
    end

    // MC2 and MC3: flush of an open frame 1 to 4 cycles after a dequeue
    $display("cases: MC2 and MC3, flush swept across a dequeue of an open frame");
    race_commands(OP_FLUSH, 1, c);
    check_profile(MC_PROFILE);
    clean_circuit(c);

    // MC2, review form: A (0), B (0), C (1), then D or a context read
    set_profile(MC_PROFILE + 1, 4, 4, 4);
    assign_profile(c, MC_PROFILE + 1);
    for (int k = 1; k <= 4; k++) begin
      $display("cases: MC2 review form, enqueue at offset %0d after the dequeue", k);
      clean_circuit(c);
      put_frame(c, 3);
      wait_quiet();
      hold_last_beat(c, 0);
      race(c, 0, k);
      expect_model(depth(c) == 3 && queue_of[c][2].eof == 0, "MC2 queue B, C, D");
      check_context(c);
      drain(c);
    end
    $display("cases: MC2 review form, context read swept across the dequeue");
    race_commands(OP_READ, 2, c);
    clean_circuit(c);
    assign_profile(c, MC_PROFILE);

    // MC4: dequeue 1 to 4 cycles after the enqueue that links its second cell
    for (int k = 1; k <= 4; k++) begin
      $display("cases: MC4, dequeue at offset %0d after the second cell's enqueue", k);
      clean_circuit(c);
      put_cell(c, 0);
      wait_quiet();
      hold_last_beat(c, 0);
      race(c, k, 0);
      expect_model(depth(c) == 1, "MC4 B left queued");
      check_context(c);
      drain(c);
    end

    // MC6: head end-of-frame bit across a frame boundary
    for (int k = 1; k <= 4; k++) begin
      for (int form = 0; form < 2; form++) begin
        $display("cases: MC6 form %0d, enqueue at offset %0d after a dequeue across a frame boundary", form, k);
        clean_circuit(c);
        put_cell(c, form ? 1 : 0);
        put_cell(c, form ? 0 : 1);
        wait_quiet();
        hold_last_beat(c, 0);
        race(c, 0, k);
        expect_model(depth(c) == 2 && queue_of[c][0].eof == !form, "MC6 head end-of-frame bit");
        check_context(c);
        drain(c);
      end
    end

    // MC8: OAM cell inside an open frame
    $display("cases: MC8, OAM cell inside an open frame");
    clean_circuit(c);
    begin
      int purged_before;
      purged_before = purged[MC_PROFILE];
      put_cell(c, 0);
      put_cell(c, 4);
      put_cell(c, 0);
      put_cell(c, 1);
      wait_quiet();
      expect_model(purged[MC_PROFILE] == purged_before && depth(c) == 3 && !in_frame[c], "MC8 fall-back keeps B3");
      check_context(c);
      check_profile(MC_PROFILE);
      drain(c);
    end

    // MC9: OAM cell between frames
    $display("cases: MC9, OAM cell between frames");
    clean_circuit(c);
    set_profile(MC_PROFILE + 2, 3, 3, 3);
    assign_profile(c, MC_PROFILE + 2);
    begin
      int purged_before;
      purged_before = purged[MC_PROFILE + 2];
      put_cell(c, 1);
      put_cell(c, 4);
      put_cell(c, 0);
      put_cell(c, 0);
      wait_quiet();
      expect_model(purged[MC_PROFILE + 2] == purged_before + 1 && depth(c) == 2 && queue_of[c][1].oam,
                   "MC9 purge of B1 only");
      check_context(c);
      put_cell(c, 1);
      wait_quiet();
      check_profile(MC_PROFILE + 2);
      drain(c);
    end
    clean_circuit(c);
    mc_freed_cell_reused();
  endtask

  // ---------------------------------------------------------------------
  // Further cases on frame rules that the interface leaves to the last-frame tail

  task automatic test_counterexamples();
    int c;
    core_reset();
    full_rate();
    model_counterexamples();
    set_profile(1, 2, 2, 3);
    set_profile(2, 20, 20, 3);

    // OAM cell queued while the circuit discards a frame early, then a purge
    c = 600;
    assign_profile(c, 1);
    $display("cases: OAM cell in early-discard mode, then a purged frame");
    put_frame(c, 1);
    put_frame(c, 1);
    put_cell(c, 0);
    wait_quiet();
    expect_model(mode_of[c] == MODE_EARLY, "early discard");
    deq(c);
    deq(c);
    wait_quiet();
    put_cell(c, 4);
    put_cell(c, 1);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 1 && mode_of[c] == MODE_PURGED, "OAM cell kept by the purge");
    check_context(c);
    check_profile(1);
    drain(c);

    // flush inside a frame, an OAM cell, then a purge of the next frame
    c = 601;
    assign_profile(c, 2);
    $display("cases: flush inside a frame, OAM cell, then a purged frame");
    put_frame(c, 1);
    put_cell(c, 0);
    wait_quiet();
    run_command_now(OP_FLUSH, c);
    put_cell(c, 5);
    put_cell(c, 0);
    put_cell(c, 1);
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 1 && purged[2] == 2, "OAM cell after a flush kept by the purge");
    check_context(c);
    check_profile(2);
    drain(c);

    // fall-back frame whose end-of-frame cell is short of buffer, then a purge
    c = 602;
    assign_profile(c, 2);
    $display("cases: fall-back frame closed by a discarded end, then a purged frame");
    put_cell(c, 0);
    put_cell(c, 4);
    put_cell(c, 0);
    wait_quiet();
    put_cell(c, 0);
    put_cell(c, 1, 0, ERR_PAYLOAD_PARITY, 2);
    wait_quiet();
    expect_model(depth(c) == 3 && !in_frame[c], "fall-back frame closed");
    deq(c);
    deq(c);
    wait_quiet();
    put_cell(c, 0);
    put_cell(c, 0);
    put_cell(c, 0);
    wait_quiet();
    expect_model(depth(c) == 1 && purged[2] == 4, "fall-back remainder kept by the purge");
    check_context(c);
    check_profile(2);
    drain(c);

    // flush of a circuit in early-discard mode, which keeps that mode
    c = 603;
    assign_profile(c, 1);
    $display("cases: flush during early discard");
    put_frame(c, 2);
    put_cell(c, 0);
    wait_quiet();
    run_command_now(OP_FLUSH, c);
    put_cell(c, 0);
    put_cell(c, 1);
    put_frame(c, 1);
    wait_quiet();
    expect_model(depth(c) == 1, "frame after the flush queued");
    check_context(c);
    check_profile(1);
    drain(c);
    check_status();
  endtask

  // ---------------------------------------------------------------------
  // Clock gates

  // Hold two cells in each staging buffer with both hub ports stalled, put
  // beats of bad parity on ci_data and br_rsp_data, and pulse test_mode
  // across falling edges of clk only. A gate that opened on such a pulse
  // would load one of those beats into a staged cell, which then leaves
  // changed on bw_ or co_.
  task automatic clock_gate_round(input int c, input int d);
    longint reads_before;
    int guard;

    // queue two cells to read back
    put_frame(c, 1);
    put_frame(c, 1);
    wait_quiet();

    // fill both staging buffers
    bw_ready_percent = 0;
    co_ready_percent = 0;
    reads_before = requests_taken;
    deq(c);
    deq(c);
    put_frame(d, 1);
    put_frame(d, 1);
    guard = 0;
    while (ci_q.size() != 0 || ci_active || sched_q.size() != 0 || sch_deq_valid_d || requests_taken != reads_before + 2 ||
           hub_reads.size() != 0) begin
      tick();
      guard++;
      if (guard > 300) begin
        fail("clock_gates: the staging buffers did not fill with the hub ports stalled");
        break;
      end
    end
    tick(2);
    if (bw_valid !== 1'b1 || co_valid !== 1'b1 || ci_ready !== 1'b0)
      fail($sformatf("clock_gates: staging buffers not full: bw_valid %b co_valid %b ci_ready %b", bw_valid, co_valid, ci_ready));

    // pulse test_mode while beats that no cell carries wait at the pins
    ci_data_d = {8'h00, {8{8'h5A}}};
    br_rsp_data_d = {8'h00, {8{8'hA5}}};
    tick(2);
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      test_mode = 1;
      @(negedge clk);
      #(period_ns / 4.0);
      test_mode = 0;
    end
    tick(2);

    // release both ports; the bench compares every beat
    full_rate();
    wait_quiet();
    drain(d);
  endtask

  task automatic test_clock_gates();
    int c;
    int d;
    core_reset();
    full_rate();
    c = 77;
    d = 78;
    set_profile(3, 1023, 1023, 1023);
    assign_profile(c, 3);
    assign_profile(d, 3);
    wait_quiet();

    $display("clock_gates: test_mode pulses across falling edges of clk, cells staged from slot 0");
    clock_gate_round(c, d);

    // one cell more each way, so that the staged cells start in slot 1
    put_frame(c, 1);
    deq(c);
    wait_quiet();
    $display("clock_gates: test_mode pulses across falling edges of clk, cells staged from slot 1");
    clock_gate_round(c, d);

    check_context(c);
    check_context(d);
    check_profile(3);
    check_status();
  endtask

  // ---------------------------------------------------------------------
  // Start-up and test selection

  initial begin
    real watchdog_ns;
    period_ns = 12.195;
    hclk_period_ns = 20.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    clk = 0;
    hclk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycle = 0;
    edge_next = 1;
    bench_live = 0;
    error_count = 0;
    first_error = "";
    next_serial = 1 + seed * 4099 % 100000;
    core_state = CORE_RESET;
    core_ready_time = 1.0e18;
    reset_fall_time = 0;
    poll_count = 0;
    early_okay_count = 0;
    release_edge = 0;
    init_end_edge = 0;
    processed_to = 0;
    last_ingress_entry = 0;
    ci_valid_d = 0;
    ci_first_d = 0;
    ci_data_d = 0;
    ci_active = 0;
    ci_beat = 0;
    ci_wait = 0;
    ci_took_last = 0;
    ci_enable = 1;
    ci_auto = 0;
    ci_dropping = 0;
    ci_beats_taken = 0;
    auto_next = 0;
    bw_ready_d = 0;
    bw_hold_last = 0;
    bw_release_edge = -1;
    bw_expect_beat = 0;
    bw_cell_end = 0;
    bw_was_waiting = 0;
    bw_holding_last = 0;
    br_req_ready_d = 0;
    br_rsp_valid_d = 0;
    br_rsp_data_d = 0;
    rsp_took_last = 0;
    req_pending = 0;
    req_waiting = 0;
    requests_raised = 0;
    requests_taken = 0;
    last_read_done_edge = -1;
    co_ready_d = 0;
    co_beat = 0;
    co_was_waiting = 0;
    sch_deq_valid_d = 0;
    sch_deq_circuit_d = 0;
    sched_enable = 1;
    sched_auto = 0;
    sched_auto_next = 0;
    sched_gap = 0;
    sch_took_last = 0;
    sch_exact = 0;
    take_serial = 0;
    last_take_edge = -100;
    enq_last = 0;
    res_last = 0;
    flush_race_circuit = -1;
    flush_race_applied = 0;
    worst_read_delay = 0;
    read_delay_pairs = 0;
    enq_pulses = 0;
    sent_results = 0;
    port_seq = 1;
    model_seq = 0;
    worst_enq_latency = 0;
    init_test_mode = 0;
    hub_outlives_reset = 0;
    hub_drops_stale = 0;
    hub_pause_beat = -1;
    hub_paused = 0;
    stale_start = 0;
    stale_took_last = 0;
    stale_taken = 0;
    stale_first_edge = -1;
    stale_last_edge = -1;
    hsel_d = 0;
    haddr_d = 0;
    htrans_d = 0;
    hwrite_d = 0;
    hsize_d = 2;
    hwdata_d = 0;
    ahb_a_valid = 0;
    ahb_d_valid = 0;
    ahb_last_ready = 1;
    ahb_last_resp = 0;
    ahb_age = 0;
    ahb_next_id = 0;
    ahb_address_seen = 0;
    ahb_address_cycle = 0;
    cqm_macro_faults::flip_bit7 = 1'b0;
    full_rate();
    reset_model();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.0 + (seed % 7) * 1.3);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 200_000;
      "discard": watchdog_ns = 1_000_000;
      "random": watchdog_ns = 3_000_000;
      "resets": watchdog_ns = 4_000_000;
      default: watchdog_ns = 2_000_000;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // Release rst_n for a few cycles before the tests' core resets. The
    // simulator may start the reset synchronizer at 0, and a core reset held
    // from time 0 then never falls inside the block, so flops on gated clocks
    // would keep their start values.
    repeat (2) @(posedge clk);
    #2;
    rst_n = 1;
    repeat (4) @(posedge clk);

    // AHB reset released early, core reset applied by each test
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1;
    case (test_name)
      "workload": test_workload();
      "discard": test_discard();
      "races": test_races();
      "counterexamples": test_counterexamples();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      "random": test_random();
      "clock_gates": test_clock_gates();
      "bringup": test_bringup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (test_name != "workload" && core_state == CORE_READY)
      for (int p = 0; p < PROFILES; p++)
        check_profile(p);
    $display("test %s done at %.0f ns, %0d edges", test_name, $realtime, cycle);
    finish_bench();
  end

endmodule
