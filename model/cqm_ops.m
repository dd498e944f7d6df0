-- Queues, free list and egress of the cell queue manager

const
  CELLS: 4;
  STAGING_CELLS: 1;
  EGRESS_CELLS: 2;

  -- one threshold profile
  LIMIT: 2;
  EARLY: 2;
  EARLY_CLP1: 1;

  -- rules of the architecture, each of which a variant takes out
  PURGE_FIRST_FROM_HEAD: true;
  OAM_BLOCKS_PURGE: true;
  OAM_MOVES_LAST_FRAME_TAIL: true;
  RETURN_AFTER_READ: true;
  FLUSH_KEEPS_FRAME_END: true;

  -- The output check waives a flush that frees the queued end-of-frame cell of
  -- a frame already partly sent, because the interface frees every queued cell.
  WAIVE_FLUSHED_QUEUED_END: true;

type
  Circuit: scalarset(2);
  Cell: scalarset(CELLS);
  Count: 0..CELLS;
  Position: 0..CELLS-1;

  Mode: enum { ACCEPTING, EARLY_DISCARD, PURGED, FALL_BACK };
  Arrival: enum { DATA, DATA_CLP1, LAST, OAM, DATA_ERROR };
  Owner: enum { NEVER_USED, FREE_LISTED, OFFERED, INGRESS, QUEUED, EGRESS, RETURNING };

  FrameState: record
    in_frame: boolean;
    mode: Mode;
    not_purgeable: boolean;
  end;

  -- queue-table and frame-table words of one circuit
  Context: record
    head: Cell;
    head_eof: boolean;
    tail: Cell;
    last_frame_tail: Cell;
    depth: Count;
    open_count: Count;
    frame: FrameState;
  end;

  LinkWord: record
    next: Cell;
    eof: boolean;
  end;

  -- enqueue operation from ingress
  Enqueue: record
    circuit: Circuit;
    cell: Cell;
    has_cell: boolean;
    short: boolean;
    eof: boolean;
    oam: boolean;
    clp: boolean;
  end;

  Action: record
    queue: boolean;
    purge: boolean;
    opens: boolean;
    short_end: boolean;
    frame: FrameState;
  end;

  CellInfo: record
    eof: boolean;
    oam: boolean;
    first: boolean;
    gap: boolean;
    lone_ok: boolean;
    end_ok: boolean;
  end;

  FrameWatch: record
    output_open: boolean;
    output_cut_ok: boolean;
    input_flushed: boolean;
  end;

  Expected: record
    cells: array[Position] of Cell;
    depth: Count;
  end;

var
  -- context tables and link memory
  context_table: array[Circuit] of Context;
  link_memory: array[Cell] of LinkWord;

  -- free-list unit, with the never-used counter held as the set of cells it has not reached
  never_used: array[Cell] of boolean;
  free_head: Cell;
  free_tail: Cell;
  free_length: Count;
  popping: boolean;
  pop_cell: Cell;
  pop_word: LinkWord;
  pop_rest: Count;
  offered: boolean;
  offer_cell: Cell;
  push_fifo: array[Position] of Cell;
  push_count: Count;
  return_fifo: array[Position] of Cell;
  return_count: Count;

  -- ingress staging and its enqueue requests
  enqueue_fifo: array[0..STAGING_CELLS-1] of Enqueue;
  enqueue_count: 0..STAGING_CELLS;

  -- dequeue engine and egress
  command_pending: boolean;
  command_circuit: Circuit;
  result_valid: boolean;
  result_sent: boolean;
  result_cell: Cell;
  read_fifo: array[0..EGRESS_CELLS-1] of Cell;
  read_count: 0..EGRESS_CELLS;

  -- what the queues must hold, and what frames must look like
  owner: array[Cell] of Owner;
  cell_info: array[Cell] of CellInfo;
  expected: array[Circuit] of Expected;
  watch: array[Circuit] of FrameWatch;
  stopped: boolean;


-- Don't-care fields

procedure NormalizeFrame(var f: FrameState);
begin
  if !f.in_frame then
    undefine f.mode;
  endif;
  if !f.in_frame | f.mode != ACCEPTING then
    undefine f.not_purgeable;
  endif;

  -- Early discard is held as purged mode. The two differ only in the counters,
  -- which this model leaves out.
  if f.in_frame then
    if f.mode = EARLY_DISCARD then
      f.mode := PURGED;
    endif;
  endif;
end;

procedure Normalize(var c: Context);
begin
  if c.depth = 0 then
    undefine c.head;
    undefine c.head_eof;
    undefine c.tail;
  endif;
  if c.depth <= c.open_count then
    undefine c.last_frame_tail;
  endif;
  NormalizeFrame(c.frame);
end;


-- Discard policy

function Policy(f: FrameState; depth: Count; short: boolean; eof: boolean;
                oam: boolean; clp: boolean): Action;
var
  a: Action;
  at_limit: boolean;
begin
  a.queue := false;
  a.purge := false;
  a.opens := false;
  a.short_end := false;
  at_limit := short | depth >= LIMIT;

  -- OAM and RM cells keep the frame state
  if oam then
    a.queue := !at_limit;
    a.frame := f;
    if OAM_BLOCKS_PURGE & f.in_frame & f.mode = ACCEPTING & a.queue then
      a.frame.not_purgeable := true;
    endif;
    return a;
  endif;

  -- first cell of a frame
  a.frame.in_frame := !eof;
  if !f.in_frame then
    a.opens := true;
    if at_limit | (clp & depth >= EARLY_CLP1) | (!clp & depth >= EARLY) then
      a.frame.mode := EARLY_DISCARD;
    else
      a.queue := true;
      a.frame.mode := ACCEPTING;
      a.frame.not_purgeable := false;
    endif;
    NormalizeFrame(a.frame);
    return a;
  endif;

  -- cell inside a frame
  switch f.mode
  case ACCEPTING:
    if !at_limit then
      a.queue := true;
      a.frame.mode := ACCEPTING;
      a.frame.not_purgeable := f.not_purgeable;
    elsif !f.not_purgeable then
      a.purge := true;
      a.frame.mode := PURGED;
    elsif eof & !short then
      a.queue := true;
    else
      a.short_end := eof;
      a.frame.mode := FALL_BACK;
    endif;
  case FALL_BACK:
    if eof & !short then
      a.queue := true;
    else
      a.short_end := eof;
      a.frame.mode := FALL_BACK;
    endif;
  else
    a.frame.mode := f.mode;
  endswitch;
  NormalizeFrame(a.frame);
  return a;
end;


-- Free-list unit

procedure AppendFree(x: Cell);
begin
  undefine link_memory[x];
  if free_length = 0 then
    free_head := x;
  else
    link_memory[free_tail].next := x;
    undefine link_memory[free_tail].eof;
  endif;
  free_tail := x;
  free_length := free_length + 1;
  owner[x] := FREE_LISTED;
end;

-- Mark a chain that a purge or flush splices onto the free list.
procedure MarkChain(first: Cell; last: Cell; count: Count);
var
  x: Cell;
begin
  x := first;
  for i: Position do
    if i < count then
      assert owner[x] = QUEUED "spliced cell was not queued";
      owner[x] := FREE_LISTED;
      undefine cell_info[x];
      undefine link_memory[x].eof;
      if i + 1 < count then
        x := link_memory[x].next;
      else
        undefine link_memory[x];
        assert x = last "spliced chain does not end at its last cell";
      endif;
    endif;
  endfor;
end;

-- Splice a chain onto the free list with one link write.
procedure Splice(first: Cell; last: Cell; count: Count);
begin
  MarkChain(first, last, count);
  if free_length = 0 then
    free_head := first;
  else
    link_memory[free_tail].next := first;
    undefine link_memory[free_tail].eof;
  endif;
  free_tail := last;
  free_length := free_length + count;
end;

procedure Push(x: Cell);
begin
  assert push_count < CELLS "push FIFO overflow";
  assert owner[x] = INGRESS "pushed cell was not held by ingress";
  owner[x] := RETURNING;
  undefine cell_info[x];
  push_fifo[push_count] := x;
  push_count := push_count + 1;
end;


-- Frames as they leave

procedure CheckOutput(c: Circuit; x: Cell);
begin
  alias info: cell_info[x]; w: watch[c] do
    if info.oam then
      return;
    endif;
    if w.output_open & info.first then
      assert w.output_cut_ok "frame left without its end-of-frame cell";
    endif;
    if !info.first then
      assert w.output_open | info.lone_ok "cell sent without the start of its frame";
      assert !info.gap | info.eof "only the end-of-frame cell may follow a discarded cell";
    endif;
    w.output_open := !info.eof;
    if w.output_open then
      w.output_cut_ok := info.end_ok;
    else
      undefine w.output_cut_ok;
    endif;
  endalias;
end;


-- Context operations, each applied whole

procedure DoEnqueue(r: Enqueue);
var
  a: Action;
  first: Cell;
  last_user: Count;
  fall_back: boolean;
begin
  alias t: context_table[r.circuit]; e: expected[r.circuit]; w: watch[r.circuit] do
    if r.has_cell then
      assert owner[r.cell] = INGRESS "enqueue of a cell that ingress does not hold";
    endif;
    fall_back := t.frame.in_frame & t.frame.mode != ACCEPTING;
    a := Policy(t.frame, t.depth, r.short, r.eof, r.oam, r.clp);

    -- purge: the first cell is the head when only the open frame is queued
    if a.purge then
      for i: Position do
        if i >= e.depth - t.open_count & i < e.depth then
          assert !cell_info[e.cells[i]].oam "purge removes an OAM or RM cell";
        endif;
      endfor;
      if t.depth = t.open_count & PURGE_FIRST_FROM_HEAD then
        first := t.head;
      else
        first := link_memory[t.last_frame_tail].next;
      endif;
      Splice(first, t.tail, t.open_count);
      t.depth := t.depth - t.open_count;
      e.depth := e.depth - t.open_count;
      t.open_count := 0;
      if t.depth > 0 then
        t.tail := t.last_frame_tail;
        undefine link_memory[t.tail];
      endif;
    endif;

    -- let a frame whose end-of-frame cell found no buffer end at its last queued cell
    if a.short_end then
      last_user := 0;
      for i: Position do
        if i >= e.depth - t.open_count & i < e.depth then
          if !cell_info[e.cells[i]].oam then
            last_user := i + 1;
          endif;
        endif;
      endfor;
      if last_user > 0 then
        cell_info[e.cells[last_user - 1]].end_ok := true;
      elsif w.output_open then
        w.output_cut_ok := true;
      endif;
    endif;

    if a.queue then
      assert r.has_cell "cell queued without a buffer cell";
      owner[r.cell] := QUEUED;
      if t.depth > 0 then
        link_memory[t.tail].next := r.cell;
        link_memory[t.tail].eof := r.eof;
      else
        t.head := r.cell;
        t.head_eof := r.eof;
      endif;
      t.tail := r.cell;
      t.depth := t.depth + 1;
      if a.frame.in_frame then
        t.open_count := t.open_count + 1;
      elsif !r.oam | OAM_MOVES_LAST_FRAME_TAIL then
        t.open_count := 0;
        t.last_frame_tail := r.cell;
      endif;
      e.cells[e.depth] := r.cell;
      e.depth := e.depth + 1;
      if !r.oam then
        cell_info[r.cell].first := a.opens;
        cell_info[r.cell].gap := fall_back;
        cell_info[r.cell].lone_ok := fall_back & w.input_flushed;
        cell_info[r.cell].end_ok := false;
      endif;
    else
      if !a.frame.in_frame then
        t.open_count := 0;
        if t.depth > 0 then
          t.last_frame_tail := t.tail;
        endif;
      endif;
      if r.has_cell then
        Push(r.cell);
      endif;
    endif;
    t.frame := a.frame;
    Normalize(t);

    -- a flush may leave the end of a fall-back frame without any of its cells queued
    if !a.frame.in_frame | a.frame.mode != FALL_BACK then
      undefine w.input_flushed;
    elsif !fall_back then
      w.input_flushed := false;
    endif;
    for i: Position do
      if i >= e.depth then
        undefine e.cells[i];
      endif;
    endfor;
  endalias;
end;

procedure DoDequeue(c: Circuit);
var
  x: Cell;
begin
  alias t: context_table[c]; e: expected[c] do
    result_valid := true;
    result_sent := t.depth > 0;
    undefine result_cell;
    if t.depth > 0 then
      x := t.head;
      assert x = e.cells[0] "dequeue takes a cell out of arrival order";
      assert owner[x] = QUEUED "dequeued cell was not queued";
      result_cell := x;
      assert t.head_eof = cell_info[x].eof "head end-of-frame bit is wrong";
      if t.depth = t.open_count then
        t.open_count := t.open_count - 1;
        t.frame.not_purgeable := true;
      endif;
      if t.depth > 1 then
        t.head := link_memory[x].next;
        t.head_eof := link_memory[x].eof;
      endif;
      t.depth := t.depth - 1;
      undefine link_memory[x];
      for i: Position do
        if i + 1 < e.depth then
          e.cells[i] := e.cells[i + 1];
        endif;
      endfor;
      e.depth := e.depth - 1;
      undefine e.cells[e.depth];
      CheckOutput(c, x);
      owner[x] := EGRESS;
      undefine cell_info[x];
    endif;
    Normalize(t);
  endalias;
end;

procedure DoFlush(c: Circuit);
var
  ended: boolean;
begin
  alias t: context_table[c]; e: expected[c]; w: watch[c] do
    -- excuse an output frame whose last queued cell the flush frees
    ended := false;
    for i: Position do
      if i < e.depth & w.output_open & !ended then
        alias info: cell_info[e.cells[i]] do
          if !info.oam then
            if info.end_ok | (info.eof & WAIVE_FLUSHED_QUEUED_END) then
              w.output_cut_ok := true;
            endif;
            ended := info.end_ok | info.eof;
          endif;
        endalias;
      endif;
    endfor;

    if t.depth > 0 then
      Splice(t.head, t.tail, t.depth);
    endif;
    t.depth := 0;
    t.open_count := 0;
    e.depth := 0;
    undefine e.cells;

    -- keep the end of an open frame that is no longer purgeable
    if t.frame.in_frame then
      if !FLUSH_KEEPS_FRAME_END then
        t.frame.mode := PURGED;
      elsif t.frame.mode = ACCEPTING then
        if t.frame.not_purgeable then
          t.frame.mode := FALL_BACK;
        else
          t.frame.mode := PURGED;
        endif;
      endif;
    endif;
    if t.frame.in_frame & t.frame.mode = FALL_BACK then
      w.input_flushed := true;
    else
      undefine w.input_flushed;
    endif;
    Normalize(t);
  endalias;
end;


-- Ownership and queue contents

procedure CheckState();
var
  seen: array[Cell] of 0..7;
  x: Cell;
begin
  for i: Cell do
    seen[i] := 0;
    if never_used[i] then
      assert owner[i] = NEVER_USED "never-used cell has another owner";
      seen[i] := 1;
    endif;
  endfor;

  -- free list, whose head is the popped word's next while a pop waits
  if free_length > 0 then
    if popping & pop_rest > 0 then
      x := pop_word.next;
    else
      x := free_head;
    endif;
    for i: Position do
      if i < free_length then
        assert owner[x] = FREE_LISTED "free-list cell has another owner";
        seen[x] := seen[x] + 1;
        if i + 1 < free_length then
          x := link_memory[x].next;
        else
          assert x = free_tail "free-list tail is not its last cell";
        endif;
      endif;
    endfor;
  endif;
  if popping then
    assert owner[pop_cell] = OFFERED "popped cell has another owner";
    seen[pop_cell] := seen[pop_cell] + 1;
  endif;
  if offered then
    assert owner[offer_cell] = OFFERED "offered cell has another owner";
    seen[offer_cell] := seen[offer_cell] + 1;
  endif;
  for i: Position do
    if i < push_count then
      assert owner[push_fifo[i]] = RETURNING "pushed cell has another owner";
      seen[push_fifo[i]] := seen[push_fifo[i]] + 1;
    endif;
    if i < return_count then
      assert owner[return_fifo[i]] = RETURNING "returned cell has another owner";
      seen[return_fifo[i]] := seen[return_fifo[i]] + 1;
    endif;
  endfor;

  -- ingress
  for i: 0..STAGING_CELLS-1 do
    if i < enqueue_count & enqueue_fifo[i].has_cell then
      assert owner[enqueue_fifo[i].cell] = INGRESS "staged cell has another owner";
      seen[enqueue_fifo[i].cell] := seen[enqueue_fifo[i].cell] + 1;
    endif;
  endfor;

  -- queues, walked through the tables, against arrival order
  for c: Circuit do
    alias t: context_table[c]; e: expected[c] do
      assert t.depth = e.depth "depth differs from the cells queued";
      if t.depth > 0 then
        x := t.head;
        for i: Position do
          if i < t.depth then
            assert x = e.cells[i] "queue differs from arrival order";
            assert owner[x] = QUEUED "queued cell has another owner";
            seen[x] := seen[x] + 1;
            if i + 1 < t.depth then
              assert link_memory[x].eof = cell_info[link_memory[x].next].eof
                "link end-of-frame bit is wrong";
              x := link_memory[x].next;
            else
              assert x = t.tail "queue tail is not its last cell";
            endif;
          endif;
        endfor;
      endif;
      if t.depth > t.open_count then
        assert t.last_frame_tail = e.cells[t.depth - t.open_count - 1]
          "last-frame tail does not end the last complete frame";
      endif;
    endalias;
  endfor;

  -- egress
  if result_valid & result_sent then
    assert owner[result_cell] = EGRESS "sent cell has another owner";
    seen[result_cell] := seen[result_cell] + 1;
  endif;
  for i: 0..EGRESS_CELLS-1 do
    if i < read_count & RETURN_AFTER_READ then
      assert owner[read_fifo[i]] = EGRESS "cell being read has another owner";
      seen[read_fifo[i]] := seen[read_fifo[i]] + 1;
    endif;
  endfor;

  for i: Cell do
    assert seen[i] = 1 "buffer cell without exactly one owner";
  endfor;
end;

function Drained(): boolean;
begin
  return !popping & enqueue_count = 0 & read_count = 0 & push_count = 0 & return_count = 0
    & !command_pending & !result_valid
    & forall x: Cell do
        owner[x] = NEVER_USED | owner[x] = FREE_LISTED | owner[x] = OFFERED
      endforall;
end;


startstate "tables cleared"
begin
  for c: Circuit do
    undefine context_table[c];
    context_table[c].depth := 0;
    context_table[c].open_count := 0;
    context_table[c].frame.in_frame := false;
    undefine expected[c];
    expected[c].depth := 0;
    undefine watch[c];
    watch[c].output_open := false;
  endfor;
  undefine link_memory;
  undefine free_head;
  undefine free_tail;
  free_length := 0;
  popping := false;
  undefine pop_cell;
  undefine pop_word;
  undefine pop_rest;
  offered := false;
  undefine offer_cell;
  undefine enqueue_fifo;
  enqueue_count := 0;
  undefine push_fifo;
  push_count := 0;
  undefine return_fifo;
  return_count := 0;
  command_pending := false;
  undefine command_circuit;
  result_valid := false;
  undefine result_sent;
  undefine result_cell;
  undefine read_fifo;
  read_count := 0;
  for x: Cell do
    never_used[x] := true;
    owner[x] := NEVER_USED;
  endfor;
  undefine cell_info;
  stopped := false;
end;


-- Free-list unit: offer a cell, first from the never-used counter

ruleset x: Cell do
  rule "offer never-used cell"
    !offered & !popping & never_used[x]
  ==>
    never_used[x] := false;
    offer_cell := x;
    owner[x] := OFFERED;
    offered := true;
    CheckState();
  endrule;
endruleset;

-- The pop reads the head's link word, and the head moves when the word returns.
rule "pop free-list head"
  !offered & !popping & free_length > 0
  & !(exists x: Cell do never_used[x] endexists)
==>
  popping := true;
  pop_cell := free_head;
  owner[free_head] := OFFERED;
  pop_rest := free_length - 1;
  if pop_rest > 0 then
    pop_word := link_memory[free_head];
  endif;
  undefine link_memory[free_head];
  free_length := free_length - 1;
  if free_length = 0 then
    undefine free_head;
    undefine free_tail;
  endif;
  CheckState();
endrule;

rule "free-list link word returns"
  popping
==>
  if pop_rest > 0 then
    free_head := pop_word.next;
  endif;
  offer_cell := pop_cell;
  offered := true;
  popping := false;
  undefine pop_cell;
  undefine pop_word;
  undefine pop_rest;
  CheckState();
endrule;

-- Returned cells wait in FIFOs until the free list has a free write cycle
rule "append pushed cell"
  push_count > 0
==>
  assert owner[push_fifo[0]] = RETURNING "unexpected pushed cell";
  AppendFree(push_fifo[0]);
  for i: Position do
    if i + 1 < push_count then
      push_fifo[i] := push_fifo[i + 1];
    endif;
  endfor;
  push_count := push_count - 1;
  undefine push_fifo[push_count];
  CheckState();
endrule;

rule "append returned cell"
  return_count > 0
==>
  assert owner[return_fifo[0]] = RETURNING "unexpected returned cell";
  AppendFree(return_fifo[0]);
  for i: Position do
    if i + 1 < return_count then
      return_fifo[i] := return_fifo[i + 1];
    endif;
  endfor;
  return_count := return_count - 1;
  undefine return_fifo[return_count];
  CheckState();
endrule;


-- Ingress: a cell arrives, takes the offered buffer cell and is written before its enqueue

ruleset c: Circuit; arrival: Arrival do
  rule "cell arrives"
    !stopped & enqueue_count < STAGING_CELLS
  ==>
  var r: Enqueue;
  begin
    undefine r;
    r.circuit := c;
    r.eof := arrival = LAST;
    r.clp := arrival = DATA_CLP1;
    r.oam := arrival = OAM;
    r.has_cell := offered;
    r.short := !offered | arrival = DATA_ERROR;
    if offered then
      for i: 0..EGRESS_CELLS-1 do
        if i < read_count then
          assert read_fifo[i] != offer_cell "cell written again before it was read";
        endif;
      endfor;
      r.cell := offer_cell;
      owner[offer_cell] := INGRESS;
      undefine cell_info[offer_cell];
      cell_info[offer_cell].eof := r.eof;
      cell_info[offer_cell].oam := r.oam;
      offered := false;
      undefine offer_cell;
    endif;
    enqueue_fifo[enqueue_count] := r;
    enqueue_count := enqueue_count + 1;
    CheckState();
  endrule;
endruleset;


-- Context pipeline, one whole operation at a time, in any order of the requesters

rule "enqueue"
  enqueue_count > 0
==>
  DoEnqueue(enqueue_fifo[0]);
  for i: 0..STAGING_CELLS-1 do
    if i + 1 < enqueue_count then
      enqueue_fifo[i] := enqueue_fifo[i + 1];
    endif;
  endfor;
  enqueue_count := enqueue_count - 1;
  undefine enqueue_fifo[enqueue_count];
  CheckState();
endrule;

-- Scheduler commands, only for queued cells once traffic stops
ruleset c: Circuit do
  rule "dequeue command"
    !command_pending & !result_valid & read_count < EGRESS_CELLS
    & (!stopped | expected[c].depth > 0)
  ==>
    command_pending := true;
    command_circuit := c;
  endrule;
endruleset;

rule "dequeue"
  command_pending
==>
  DoDequeue(command_circuit);
  command_pending := false;
  undefine command_circuit;
  CheckState();
endrule;

rule "dequeue result"
  result_valid
==>
  if result_sent then
    assert owner[result_cell] = EGRESS "result for a cell that egress does not hold";
    read_fifo[read_count] := result_cell;
    read_count := read_count + 1;
    if !RETURN_AFTER_READ then
      owner[result_cell] := RETURNING;
      return_fifo[return_count] := result_cell;
      return_count := return_count + 1;
    endif;
  endif;
  result_valid := false;
  undefine result_sent;
  undefine result_cell;
  CheckState();
endrule;

ruleset c: Circuit do
  rule "flush"
    !stopped
  ==>
    DoFlush(c);
    CheckState();
  endrule;
endruleset;


-- The hub answers the oldest read, and the cell goes back after its last beat

rule "cell read"
  read_count > 0
==>
  if RETURN_AFTER_READ then
    alias x: read_fifo[0] do
      assert owner[x] = EGRESS "returned cell was not held by egress";
      assert return_count < CELLS "return FIFO overflow";
      owner[x] := RETURNING;
      return_fifo[return_count] := x;
      return_count := return_count + 1;
    endalias;
  endif;
  if read_count > 1 then
    read_fifo[0] := read_fifo[1];
  endif;
  read_count := read_count - 1;
  undefine read_fifo[read_count];
  CheckState();
endrule;


-- Traffic may stop at any time, and the block must then drain

rule "traffic stops"
  !stopped
==>
  stopped := true;
endrule;

rule "drained"
  stopped & Drained()
==>
  stopped := true;
endrule;
