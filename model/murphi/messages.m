-- Miss, fill and control messages between two slices and the top

const
  SLICES: 2;
  ENTRIES: 2;
  CREDITS: 1;

type
  slice_t: scalarset(SLICES);
  entry_t: scalarset(ENTRIES);
  credit_t: 0..CREDITS;
  buf_idx_t: 0..CREDITS-1;

  -- Descriptor words: 0 is the reset value, 1 one that software stages
  desc_t: 0..1;

  entry_state_t: enum { FREE, ALLOC, SENT, FILLING };

  -- old marks a line that may hold memory from before the current operation
  entry_rec: record
    state: entry_state_t;
    old: boolean;
  end;

  bc_op_t: enum { INVALIDATE, SWEEP, WRITE };

  -- Control header or data on the broadcast bus
  bc_rec: record
    valid: boolean;
    op: bc_op_t;
    seq: boolean;
    data: desc_t;
  end;

  slice_ctl_t: enum { RUN, DRAIN, SWEPT, WRITING };

  slice_rec: record
    entry: array[entry_t] of entry_rec;
    credits: credit_t;
    ctl: slice_ctl_t;
    sweep: boolean;
    busy: boolean;
    op_seq: boolean;
    done: boolean;
    desc: desc_t;
    stale: boolean;
    header: bc_rec;
    data: bc_rec;
    step_done: boolean;
    op_pending: boolean;
  end;

  arbiter_rec: record
    buffer: array[slice_t] of array[buf_idx_t] of entry_t;
    buffered: array[slice_t] of credit_t;
    credit_return: array[slice_t] of credit_t;
    last: slice_t;
  end;

  -- Where a request is between the arbiter and the slice's fill data
  l2_stage_t: enum { NONE, AT_L2, FILL_HEADER, FILL_DATA };

  ctl_op_t: enum { OP_INVALIDATE, OP_COMMIT };
  seq_phase_t: enum { IDLE, HEADER, WAIT };

  sequencer_rec: record
    busy: boolean;
    seq: boolean;
    phase: seq_phase_t;
    op: ctl_op_t;
    write_step: boolean;
    desc: desc_t;
  end;

  port_state_t: enum { P_IDLE, P_WAIT, P_ERROR_PENDING, P_OKAY, P_SLVERR };

  port_rec: record
    state: port_state_t;
    staging: desc_t;
    op: ctl_op_t;
    value: desc_t;
    op_ended: boolean;
  end;

var
  slice: array[slice_t] of slice_rec;
  arbiter: arbiter_rec;
  l2: array[slice_t] of array[entry_t] of l2_stage_t;
  sequencer: sequencer_rec;
  port: port_rec;
  core_ready: boolean;
  resets_allowed: boolean;
  accepted: desc_t;

procedure reset_core();
begin
  for s: slice_t do
    undefine slice[s];
    for e: entry_t do
      slice[s].entry[e].state := FREE;
    end;
    slice[s].credits := CREDITS;
    slice[s].ctl := RUN;
    slice[s].done := false;
    slice[s].desc := 0;
    slice[s].stale := false;
    undefine slice[s].header;
    slice[s].header.valid := false;
    undefine slice[s].data;
    slice[s].data.valid := false;
    slice[s].op_pending := false;
    slice[s].busy := false;
    arbiter.buffered[s] := 0;
    arbiter.credit_return[s] := 0;
    for e: entry_t do
      l2[s][e] := NONE;
    end;
  end;
  undefine arbiter.buffer;
  undefine arbiter.last;
  undefine sequencer;
  sequencer.busy := false;
  sequencer.seq := false;
  sequencer.phase := IDLE;
end;

function quiet(s: slice_t): boolean;
begin
  return forall e: entry_t do slice[s].entry[e].state = FREE end;
end;

startstate "power on"
begin
  reset_core();
  undefine port;
  port.state := P_IDLE;
  port.staging := 0;
  undefine accepted;
  core_ready := true;
  resets_allowed := true;
end;

-- Slice: allocate a tracker entry for a missing slab
ruleset s: slice_t; e: entry_t do
rule "slice allocates"
  core_ready &
  slice[s].entry[e].state = FREE &
  (slice[s].ctl = RUN | slice[s].busy)
==>
begin
  slice[s].entry[e].state := ALLOC;
  slice[s].entry[e].old := slice[s].op_pending | slice[s].busy;
end;
end;

-- Slice: send one request while it holds a credit
ruleset s: slice_t; e: entry_t do
rule "slice sends request"
  slice[s].entry[e].state = ALLOC & slice[s].credits > 0
==>
begin
  assert arbiter.buffered[s] < CREDITS "request without a free buffer entry";
  arbiter.buffer[s][arbiter.buffered[s]] := e;
  arbiter.buffered[s] := arbiter.buffered[s] + 1;
  slice[s].credits := slice[s].credits - 1;
  slice[s].entry[e].state := SENT;
end;
end;

-- Slice: the footprints left in its pipeline have gone
ruleset s: slice_t do
rule "slice pipeline empties"
  slice[s].busy
==>
begin
  slice[s].busy := false;
end;
end;

-- Arbiter: pass a request to L2, round robin between the two slices
ruleset s: slice_t do
rule "arbiter passes request"
  arbiter.buffered[s] > 0 &
  (isundefined(arbiter.last) | s != arbiter.last |
   forall t: slice_t do t = s | arbiter.buffered[t] = 0 end) &
  sequencer.phase != HEADER
==>
var
  e: entry_t;
begin
  e := arbiter.buffer[s][0];
  assert l2[s][e] = NONE "L2 ID outstanding twice";
  l2[s][e] := AT_L2;
  for i: buf_idx_t do
    if i + 1 < arbiter.buffered[s] then
      arbiter.buffer[s][i] := arbiter.buffer[s][i + 1];
    end;
  end;
  undefine arbiter.buffer[s][arbiter.buffered[s] - 1];
  arbiter.buffered[s] := arbiter.buffered[s] - 1;
  assert arbiter.credit_return[s] < CREDITS "more credits returned than sent";
  arbiter.credit_return[s] := arbiter.credit_return[s] + 1;
  arbiter.last := s;
end;
end;

-- Slice: take a credit on mreq_credit
ruleset s: slice_t do
rule "slice takes credit"
  arbiter.credit_return[s] > 0
==>
begin
  assert slice[s].credits < CREDITS "credit count above its start value";
  slice[s].credits := slice[s].credits + 1;
  arbiter.credit_return[s] := arbiter.credit_return[s] - 1;
end;
end;

-- L2: answer any outstanding request, the arbiter sends its fill header
ruleset s: slice_t; e: entry_t do
rule "L2 responds"
  l2[s][e] = AT_L2
==>
begin
  l2[s][e] := FILL_HEADER;
end;
end;

-- Slice: take a fill header
ruleset s: slice_t; e: entry_t do
rule "slice takes fill header"
  l2[s][e] = FILL_HEADER
==>
begin
  assert slice[s].entry[e].state = SENT "fill header for an entry with no request";
  slice[s].entry[e].state := FILLING;
  l2[s][e] := FILL_DATA;
end;
end;

-- Slice: take the fill data four cycles after its header
ruleset s: slice_t; e: entry_t do
rule "slice takes fill data"
  l2[s][e] = FILL_DATA
==>
begin
  assert slice[s].entry[e].state = FILLING "fill data for an entry with no header";
  if slice[s].entry[e].old then
    slice[s].stale := true;
  end;
  undefine slice[s].entry[e];
  slice[s].entry[e].state := FREE;
  l2[s][e] := NONE;
end;
end;

-- Slice: take a control header
ruleset s: slice_t; b: boolean do
rule "slice takes control header"
  slice[s].header.valid &
  (b -> slice[s].header.op != WRITE)
==>
var
  m: bc_rec;
begin
  m := slice[s].header;
  undefine slice[s].header;
  slice[s].header.valid := false;
  if m.op = WRITE then
    assert slice[s].ctl = SWEPT "commit write without a commit sweep";
    slice[s].ctl := WRITING;
    slice[s].data := m;
  else
    assert slice[s].ctl = RUN "control operation while another is in progress";
    slice[s].ctl := DRAIN;
    slice[s].sweep := m.op = SWEEP;
    slice[s].busy := b;
    slice[s].op_seq := m.seq;
  end;
end;
end;

-- Slice: take the descriptor word four cycles after the commit write
ruleset s: slice_t do
rule "slice takes descriptor data"
  slice[s].data.valid
==>
begin
  assert slice[s].ctl = WRITING "descriptor data without a commit write";
  assert slice[s].data.data = accepted "commit writes a word other than the one staged at COMMIT";
  slice[s].desc := slice[s].data.data;
  slice[s].done := slice[s].data.seq;
  slice[s].ctl := RUN;
  slice[s].step_done := true;
  undefine slice[s].sweep;
  undefine slice[s].data;
  slice[s].data.valid := false;
end;
end;

-- Slice: drained, clear the volume's bank entries and report done
ruleset s: slice_t do
rule "slice clears"
  slice[s].ctl = DRAIN & !slice[s].busy & quiet(s)
==>
begin
  slice[s].stale := false;
  slice[s].done := slice[s].op_seq;
  slice[s].step_done := true;
  slice[s].op_pending := false;
  if slice[s].sweep then
    slice[s].ctl := SWEPT;
  else
    slice[s].ctl := RUN;
    undefine slice[s].sweep;
  end;
  undefine slice[s].op_seq;
end;
end;

-- Control port: software stages a descriptor word
ruleset v: desc_t do
rule "port writes staging"
  port.state = P_IDLE & core_ready & !sequencer.busy
==>
begin
  port.staging := v;
end;
end;

-- Control port: COMMIT or INVALIDATE, taken by the sequencer in the same cycle
ruleset op: ctl_op_t do
rule "port starts operation"
  port.state = P_IDLE & core_ready & !sequencer.busy
==>
begin
  port.state := P_WAIT;
  port.op := op;
  port.value := port.staging;
  port.op_ended := false;
  sequencer.busy := true;
  sequencer.phase := HEADER;
  sequencer.op := op;
  sequencer.write_step := false;
  sequencer.desc := port.staging;
  accepted := port.staging;
  for s: slice_t do
    slice[s].op_pending := true;
    slice[s].stale := true;
    for e: entry_t do
      if slice[s].entry[e].state != FREE then
        slice[s].entry[e].old := true;
      end;
    end;
  end;
end;
end;

-- Sequencer: broadcast the next step with a new sequence bit
rule "sequencer sends header"
  sequencer.phase = HEADER
==>
var
  m: bc_rec;
begin
  sequencer.seq := !sequencer.seq;
  undefine m;
  m.valid := true;
  m.seq := sequencer.seq;
  if sequencer.op = OP_INVALIDATE then
    m.op := INVALIDATE;
  elsif !sequencer.write_step then
    m.op := SWEEP;
  else
    m.op := WRITE;
    m.data := sequencer.desc;
  end;
  for s: slice_t do
    assert !slice[s].header.valid "control header while the last one is on the bus";
    slice[s].step_done := false;
    slice[s].header := m;
  end;
  sequencer.phase := WAIT;
end;

-- Sequencer: every bc_done equals the sequence bit
rule "sequencer sees done"
  sequencer.phase = WAIT &
  forall s: slice_t do slice[s].done = sequencer.seq end
==>
begin
  assert forall s: slice_t do slice[s].step_done end "done seen before every slice completed the step";
  if sequencer.op = OP_COMMIT & !sequencer.write_step then
    sequencer.write_step := true;
    sequencer.phase := HEADER;
  else
    sequencer.busy := false;
    sequencer.phase := IDLE;
    undefine sequencer.op;
    undefine sequencer.write_step;
    undefine sequencer.desc;
    undefine accepted;
    if port.state = P_WAIT then
      port.op_ended := true;
    end;
  end;
end;

-- Control port: write response once the operation has ended
rule "port responds"
  port.state = P_WAIT & core_ready & !sequencer.busy
==>
begin
  assert port.op_ended "write response before the operation ended";
  assert forall s: slice_t do !slice[s].stale end "old bank entry left after the operation";
  if port.op = OP_COMMIT then
    assert forall s: slice_t do slice[s].desc = port.value end "commit wrote another descriptor";
  end;
  port.state := P_OKAY;
end;

rule "port responds with error"
  port.state = P_ERROR_PENDING & core_ready
==>
begin
  assert forall s: slice_t do slice[s].desc = 0 & !slice[s].stale end "state after SLVERR is not that after reset";
  port.state := P_SLVERR;
end;

rule "port response taken"
  port.state = P_OKAY | port.state = P_SLVERR
==>
begin
  port.state := P_IDLE;
  undefine port.op;
  undefine port.value;
  undefine port.op_ended;
end;

-- Core reset: the L2 fabric is reset with it
rule "rst_n"
  resets_allowed
==>
begin
  reset_core();
  undefine accepted;
  core_ready := false;
  if port.state = P_WAIT then
    port.state := P_ERROR_PENDING;
    undefine port.op;
    undefine port.value;
    undefine port.op_ended;
  end;
end;

rule "core ready after clear"
  !core_ready
==>
begin
  core_ready := true;
end;

-- Control port reset alone: the sequencer goes on
rule "axil_aresetn"
  resets_allowed
==>
begin
  undefine port;
  port.state := P_IDLE;
  port.staging := 0;
end;

-- Stop the resets for good, so that the liveness check cannot reach a quiet
-- unit through a reset
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

invariant "each credit is held by the slice, a buffer entry or a return"
  forall s: slice_t do
    slice[s].credits + arbiter.buffered[s] + arbiter.credit_return[s] = CREDITS
  end;

invariant "a sent entry is in exactly one place"
  forall s: slice_t do forall e: entry_t do
    (slice[s].entry[e].state = SENT) ->
      (exists i: buf_idx_t do i < arbiter.buffered[s] & arbiter.buffer[s][i] = e end) !=
      (l2[s][e] = AT_L2 | l2[s][e] = FILL_HEADER)
  end end;

invariant "a request is outstanding only for its own entry"
  forall s: slice_t do forall e: entry_t do
    (l2[s][e] = AT_L2 | l2[s][e] = FILL_HEADER) -> slice[s].entry[e].state = SENT
  end end;

invariant "fill data is on the bus only for a filling entry"
  forall s: slice_t do forall e: entry_t do
    (slice[s].entry[e].state = FILLING) = (l2[s][e] = FILL_DATA)
  end end;

invariant "no old line once a slice has completed the operation"
  forall s: slice_t do
    !slice[s].op_pending ->
      (!slice[s].stale & forall e: entry_t do slice[s].entry[e].state = FREE | !slice[s].entry[e].old end)
  end;

invariant "only the sequencer's operation is in the slices"
  forall s: slice_t do
    (slice[s].ctl != RUN | slice[s].op_pending) -> sequencer.busy
  end;

liveness "operations end and misses are answered"
  core_ready & port.state = P_IDLE & !sequencer.busy &
  forall s: slice_t do quiet(s) & slice[s].ctl = RUN end;
