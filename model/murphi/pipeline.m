-- Slice pipeline model

const
  ENTRIES: 2;
  DEPTH: 3;
  SLABS: 3;
  CLEAR_CYCLES: 2;

  -- Edges from a fill header to the bank write of its line
  FILL_DELAY: 5;
  -- Edges from the bank write to the replay queue write of the line
  QUEUE_DELAY: 2;
  WAIT_LIMIT: 14;

type
  entry_t: 0..ENTRIES-1;
  slab_t: 0..SLABS-1;
  set_t: 0..1;
  slot_t: 0..1;
  qidx_t: 0..DEPTH-1;
  qcount_t: 0..DEPTH;
  age_t: 1..FILL_DELAY;
  late_t: 1..QUEUE_DELAY;
  stage_t: enum { IN, DESC, DREG, TILE, BANK, HIT, ORDER };

  -- Rank of a footprint among those not yet out, 0 for the oldest
  rank_t: 0..DEPTH;

  -- LOOK and SKIP before bank, MISS in bank and hit for a slab that needs an entry
  slot_state_t: enum { LOOK, SKIP, MISS, KNOWN, WAITING, UNALLOC };

  slot_rec: record
    state: slot_state_t;
    entry: entry_t;
  end;

  -- stale marks state read before the last control operation ended
  fp_rec: record
    valid: boolean;
    copy: boolean;
    rank: rank_t;
    stale: boolean;
    slab: array[slot_t] of slab_t;
    slot: array[slot_t] of slot_rec;
  end;

  -- HELD: freed by a fill on the last edge, not yet offered to order
  track_state_t: enum { FREE, HELD, REQUESTED, HEADER };

  track_rec: record
    state: track_state_t;
    slab: slab_t;
    stale: boolean;
  end;

  bank_rec: record
    valid: boolean;
    slab: slab_t;
    stale: boolean;
  end;

  -- Fill line on its way to the replay queue
  line_rec: record
    valid: boolean;
    entry: entry_t;
    slab: slab_t;
    stale: boolean;
  end;

  bus_op_t: enum { FILL, WRITE };

  bus_rec: record
    valid: boolean;
    op: bus_op_t;
    entry: entry_t;
  end;

  ctl_t: enum { RUN, DRAIN, CLEARING, SWEPT, WRITING };

  -- Footprint offered on fp_data, by the slabs of slots 0 and 1
  input_t: enum { NO_INPUT, FP_00, FP_01, FP_12, FP_22 };

  -- Broadcast header sampled on the edge, one fill value for each tracker entry
  header_t: enum { NO_HEADER, FILL_0, FILL_1, OP_INVALIDATE, OP_SWEEP, OP_WRITE };

var
  pipe: array[stage_t] of fp_rec;
  queue: array[qidx_t] of fp_rec;
  count: qcount_t;
  tracker: array[entry_t] of track_rec;
  bank: array[set_t] of bank_rec;
  bus: array[age_t] of bus_rec;
  late: array[late_t] of line_rec;
  fp_ready: boolean;
  reinject: boolean;
  credits: qcount_t;
  ctl: ctl_t;
  sweep: boolean;
  clear_left: 0..CLEAR_CYCLES;
  live: 0..DEPTH+1;
  wait_cycles: 0..WAIT_LIMIT;

function set_of(s: slab_t): set_t;
begin
  return s % 2;
end;

function outstanding(t: track_rec): boolean;
begin
  return t.state = REQUESTED | t.state = HEADER;
end;

function all_known(f: fp_rec): boolean;
begin
  return forall k: slot_t do f.slot[k].state = KNOWN end;
end;

function waits(f: fp_rec): boolean;
begin
  return exists k: slot_t do f.slot[k].state = WAITING | f.slot[k].state = UNALLOC end;
end;

function unallocated(f: fp_rec): boolean;
begin
  return exists k: slot_t do f.slot[k].state = UNALLOC end;
end;

function holds(f: fp_rec; e: entry_t): boolean;
begin
  return f.valid & exists k: slot_t do f.slot[k].state = WAITING & f.slot[k].entry = e end;
end;

function ahead(): qcount_t;
var
  n: 0..7;
begin
  n := 0;
  for s: stage_t do
    if s != ORDER & pipe[s].valid & !pipe[s].copy then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure empty(var f: fp_rec);
begin
  undefine f;
  f.valid := false;
end;

-- Take a fill line into every slot that waits for its entry
procedure forward(var f: fp_rec; l: line_rec);
begin
  if f.valid then
    for k: slot_t do
      if f.slot[k].state = WAITING & f.slot[k].entry = l.entry then
        assert l.slab = f.slab[k] "fill line is not the slot's slab";
        assert l.stale = f.stale "fill line read under another descriptor state";
        f.slot[k].state := KNOWN;
        undefine f.slot[k].entry;
      end;
    end;
  end;
end;

-- Move every footprint up one rank when the oldest leaves
procedure promote(var f: fp_rec);
begin
  if f.valid then
    assert f.rank > 0 "two results for one footprint";
    f.rank := f.rank - 1;
  end;
end;

-- Mark what was read before a control operation ended
procedure age_state();
begin
  for s: stage_t do
    if pipe[s].valid & s != IN then
      pipe[s].stale := true;
    end;
  end;
  for i: qidx_t do
    if i < count then
      queue[i].stale := true;
    end;
  end;
  for e: entry_t do
    if outstanding(tracker[e]) then
      tracker[e].stale := true;
    end;
  end;
  for l: late_t do
    if late[l].valid then
      late[l].stale := true;
    end;
  end;
  for i: set_t do
    if bank[i].valid then
      bank[i].stale := true;
    end;
  end;
end;

startstate "reset"
begin
  for s: stage_t do
    empty(pipe[s]);
  end;
  undefine queue;
  count := 0;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].state := FREE;
  end;
  for i: set_t do
    undefine bank[i];
    bank[i].valid := false;
  end;
  for a: age_t do
    undefine bus[a];
    bus[a].valid := false;
  end;
  for l: late_t do
    undefine late[l];
    late[l].valid := false;
  end;
  fp_ready := true;
  reinject := false;
  credits := DEPTH;
  ctl := RUN;
  undefine sweep;
  clear_left := 0;
  live := 0;
  wait_cycles := 0;
end;

-- One rising edge of clk with the inputs sampled on it
ruleset input: input_t; header: header_t do
rule "edge"
  (input != NO_INPUT -> fp_ready) &
  (header = FILL_0 -> tracker[0].state = REQUESTED) &
  (header = FILL_1 -> tracker[1].state = REQUESTED) &
  ((header = OP_INVALIDATE | header = OP_SWEEP) -> ctl = RUN) &
  (header = OP_WRITE -> ctl = SWEPT)
==>
var
  take: boolean;
  fill_header: boolean;
  act: bus_rec;
  before: array[entry_t] of track_rec;
  line: line_rec;
  grant: array[slot_t] of boolean;
  grant_entry: array[slot_t] of entry_t;
  nxt: array[stage_t] of fp_rec;
  moved: fp_rec;
  head_ready: boolean;
  drained: boolean;
  bank_write: boolean;
  desc_write: boolean;
  left: boolean;
  returned: 0..2;
  found: boolean;
  q: qidx_t;
  requested: boolean;
  inflight: boolean;
begin
  take := input != NO_INPUT;
  fill_header := header = FILL_0 | header = FILL_1;
  act := bus[FILL_DELAY];
  before := tracker;
  bank_write := false;
  desc_write := false;
  left := false;
  returned := 0;
  head_ready := count > 0 & all_known(queue[0]);
  drained := (forall s: stage_t do !pipe[s].valid end) & count = 0 & credits = DEPTH & !reinject &
             (forall e: entry_t do !outstanding(tracker[e]) end);

  -- Queue: the line of the bank write two edges ago reaches the waiting slots
  if late[QUEUE_DELAY].valid then
    assert !pipe[HIT].valid "replay queue write and fill line on one edge";
    for i: qidx_t do
      if i < count then
        forward(queue[i], late[QUEUE_DELAY]);
      end;
    end;
  end;

  -- Offer order the entries held back on the last edge
  for e: entry_t do
    if tracker[e].state = HELD then
      tracker[e].state := FREE;
    end;
  end;

  -- Fill: write the line, forward it into hit and order, hold the entry back
  undefine line;
  line.valid := false;
  if act.valid & act.op = FILL then
    assert tracker[act.entry].state = HEADER "fill data for an entry without a header";
    line.valid := true;
    line.entry := act.entry;
    line.slab := tracker[act.entry].slab;
    line.stale := tracker[act.entry].stale;
    forward(pipe[HIT], line);
    forward(pipe[BANK], line);
    bank[set_of(line.slab)].valid := true;
    bank[set_of(line.slab)].slab := line.slab;
    bank[set_of(line.slab)].stale := line.stale;
    undefine tracker[act.entry];
    tracker[act.entry].state := HELD;
    bank_write := true;
  end;

  if act.valid & act.op = WRITE then
    assert ctl = WRITING "descriptor data without a commit write";
    desc_write := true;
  end;

  -- Order: each slab without an entry takes the lowest entry free before the edge
  moved := pipe[HIT];
  for k: slot_t do
    grant[k] := false;
  end;
  if moved.valid then
    for k: slot_t do
      if moved.slot[k].state = MISS then
        if k = 1 & moved.slab[0] = moved.slab[1] & pipe[HIT].slot[0].state = MISS then
          moved.slot[1] := moved.slot[0];
        else
          found := false;
          for e: entry_t do
            if !found & before[e].state = FREE & tracker[e].state = FREE then
              found := true;
              assert !(exists i: qidx_t do i < count & holds(queue[i], e) end)
                "tracker entry reallocated while a queue entry waits for it";
              assert !holds(pipe[BANK], e) & !holds(moved, e)
                "tracker entry reallocated while a footprint in the pipeline waits for it";
              assert !(exists l: late_t do late[l].valid & late[l].entry = e end)
                "tracker entry reallocated before its line reached the replay queue";
              tracker[e].state := REQUESTED;
              tracker[e].slab := moved.slab[k];
              tracker[e].stale := moved.stale;
              moved.slot[k].state := WAITING;
              moved.slot[k].entry := e;
              grant[k] := true;
              grant_entry[k] := e;
            end;
          end;
          if !found then
            moved.slot[k].state := UNALLOC;
            undefine moved.slot[k].entry;
          end;
        end;
      end;
    end;
  end;

  -- Hit: a slab that matched nothing takes the grant of the footprint one ahead
  nxt[HIT] := pipe[BANK];
  if nxt[HIT].valid then
    for k: slot_t do
      if nxt[HIT].slot[k].state = MISS then
        for j: slot_t do
          if grant[j] & moved.slab[j] = nxt[HIT].slab[k] then
            nxt[HIT].slot[k].state := WAITING;
            nxt[HIT].slot[k].entry := grant_entry[j];
          end;
        end;
      end;
    end;
  end;

  -- Bank: bank read, merge compare with the tracker and the grants of the footprint two ahead
  nxt[BANK] := pipe[TILE];
  if nxt[BANK].valid then
    assert !bank_write & ctl != CLEARING "bank read and write on one edge";
    for k: slot_t do
      if nxt[BANK].slot[k].state = LOOK then
        if bank[set_of(nxt[BANK].slab[k])].valid & bank[set_of(nxt[BANK].slab[k])].slab = nxt[BANK].slab[k] then
          assert bank[set_of(nxt[BANK].slab[k])].stale = nxt[BANK].stale "bank entry read under another descriptor state";
          assert !(exists e: entry_t do outstanding(before[e]) & before[e].slab = nxt[BANK].slab[k] end) &
                 !(exists j: slot_t do grant[j] & moved.slab[j] = nxt[BANK].slab[k] end)
            "slab both resident and outstanding";
          nxt[BANK].slot[k].state := KNOWN;
        else
          nxt[BANK].slot[k].state := MISS;
          for e: entry_t do
            if outstanding(before[e]) & before[e].slab = nxt[BANK].slab[k] then
              nxt[BANK].slot[k].state := WAITING;
              nxt[BANK].slot[k].entry := e;
            end;
          end;
          if nxt[BANK].slot[k].state = MISS then
            for j: slot_t do
              if grant[j] & moved.slab[j] = nxt[BANK].slab[k] then
                nxt[BANK].slot[k].state := WAITING;
                nxt[BANK].slot[k].entry := grant_entry[j];
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Order: direct result, queue entry or re-injection result
  empty(nxt[ORDER]);
  if moved.valid then
    if moved.copy then
      found := false;
      for i: qidx_t do
        if i < count & !found & queue[i].rank = moved.rank then
          found := true;
          q := i;
        end;
      end;
      assert found "re-injected footprint has no queue entry";
      assert queue[q].stale = moved.stale "re-injection read another descriptor state";
      for k: slot_t do
        if moved.slot[k].state != SKIP then
          assert queue[q].slot[k].state = UNALLOC "re-injection overwrote a known slot";
          queue[q].slot[k] := moved.slot[k];
        end;
      end;
    elsif count = 0 & all_known(moved) then
      nxt[ORDER] := moved;
      undefine nxt[ORDER].slab;
      undefine nxt[ORDER].slot;
      returned := returned + 1;
    end;
  end;

  -- Out: one result a cycle, oldest first
  if pipe[ORDER].valid then
    assert !head_ready "direct result and queue head leave together";
    assert pipe[ORDER].rank = 0 "result out of order";
    left := true;
  elsif head_ready then
    assert queue[0].rank = 0 "result out of order";
    left := true;
    returned := returned + 1;
    for i: qidx_t do
      if i + 1 < count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[count - 1];
    count := count - 1;
  end;

  if moved.valid & !moved.copy & !nxt[ORDER].valid then
    assert count < DEPTH "replay queue overflow";
    queue[count] := moved;
    count := count + 1;
  end;

  -- Front stages
  nxt[TILE] := pipe[DREG];
  nxt[DREG] := pipe[DESC];
  nxt[DESC] := pipe[IN];
  if nxt[DESC].valid then
    assert !desc_write "descriptor read and write on one edge";
    nxt[DESC].stale := false;
  end;

  -- In: re-injection ahead of new input
  empty(nxt[IN]);
  if reinject then
    assert !take "re-injection and new input in one slot";
    found := false;
    for i: qidx_t do
      if i < count & !found & unallocated(queue[i]) then
        found := true;
        q := i;
      end;
    end;
    assert found "re-injection without a queue entry to look up";
    nxt[IN].valid := true;
    nxt[IN].copy := true;
    nxt[IN].rank := queue[q].rank;
    nxt[IN].slab := queue[q].slab;
    for k: slot_t do
      if queue[q].slot[k].state = UNALLOC then
        nxt[IN].slot[k].state := LOOK;
      else
        nxt[IN].slot[k].state := SKIP;
      end;
    end;
  elsif take then
    assert credits > 0 "footprint accepted without a queue credit";
    nxt[IN].valid := true;
    nxt[IN].copy := false;
    nxt[IN].rank := live;
    nxt[IN].slab[0] := (input = FP_12) ? 1 : ((input = FP_22) ? 2 : 0);
    nxt[IN].slab[1] := (input = FP_01) ? 1 : ((input = FP_00) ? 0 : 2);
    for k: slot_t do
      nxt[IN].slot[k].state := LOOK;
    end;
    live := live + 1;
  end;

  pipe := nxt;

  -- Rank the footprints again after a result
  if left then
    for s: stage_t do
      promote(pipe[s]);
    end;
    for i: qidx_t do
      if i < count then
        promote(queue[i]);
      end;
    end;
    live := live - 1;
  end;

  -- Queue credits
  credits := credits + returned - (take ? 1 : 0);

  -- Control operations
  if ctl = DRAIN & drained then
    ctl := CLEARING;
    clear_left := CLEAR_CYCLES;
  elsif ctl = CLEARING then
    clear_left := clear_left - 1;
    if clear_left = 0 then
      for i: set_t do
        undefine bank[i];
        bank[i].valid := false;
      end;
      if sweep then
        ctl := SWEPT;
      else
        ctl := RUN;
        age_state();
      end;
      undefine sweep;
    end;
  end;
  if desc_write then
    ctl := RUN;
    age_state();
  end;

  -- Carry the fill line toward the replay queue
  for l: late_t do
    if l > 1 then
      late[QUEUE_DELAY + 2 - l] := late[QUEUE_DELAY + 1 - l];
    end;
  end;
  late[1] := line;

  -- Take this edge's header
  for i: age_t do
    if i > 1 then
      bus[FILL_DELAY + 2 - i] := bus[FILL_DELAY + 1 - i];
    end;
  end;
  undefine bus[1];
  bus[1].valid := false;
  if fill_header then
    bus[1].valid := true;
    bus[1].op := FILL;
    bus[1].entry := (header = FILL_1) ? 1 : 0;
    tracker[bus[1].entry].state := HEADER;
  elsif header = OP_WRITE then
    ctl := WRITING;
    bus[1].valid := true;
    bus[1].op := WRITE;
  elsif header = OP_INVALIDATE | header = OP_SWEEP then
    ctl := DRAIN;
    sweep := header = OP_SWEEP;
  end;

  -- Re-inject while the oldest unallocated entry can get a tracker entry left free by this edge's grants
  reinject := (ctl = RUN | ctl = DRAIN) &
              !fill_header &
              (exists i: qidx_t do i < count & unallocated(queue[i]) end) &
              (exists e: entry_t do tracker[e].state = FREE end) &
              !(exists s: stage_t do pipe[s].valid & pipe[s].copy end);

  -- Registered ready
  fp_ready := ctl = RUN &
              !fill_header &
              !reinject &
              credits > 0 &
              (count = 0 | exists i: qidx_t do i < count & waits(queue[i]) end);

  -- Count cycles in which the oldest footprint waits on the slice alone
  requested := exists e: entry_t do tracker[e].state = REQUESTED end;
  inflight := count > 0 | exists s: stage_t do pipe[s].valid end;
  if left | !inflight then
    wait_cycles := 0;
  elsif !requested then
    assert wait_cycles < WAIT_LIMIT "footprint waits without an outstanding request";
    wait_cycles := wait_cycles + 1;
  end;
end;
end;

invariant "queue within its depth"
  count <= DEPTH;

invariant "credits cover the queue and the footprints ahead of it"
  credits + count + ahead() = DEPTH;

invariant "at most one re-injected copy in flight"
  forall s: stage_t do forall t: stage_t do
    (pipe[s].valid & pipe[s].copy & pipe[t].valid & pipe[t].copy) -> s = t
  end end;

invariant "every outstanding slab is held by one tracker entry"
  forall e: entry_t do forall f: entry_t do
    (e != f & outstanding(tracker[e]) & outstanding(tracker[f])) -> tracker[e].slab != tracker[f].slab
  end end;

liveness "every accepted footprint leaves"
  count = 0 & (forall s: stage_t do !pipe[s].valid end);

cover "DR-1: tracker full, two queued footprints wait for a third slab"
  (forall e: entry_t do tracker[e].state != FREE end) &
  (exists i: qidx_t do exists j: qidx_t do
     i < j & j < count & unallocated(queue[i]) & unallocated(queue[j])
   end end);
