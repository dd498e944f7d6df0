-- Context pipeline of the cell queue manager

const
  CIRCUITS: 2;
  CELLS: 4;
  EGRESS_CELLS: 2;

  -- one threshold profile, small enough that four cells reach every case
  LIMIT: 2;
  EARLY: 2;
  EARLY_CLP1: 1;

  -- fewest cycles between two grants of one kind
  ENQUEUE_GAP: 4;
  DEQUEUE_GAP: 4;

  -- bypasses of the architecture, each of which a variant takes out
  BYPASS_R_RETIRED: true;
  BYPASS_D_LINK: true;
  BYPASS_L_LINK: true;
  BYPASS_L_RETIRED_WRITE: true;
  PURGE_FIRST_FROM_HEAD: true;
  HEAD_EOF_MOVES_WITH_HEAD: true;

type
  Circuit: scalarset(CIRCUITS);
  Cell: scalarset(CELLS);
  Count: 0..CELLS;
  Position: 0..CELLS-1;

  Mode: enum { ACCEPTING, EARLY_DISCARD, PURGED, FALL_BACK };
  Kind: enum { ENQUEUE, DEQUEUE, FLUSH };
  Arrival: enum { NO_CELL, DATA, LAST };

  FrameState: record
    in_frame: boolean;
    mode: Mode;
    not_purgeable: boolean;
  end;

  DecisionFields: record
    tail: Cell;
    last_frame_tail: Cell;
    depth: Count;
    open_count: Count;
    frame: FrameState;
  end;

  LinkFields: record
    head: Cell;
    head_eof: boolean;
  end;

  -- queue-table and frame-table words of one circuit
  Context: record
    decision: DecisionFields;
    link: LinkFields;
  end;

  LinkWord: record
    next: Cell;
    eof: boolean;
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    circuit: Circuit;
    cell: Cell;
    has_cell: boolean;
    short: boolean;
    eof: boolean;
    oam: boolean;
    clp: boolean;
  end;

  Slot: record
    op: Request;
    read_data: Context;
    context: Context;
    result: Context;
    head_decided: boolean;
    purge: boolean;
    link_read: boolean;
    link_read_cell: Cell;
    link_data: LinkWord;
    link_write: boolean;
    link_write_cell: Cell;
    link_write_word: LinkWord;
    splice: boolean;
    splice_first: Cell;
    splice_last: Cell;
    splice_count: Count;
    push: boolean;
    sent: boolean;
    sent_cell: Cell;
    sent_eof: boolean;
  end;

  Action: record
    queue: boolean;
    purge: boolean;
    opens: boolean;
    short_end: boolean;
    frame: FrameState;
  end;

  ReferenceQueue: record
    cells: array[Position] of Cell;
    depth: Count;
    open_count: Count;
    frame: FrameState;
  end;

  CellInfo: record
    eof: boolean;
    oam: boolean;
  end;

var
  -- tables
  context_table: array[Circuit] of Context;
  link_memory: array[Cell] of LinkWord;
  free_fifo: array[Position] of Cell;
  free_count: Count;

  -- pipeline registers
  stage_r: Slot;
  stage_d: Slot;
  stage_l: Slot;
  stage_w: Slot;
  stage_retired: Slot;

  -- requesters
  enqueue_request: Request;
  dequeue_request: Request;
  command_request: Request;
  enqueue_waited: boolean;
  command_waited: 0..3;
  egress_fifo: array[0..EGRESS_CELLS-1] of Cell;
  egress_count: 0..EGRESS_CELLS;

  -- operation-level reference
  reference: array[Circuit] of ReferenceQueue;
  cell_info: array[Cell] of CellInfo;


-- Don't-care fields

procedure NormalizeFrame(var f: FrameState);
begin
  if !f.in_frame then
    undefine f.mode;
  endif;
  if !f.in_frame | f.mode != ACCEPTING then
    undefine f.not_purgeable;
  endif;
end;


procedure Normalize(var c: Context);
begin
  if c.decision.depth = 0 then
    undefine c.decision.tail;
    undefine c.link;
  endif;
  if c.decision.depth <= c.decision.open_count then
    undefine c.decision.last_frame_tail;
  endif;
  NormalizeFrame(c.decision.frame);
end;

procedure NormalizeReference(var q: ReferenceQueue);
begin
  for i: Position do
    if i >= q.depth then
      undefine q.cells[i];
    endif;
  endfor;
  NormalizeFrame(q.frame);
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
    if f.in_frame & f.mode = ACCEPTING & a.queue then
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


-- A flush leaves an open frame as a partial discard would
function FlushedFrame(f: FrameState): FrameState;
var
  g: FrameState;
begin
  g := f;
  if f.in_frame & f.mode = ACCEPTING then
    if f.not_purgeable then
      g.mode := FALL_BACK;
    else
      g.mode := PURGED;
    endif;
  endif;
  NormalizeFrame(g);
  return g;
end;


-- Reference: one operation at a time

procedure ReferenceEnqueue(r: Request);
var
  a: Action;
begin
  alias q: reference[r.circuit] do
    a := Policy(q.frame, q.depth, r.short, r.eof, r.oam, r.clp);

    -- purge the open frame
    if a.purge then
      for i: Position do
        if i >= q.depth - q.open_count & i < q.depth then
          undefine cell_info[q.cells[i]];
        endif;
      endfor;
      q.depth := q.depth - q.open_count;
      q.open_count := 0;
    endif;

    -- queue or drop the cell
    if a.queue then
      assert r.has_cell "cell queued without a buffer cell";
      q.cells[q.depth] := r.cell;
      q.depth := q.depth + 1;
      if a.frame.in_frame then
        q.open_count := q.open_count + 1;
      else
        q.open_count := 0;
      endif;
    else
      assert !(r.eof & q.frame.in_frame & q.frame.mode = FALL_BACK & !r.short)
        "end-of-frame cell of a fall-back frame dropped";
      if !a.frame.in_frame then
        q.open_count := 0;
      endif;
      if r.has_cell then
        undefine cell_info[r.cell];
      endif;
    endif;

    q.frame := a.frame;
    NormalizeReference(q);

    -- a frame cut by early discard or a purge leaves none of its cells queued
    if q.frame.in_frame & (q.frame.mode = EARLY_DISCARD | q.frame.mode = PURGED) then
      for i: Position do
        if i >= q.depth - q.open_count & i < q.depth then
          assert cell_info[q.cells[i]].oam "cells of a discarded frame left in the queue";
        endif;
      endfor;
    endif;
  endalias;
end;

procedure ReferenceDequeue(c: Circuit; var sent: boolean; var x: Cell;
                           var eof: boolean; var empty: boolean);
begin
  alias q: reference[c] do
    sent := q.depth > 0;
    if sent then
      x := q.cells[0];
      eof := cell_info[x].eof;
      if q.depth = q.open_count then
        q.open_count := q.open_count - 1;
        q.frame.not_purgeable := true;
      endif;
      for i: Position do
        if i + 1 < q.depth then
          q.cells[i] := q.cells[i + 1];
        endif;
      endfor;
      q.depth := q.depth - 1;
      undefine cell_info[x];
    endif;
    empty := q.depth = 0;
    NormalizeReference(q);
  endalias;
end;

procedure ReferenceFlush(c: Circuit);
begin
  alias q: reference[c] do
    for i: Position do
      if i < q.depth then
        undefine cell_info[q.cells[i]];
      endif;
    endfor;
    q.depth := 0;
    q.open_count := 0;
    q.frame := FlushedFrame(q.frame);
    NormalizeReference(q);
  endalias;
end;


-- Table words against the reference

procedure CheckContext(c: Circuit; x: Context);
begin
  alias q: reference[c]; d: x.decision do
    assert d.depth = q.depth "depth differs from the reference";
    assert d.open_count = q.open_count "open-frame count differs from the reference";
    assert d.frame.in_frame = q.frame.in_frame "frame state differs from the reference";
    if q.frame.in_frame then
      assert d.frame.mode = q.frame.mode "discard mode differs from the reference";
      if q.frame.mode = ACCEPTING then
        assert d.frame.not_purgeable = q.frame.not_purgeable
          "purgeable flag differs from the reference";
      endif;
    endif;
    if q.depth > 0 then
      assert x.link.head = q.cells[0] "head differs from the reference";
      assert x.link.head_eof = cell_info[q.cells[0]].eof
        "head end-of-frame bit differs from the reference";
      assert d.tail = q.cells[q.depth - 1] "tail differs from the reference";
    endif;
    if q.depth > q.open_count then
      assert d.last_frame_tail = q.cells[q.depth - q.open_count - 1]
        "last-frame tail differs from the reference";
    endif;
    for i: Position do
      if i + 1 < q.depth then
        alias word: link_memory[q.cells[i]]; next: q.cells[i + 1] do
          assert word.next = next "link differs from the reference";
          assert word.eof = cell_info[next].eof "link end-of-frame bit differs from the reference";
        endalias;
      endif;
    endfor;
  endalias;
end;


-- Buffer ownership

procedure CheckOwnership();
var
  owners: array[Cell] of 0..7;
  x: Cell;
begin
  -- free, or offered to ingress
  for i: Cell do
    owners[i] := 0;
  endfor;
  for i: Position do
    if i < free_count then
      owners[free_fifo[i]] := owners[free_fifo[i]] + 1;
    endif;
  endfor;

  -- ingress
  if enqueue_request.valid & enqueue_request.has_cell then
    owners[enqueue_request.cell] := owners[enqueue_request.cell] + 1;
  endif;
  if stage_r.op.valid & stage_r.op.kind = ENQUEUE & stage_r.op.has_cell then
    owners[stage_r.op.cell] := owners[stage_r.op.cell] + 1;
  endif;
  if stage_d.op.valid & stage_d.op.kind = ENQUEUE & stage_d.op.has_cell then
    owners[stage_d.op.cell] := owners[stage_d.op.cell] + 1;
  endif;
  if stage_l.op.valid & stage_l.op.kind = ENQUEUE & stage_l.op.has_cell then
    owners[stage_l.op.cell] := owners[stage_l.op.cell] + 1;
  endif;
  if stage_w.op.valid & stage_w.op.kind = ENQUEUE & stage_w.op.has_cell then
    owners[stage_w.op.cell] := owners[stage_w.op.cell] + 1;
  endif;

  -- queues, walked through the tables
  for c: Circuit do
    alias t: context_table[c] do
      if t.decision.depth > 0 then
        x := t.link.head;
        for i: Position do
          if i < t.decision.depth then
            owners[x] := owners[x] + 1;
            if i + 1 < t.decision.depth then
              x := link_memory[x].next;
            else
              assert x = t.decision.tail "queue tail is not its last cell";
            endif;
          endif;
        endfor;
      endif;
    endalias;
  endfor;

  -- egress
  for i: 0..EGRESS_CELLS-1 do
    if i < egress_count then
      owners[egress_fifo[i]] := owners[egress_fifo[i]] + 1;
    endif;
  endfor;

  for i: Cell do
    assert owners[i] = 1 "buffer cell without exactly one owner";
  endfor;
end;


-- Stage R: merge the table word with older results

procedure MergeDecision(var x: Slot; source: Slot);
begin
  if source.op.valid & source.op.circuit = x.op.circuit then
    x.context.decision := source.result.decision;
    if source.head_decided then
      x.context.link := source.result.link;
    endif;
  endif;
end;

procedure MergeLink(var x: Slot; source: Slot);
begin
  if source.op.valid & source.op.circuit = x.op.circuit then
    x.context.link := source.result.link;
  endif;
end;

procedure StageR(var x: Slot);
begin
  x.context := x.read_data;
  if BYPASS_R_RETIRED then
    MergeDecision(x, stage_retired);
    MergeLink(x, stage_retired);
  endif;
  MergeDecision(x, stage_w);
  MergeLink(x, stage_w);
  MergeDecision(x, stage_l);
  undefine x.read_data;
end;


-- Stage D: decide

procedure StageD(var x: Slot);
var
  a: Action;
  depth: Count;
  open_count: Count;
  eof_ahead: boolean;
begin
  -- forward from the operations one and two stages ahead
  if BYPASS_D_LINK then
    MergeLink(x, stage_w);
  endif;
  MergeDecision(x, stage_l);
  if !HEAD_EOF_MOVES_WITH_HEAD & stage_l.op.valid & stage_l.op.circuit = x.op.circuit then
    if !isundefined(stage_l.result.link.head_eof) then
      eof_ahead := stage_l.result.link.head_eof;
      x.context.link.head_eof := eof_ahead;
    endif;
  endif;

  x.result := x.context;
  undefine x.result.link;
  x.head_decided := false;
  x.purge := false;
  x.link_read := false;
  x.link_write := false;
  x.splice := false;
  x.push := false;
  x.sent := false;
  depth := x.context.decision.depth;
  open_count := x.context.decision.open_count;

  switch x.op.kind
  case ENQUEUE:
    alias d: x.result.decision; ctx: x.context.decision do
      a := Policy(ctx.frame, depth, x.op.short, x.op.eof, x.op.oam, x.op.clp);
      if a.purge then
        x.purge := true;
        d.depth := depth - open_count;
        d.open_count := 0;
        if d.depth > 0 then
          d.tail := ctx.last_frame_tail;
        endif;
        if depth > open_count | !PURGE_FIRST_FROM_HEAD then
          x.link_read := true;
          x.link_read_cell := ctx.last_frame_tail;
        endif;
      endif;
      if a.queue then
        if depth > 0 then
          x.link_write := true;
          x.link_write_cell := ctx.tail;
          x.link_write_word.next := x.op.cell;
          x.link_write_word.eof := x.op.eof;
        else
          x.head_decided := true;
          x.result.link.head := x.op.cell;
          x.result.link.head_eof := x.op.eof;
        endif;
        d.tail := x.op.cell;
        d.depth := depth + 1;
        if a.frame.in_frame then
          d.open_count := open_count + 1;
        else
          d.open_count := 0;
          d.last_frame_tail := x.op.cell;
        endif;
      else
        x.push := x.op.has_cell;
        if !a.frame.in_frame then
          d.open_count := 0;
          if d.depth > 0 then
            d.last_frame_tail := d.tail;
          endif;
        endif;
      endif;
      d.frame := a.frame;
    endalias;

  case DEQUEUE:
    if depth > 0 then
      x.sent := true;
      x.sent_cell := x.context.link.head;
      x.sent_eof := x.context.link.head_eof;
      x.result.decision.depth := depth - 1;
      if depth = open_count then
        x.result.decision.open_count := open_count - 1;
        x.result.decision.frame.not_purgeable := true;
      endif;
      x.link_read := true;
      x.link_read_cell := x.context.link.head;
      if !HEAD_EOF_MOVES_WITH_HEAD & depth > 1 then
        x.result.link.head_eof := x.context.link.head_eof;
      endif;
    endif;

  case FLUSH:
    if depth > 0 then
      x.splice := true;
      x.splice_last := x.context.decision.tail;
      x.splice_count := depth;
    endif;
    x.result.decision.depth := 0;
    x.result.decision.open_count := 0;
    x.result.decision.frame := FlushedFrame(x.context.decision.frame);
  endswitch;

  Normalize(x.result);
end;


-- Stage L: link word and new pointers

procedure StageL(var x: Slot);
var
  word: LinkWord;
  eof_kept: boolean;
begin
  -- forward in-flight link writes to the same cell
  if x.link_read then
    word := x.link_data;
    if BYPASS_L_RETIRED_WRITE & stage_retired.op.valid & stage_retired.link_write
       & stage_retired.link_write_cell = x.link_read_cell then
      word := stage_retired.link_write_word;
    endif;
    if stage_w.op.valid & stage_w.link_write & stage_w.link_write_cell = x.link_read_cell then
      word := stage_w.link_write_word;
    endif;
  endif;
  undefine x.link_data;

  -- forward the link fields of the operation one stage ahead
  if BYPASS_L_LINK then
    if !HEAD_EOF_MOVES_WITH_HEAD & !isundefined(x.context.link.head_eof) then
      eof_kept := x.context.link.head_eof;
      MergeLink(x, stage_w);
      x.context.link.head_eof := eof_kept;
    else
      MergeLink(x, stage_w);
    endif;
  endif;

  switch x.op.kind
  case ENQUEUE:
    if x.purge then
      x.splice := true;
      x.splice_last := x.context.decision.tail;
      x.splice_count := x.context.decision.open_count;
      if x.link_read then
        x.splice_first := word.next;
      else
        x.splice_first := x.context.link.head;
      endif;
    endif;
    if !x.head_decided & x.result.decision.depth > 0 then
      x.result.link := x.context.link;
    endif;

  case DEQUEUE:
    if x.result.decision.depth > 0 then
      x.result.link.head := word.next;
      x.result.link.head_eof := word.eof;
    endif;

  case FLUSH:
    if x.splice then
      x.splice_first := x.context.link.head;
    endif;
  endswitch;

  undefine x.context;
  undefine x.purge;
  undefine x.link_read;
  undefine x.link_read_cell;
end;


-- Free-list unit

-- Free cells are kept in order, and their link words are garbage to the pipeline.
procedure Release(x: Cell);
begin
  for i: Position do
    if i < free_count then
      assert free_fifo[i] != x "buffer cell freed twice";
    endif;
  endfor;
  free_fifo[free_count] := x;
  free_count := free_count + 1;
  undefine link_memory[x];
end;

-- Free a spliced chain. The walk checks that first, last and count describe one chain.
procedure Splice(first: Cell; last: Cell; count: Count);
var
  x: Cell;
  y: Cell;
begin
  x := first;
  for i: Position do
    if i < count then
      if i + 1 < count then
        y := link_memory[x].next;
        Release(x);
        x := y;
      else
        assert x = last "spliced chain does not end at its last cell";
        Release(x);
      endif;
    endif;
  endfor;
end;


-- Rates of the requesters

function KindAge(k: Kind): 0..5;
begin
  if stage_r.op.valid & stage_r.op.kind = k then return 1; endif;
  if stage_d.op.valid & stage_d.op.kind = k then return 2; endif;
  if stage_l.op.valid & stage_l.op.kind = k then return 3; endif;
  if stage_w.op.valid & stage_w.op.kind = k then return 4; endif;
  return 5;
end;

function DequeuesHeld(): 0..8;
var n: 0..8;
begin
  n := egress_count;
  if dequeue_request.valid then n := n + 1; endif;
  if stage_r.op.valid & stage_r.op.kind = DEQUEUE then n := n + 1; endif;
  if stage_d.op.valid & stage_d.op.kind = DEQUEUE then n := n + 1; endif;
  if stage_l.op.valid & stage_l.op.kind = DEQUEUE then n := n + 1; endif;
  if stage_w.op.valid & stage_w.op.kind = DEQUEUE & stage_w.sent then n := n + 1; endif;
  return n;
end;

function IsCommand(x: Slot): boolean;
begin
  return x.op.valid & x.op.kind = FLUSH;
end;


-- One clock edge

procedure Clock();
var
  granted: Request;
  read_capture: Context;
  link_capture: LinkWord;
  sent: boolean;
  x: Cell;
  eof: boolean;
  empty: boolean;
  idle: Slot;
begin
  undefine idle;
  idle.op.valid := false;

  -- compute the stages
  if stage_r.op.valid then StageR(stage_r); endif;
  if stage_d.op.valid then StageD(stage_d); endif;
  if stage_l.op.valid then StageL(stage_l); endif;

  -- arbitrate: dequeue, then enqueue, then command
  undefine granted;
  granted.valid := false;
  if dequeue_request.valid then
    granted := dequeue_request;
    dequeue_request.valid := false;
  elsif enqueue_request.valid then
    granted := enqueue_request;
    enqueue_request.valid := false;
  elsif command_request.valid then
    granted := command_request;
    command_request.valid := false;
  endif;
  if enqueue_request.valid then
    assert !enqueue_waited "enqueue request held for more than one cycle";
    enqueue_waited := true;
  else
    enqueue_waited := false;
    undefine enqueue_request;
    enqueue_request.valid := false;
  endif;
  if !dequeue_request.valid then
    undefine dequeue_request;
    dequeue_request.valid := false;
  endif;
  if command_request.valid then
    assert command_waited < 3 "context command held for more than three cycles";
    command_waited := command_waited + 1;
  else
    command_waited := 0;
    undefine command_request;
    command_request.valid := false;
  endif;

  -- capture the link read, garbage if the word is written at this edge
  if stage_d.op.valid & stage_d.link_read then
    if stage_w.op.valid & stage_w.link_write & stage_w.link_write_cell = stage_d.link_read_cell then
      undefine link_capture;
    else
      link_capture := link_memory[stage_d.link_read_cell];
    endif;
  endif;

  -- capture the table read of the granted operation, garbage if written at this edge
  if granted.valid then
    if stage_w.op.valid & stage_w.op.circuit = granted.circuit then
      undefine read_capture;
    else
      read_capture := context_table[granted.circuit];
    endif;
  endif;

  -- stage W: write back
  if stage_w.op.valid then
    alias w: stage_w do
      context_table[w.op.circuit] := w.result;
      if w.link_write then
        link_memory[w.link_write_cell] := w.link_write_word;
      elsif w.splice then
        Splice(w.splice_first, w.splice_last, w.splice_count);
      endif;

      -- nothing may read the link word of a tail or of a sent cell
      if w.result.decision.depth > 0 then
        undefine link_memory[w.result.decision.tail];
      endif;
      if w.sent then
        undefine link_memory[w.sent_cell];
      endif;
      if w.push then
        Release(w.op.cell);
      endif;
      if w.sent then
        egress_fifo[egress_count] := w.sent_cell;
        egress_count := egress_count + 1;
      endif;

      -- apply the same operation to the reference and compare
      switch w.op.kind
      case ENQUEUE:
        ReferenceEnqueue(w.op);
      case DEQUEUE:
        ReferenceDequeue(w.op.circuit, sent, x, eof, empty);
        assert w.sent = sent "dequeue result differs from the reference";
        if sent then
          assert w.sent_cell = x "dequeue sent another cell than the reference";
          assert w.sent_eof = eof "dequeue end-of-frame flag differs from the reference";
        endif;
      case FLUSH:
        ReferenceFlush(w.op.circuit);
      endswitch;
    endalias;
    for c: Circuit do
      CheckContext(c, context_table[c]);
    endfor;
  endif;

  -- advance the pipeline
  stage_retired := idle;
  if stage_w.op.valid then
    stage_retired.op.valid := true;
    stage_retired.op.circuit := stage_w.op.circuit;
    stage_retired.op.kind := stage_w.op.kind;
    stage_retired.result := stage_w.result;
    stage_retired.head_decided := stage_w.head_decided;
    stage_retired.link_write := stage_w.link_write;
    if stage_w.link_write then
      stage_retired.link_write_cell := stage_w.link_write_cell;
      stage_retired.link_write_word := stage_w.link_write_word;
    endif;
  endif;
  stage_w := stage_l;
  stage_l := stage_d;
  if stage_l.op.valid & stage_l.link_read then
    stage_l.link_data := link_capture;
  endif;
  stage_d := stage_r;
  stage_r := idle;
  if granted.valid then
    stage_r.op := granted;
    stage_r.read_data := read_capture;
  endif;

  CheckOwnership();
end;


-- Start after the table clear

startstate "tables cleared"
begin
  for c: Circuit do
    undefine context_table[c];
    context_table[c].decision.depth := 0;
    context_table[c].decision.open_count := 0;
    context_table[c].decision.frame.in_frame := false;
    undefine reference[c];
    reference[c].depth := 0;
    reference[c].open_count := 0;
    reference[c].frame.in_frame := false;
  endfor;
  undefine link_memory;
  free_count := 0;
  undefine free_fifo;
  for x: Cell do
    free_fifo[free_count] := x;
    free_count := free_count + 1;
  endfor;
  undefine stage_r;
  undefine stage_d;
  undefine stage_l;
  undefine stage_w;
  undefine stage_retired;
  stage_r.op.valid := false;
  stage_d.op.valid := false;
  stage_l.op.valid := false;
  stage_w.op.valid := false;
  stage_retired.op.valid := false;
  undefine enqueue_request;
  undefine dequeue_request;
  undefine command_request;
  enqueue_request.valid := false;
  dequeue_request.valid := false;
  command_request.valid := false;
  enqueue_waited := false;
  command_waited := 0;
  undefine egress_fifo;
  egress_count := 0;
  undefine cell_info;
end;


-- Requesters of one cycle

procedure Present(arrival: Arrival; var arrival_circuit: Circuit;
                  dequeue: boolean; var dequeue_circuit: Circuit;
                  command: boolean; var command_circuit: Circuit);
begin
  -- ingress takes the free list's head cell, if any
  if arrival != NO_CELL then
    enqueue_request.valid := true;
    enqueue_request.kind := ENQUEUE;
    enqueue_request.circuit := arrival_circuit;
    enqueue_request.eof := arrival = LAST;
    enqueue_request.clp := false;
    enqueue_request.oam := false;
    enqueue_request.has_cell := free_count > 0;
    enqueue_request.short := free_count = 0;
    if free_count > 0 then
      enqueue_request.cell := free_fifo[0];
      cell_info[free_fifo[0]].eof := enqueue_request.eof;
      cell_info[free_fifo[0]].oam := enqueue_request.oam;
      for i: Position do
        if i + 1 < free_count then
          free_fifo[i] := free_fifo[i + 1];
        endif;
      endfor;
      free_count := free_count - 1;
      undefine free_fifo[free_count];
    endif;
  endif;

  if dequeue then
    dequeue_request.valid := true;
    dequeue_request.kind := DEQUEUE;
    dequeue_request.circuit := dequeue_circuit;
  endif;

  if command then
    command_request.valid := true;
    command_request.kind := FLUSH;
    command_request.circuit := command_circuit;
  endif;
end;

-- A written cell comes at most once in ENQUEUE_GAP cycles. A cell that found no
-- buffer cell is not written and may follow the previous request at once.
function LastEnqueueWritten(): boolean;
begin
  if stage_r.op.valid & stage_r.op.kind = ENQUEUE then return stage_r.op.has_cell; endif;
  if stage_d.op.valid & stage_d.op.kind = ENQUEUE then return stage_d.op.has_cell; endif;
  if stage_l.op.valid & stage_l.op.kind = ENQUEUE then return stage_l.op.has_cell; endif;
  if stage_w.op.valid & stage_w.op.kind = ENQUEUE then return stage_w.op.has_cell; endif;
  return false;
end;

function CanArrive(): boolean;
begin
  return !enqueue_request.valid
    & (KindAge(ENQUEUE) >= ENQUEUE_GAP
       | (free_count = 0 & KindAge(ENQUEUE) >= 1 & LastEnqueueWritten()));
end;

function CanDequeue(): boolean;
begin
  return !dequeue_request.valid & KindAge(DEQUEUE) >= DEQUEUE_GAP
    & DequeuesHeld() < EGRESS_CELLS;
end;

function CanCommand(): boolean;
begin
  return !command_request.valid & !IsCommand(stage_r) & !IsCommand(stage_d)
    & !IsCommand(stage_l);
end;

procedure Cycle(arrival: Arrival; var arrival_circuit: Circuit;
                dequeue: boolean; var dequeue_circuit: Circuit;
                command: boolean; var command_circuit: Circuit);
begin
  Present(arrival, arrival_circuit, dequeue, dequeue_circuit, command, command_circuit);

  -- egress gives back a cell in the cycle after it was sent
  if egress_count > 0 then
    Release(egress_fifo[0]);
    if egress_count > 1 then
      egress_fifo[0] := egress_fifo[1];
    endif;
    egress_count := egress_count - 1;
    undefine egress_fifo[egress_count];
  endif;

  Clock();
end;


-- Every cycle: what the requesters present, the egress read-out, then the clock edge

ruleset arrival: Arrival; a: Circuit; d: Circuit; c: Circuit do
  rule "cycle: cell, dequeue, flush"
    arrival != NO_CELL & CanArrive() & CanDequeue() & CanCommand()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      x := a;
      y := d;
      z := c;
      Cycle(arrival, x, true, y, true, z);
  endrule;
endruleset;

ruleset arrival: Arrival; a: Circuit; d: Circuit do
  rule "cycle: cell, dequeue"
    arrival != NO_CELL & CanArrive() & CanDequeue()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      x := a;
      y := d;
      undefine z;
      Cycle(arrival, x, true, y, false, z);
  endrule;
endruleset;

ruleset arrival: Arrival; a: Circuit; c: Circuit do
  rule "cycle: cell, flush"
    arrival != NO_CELL & CanArrive() & CanCommand()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      x := a;
      undefine y;
      z := c;
      Cycle(arrival, x, false, y, true, z);
  endrule;
endruleset;

ruleset arrival: Arrival; a: Circuit do
  rule "cycle: cell"
    arrival != NO_CELL & CanArrive()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      x := a;
      undefine y;
      undefine z;
      Cycle(arrival, x, false, y, false, z);
  endrule;
endruleset;

ruleset d: Circuit; c: Circuit do
  rule "cycle: dequeue, flush"
    CanDequeue() & CanCommand()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      undefine x;
      y := d;
      z := c;
      Cycle(NO_CELL, x, true, y, true, z);
  endrule;
endruleset;

ruleset d: Circuit do
  rule "cycle: dequeue"
    CanDequeue()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      undefine x;
      y := d;
      undefine z;
      Cycle(NO_CELL, x, true, y, false, z);
  endrule;
endruleset;

ruleset c: Circuit do
  rule "cycle: flush"
    CanCommand()
  ==>
      var x: Circuit; y: Circuit; z: Circuit;
    begin
      undefine x;
      undefine y;
      z := c;
      Cycle(NO_CELL, x, false, y, true, z);
  endrule;
endruleset;

rule "cycle: idle"
  true
==>
    var x: Circuit; y: Circuit; z: Circuit;
  begin
    undefine x;
    undefine y;
    undefine z;
    Cycle(NO_CELL, x, false, y, false, z);
endrule;
