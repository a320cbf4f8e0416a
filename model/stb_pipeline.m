-- ============================================================================
-- stb_pipeline.m    Cycle model of forwarding, drain grant and combining
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  DEPTH        : 2;
  LINES        : 2;
  BYTES        : 2;
  ENTRIES      : 2;
  OUTPUT       : 2;
  MAX_WEIGHT   : 2;
  REFILL       : 3;
  STORES       : 3;
  LONG_STORES  : 5;
  FIRST_RUN    : 0;
  LAST_RUN     : 1;
  LOADS        : 1;
  PATIENCE     : 4;
  FAULT        : 0;
  FLUSH_INPUT  : (LAST_RUN = 3 ? 1 : 0);

type
  thread_t   : 0..1;
  index_t    : 0..DEPTH-1;
  line_t     : 0..LINES-1;
  byte_t     : 0..BYTES-1;
  entry_t    : 0..ENTRIES-1;
  mask_t     : array [byte_t] of boolean;
  weight_t   : 1..MAX_WEIGHT;
  count_t    : 0..OUTPUT+1;
  age_t      : 0..REFILL;
  stage_t    : 0..5;

  store_t : record
    live          : boolean;
    granted       : boolean;
    line          : line_t;
    mask          : mask_t;
    older         : boolean;
    older_index   : index_t;
    pending_older : 0..DEPTH+1;
    generation    : boolean;
    release_age   : age_t;
  end;

  commit_t : record
    valid : boolean;
    line  : line_t;
    mask  : mask_t;
  end;

  flight_t : record
    thread : thread_t;
    index  : index_t;
    entry  : entry_t;
  end;

  line_state_t : enum { IDLE, OPEN, CLOSING };

  line_entry_t : record
    state : line_state_t;
    tag   : line_t;
    valid : mask_t;
    count : count_t;
  end;

  load_t : record
    stage          : stage_t;
    thread         : thread_t;
    line           : line_t;
    hit            : array [index_t] of boolean;
    any_cover      : mask_t;
    found          : boolean;
    pick           : index_t;
    pick_mask      : mask_t;
    pick_generation: boolean;
    read_generation: boolean;
    replay         : boolean;
    expect_found   : boolean;
    expect_pick    : index_t;
    expect_generation : boolean;
    expect_replay  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  queue        : array [thread_t] of array [index_t] of store_t;
  tail         : array [thread_t] of index_t;
  grant        : array [thread_t] of index_t;
  release      : array [thread_t] of index_t;
  commit_q     : array [thread_t] of commit_t;
  commit_ready : array [thread_t] of boolean;
  weight       : array [thread_t] of weight_t;
  refusals     : array [thread_t] of 0..MAX_WEIGHT;
  drainable_q  : array [thread_t] of boolean;

  read_stage   : boolean;
  read_store   : flight_t;
  output_queue : array [0..OUTPUT-1] of flight_t;
  output_count : count_t;
  l1_permit_q  : boolean;
  l1_valid     : boolean;

  lines        : array [entry_t] of line_entry_t;
  close_order  : array [entry_t] of entry_t;
  close_count  : 0..ENTRIES;
  write_out    : boolean;

  load         : load_t;
  stores_left  : 0..LONG_STORES;
  loads_left   : 0..LOADS;
  flush_commit_q : boolean;
  flush_q      : boolean;

  forwarding   : boolean;
  fairness     : boolean;
  waiting      : 0..PATIENCE;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_index(i : index_t) : index_t;
begin
  return (i + 1) % DEPTH;
end;

function previous_index(i : index_t) : index_t;
begin
  return (i + DEPTH - 1) % DEPTH;
end;

function decode(m : 1..3) : mask_t;
var
  mask : mask_t;
begin
  mask[0] := m = 1 | m = 3;
  mask[1] := m = 2 | m = 3;
  return mask;
end;

function head_ready(t : thread_t) : boolean;
begin
  return queue[t][grant[t]].live & !queue[t][grant[t]].granted;
end;

function open_entry(line : line_t) : boolean;
begin
  return exists e : entry_t do lines[e].state = OPEN & lines[e].tag = line end;
end;

function free_entries() : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if lines[e].state = IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function ungranted(t : thread_t) : 0..DEPTH;
var
  n : 0..DEPTH;
begin
  n := 0;
  for i : index_t do
    if queue[t][i].live & !queue[t][i].granted then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure close_line(e : entry_t);
begin
  assert lines[e].state = OPEN "closing a line that is not open";
  lines[e].state := CLOSING;
  close_order[close_count] := e;
  close_count := close_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset run : FIRST_RUN..LAST_RUN do
startstate "reset"
  forwarding := run = 0;
  fairness := run = 2;
  for t : thread_t do
    for i : index_t do
      undefine queue[t][i];
      queue[t][i].live := false;
      queue[t][i].granted := false;
      queue[t][i].generation := false;
      queue[t][i].release_age := REFILL;
    end;
    tail[t] := 0;
    grant[t] := 0;
    release[t] := 0;
    undefine commit_q[t];
    commit_q[t].valid := false;
    commit_ready[t] := true;
    refusals[t] := 0;
    drainable_q[t] := false;
  end;
  weight[0] := 1;
  weight[1] := MAX_WEIGHT;
  read_stage := false;
  undefine read_store;
  undefine output_queue;
  output_count := 0;
  l1_permit_q := false;
  l1_valid := false;
  for e : entry_t do
    undefine lines[e];
    lines[e].state := IDLE;
  end;
  undefine close_order;
  close_count := 0;
  write_out := false;
  flush_commit_q := false;
  flush_q := false;
  undefine load;
  load.stage := 0;
  stores_left := (fairness ? LONG_STORES : STORES);
  loads_left := LOADS;
  waiting := 0;
endstartstate;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a commit per thread (0 = none, 1 = line 0 byte 0,
-- 2 = line 0 both bytes, 3 = line 1 both bytes), a load (0 = none, else
-- thread and line, both bytes, taken only while the thread has a store),
-- the L1 permission, the expiry of the oldest open line's timer, room in
-- the crossing FIFO for write-out and a flush handshake on a commit port.
--
-- Run 0 takes loads and sees a FIFO that always has room and timers that
-- always expire. Run 1 stalls the FIFO and timers freely but takes no load.
-- Run 2 (built separately) has more stores for the weight bound, with room
-- in the FIFO and no timeouts. Run 3 (built separately) is run 1 with a
-- flush free in every cycle on a port that commits no store. The flush
-- input exists only in run 3, to keep the other runs' rule count.

ruleset commit0 : 0..3; commit1 : 0..3;
        load_in : 0..2*LINES; l1_ready : boolean; expire : boolean; fifo_room : boolean;
        flush_in : 0..FLUSH_INPUT do
rule "clock"
  (flush_in = 0 | (commit0 = 0 & commit_ready[0]) | (commit1 = 0 & commit_ready[1]))
  & (commit0 = 0 | (commit_ready[0] & stores_left > 0))
  & (commit1 = 0 | (commit_ready[1] & stores_left > (commit0 = 0 ? 0 : 1)))
  & ((fifo_room & expire) | !forwarding)
  & ((fifo_room & !expire) | !fairness)
  & (load_in = 0 | (forwarding & load.stage = 0 & loads_left > 0
                    & (commit_q[(load_in - 1) / LINES].valid
                       | exists i : index_t do queue[(load_in - 1) / LINES][i].live end)))
==>
var
  granting     : boolean;
  winner       : thread_t;
  target       : entry_t;
  allocating   : boolean;
  granted_line : line_t;
  transfer     : boolean;
  transfer_store : flight_t;
  write        : array [thread_t] of boolean;
  write_index  : array [thread_t] of index_t;
  combine      : boolean;
  combine_entry: entry_t;
  expiring     : boolean;
  expiring_entry : entry_t;
  k            : index_t;
  pending      : 0..2;
  other        : thread_t;
  head_next    : index_t;
  room         : boolean;
  done_entry   : entry_t;
  line_ok      : array [thread_t] of boolean;
  head_line    : line_t;
  closes       : array [entry_t] of boolean;
  closing      : array [entry_t] of boolean;
  visible      : boolean;
  covered        : mask_t;
  youngest     : boolean;
  busy         : boolean;
begin
  -- ------------------------------------------------------------------
  -- Decisions of the cycle, from the current state
  -- ------------------------------------------------------------------

  -- drain grant
  granting := false;
  if drainable_q[0] & drainable_q[1] then
    granting := true;
    if refusals[1] >= weight[1] then
      winner := 1;
    elsif refusals[0] >= weight[0] then
      winner := 0;
    elsif !queue[1][grant[1]].older then
      winner := 1;
    else
      winner := 0;
    end;
    if !queue[0][grant[0]].older then
      if refusals[1] < weight[1] then
        winner := 0;
      end;
    end;
    assert !(queue[0][grant[0]].older & queue[1][grant[1]].older)
      "neither head reads as older";
  elsif drainable_q[0] then
    granting := true;
    winner := 0;
  elsif drainable_q[1] then
    granting := true;
    winner := 1;
  end;

  -- combining entry of the grant
  allocating := false;
  if granting then
    assert head_ready(winner) "grant to a head that is not valid";
    granted_line := queue[winner][grant[winner]].line;
    if open_entry(granted_line) then
      for e : entry_t do
        if lines[e].state = OPEN & lines[e].tag = granted_line then
          target := e;
        end;
      end;
    else
      assert free_entries() > 0 "grant with no combining entry";
      allocating := true;
      for e : entry_t do
        if lines[e].state = IDLE then
          target := e;
        end;
      end;
    end;
    assert output_count + (read_stage ? 1 : 0) < OUTPUT "grant with no room on the L1 path";
  end;

  -- timer expiry of the oldest open line
  expiring := false;
  if expire then
    for e : entry_t do
      if !expiring & lines[e].state = OPEN then
        expiring := true;
        expiring_entry := e;
      end;
    end;
  end;

  -- lines closing at this edge: timeout, flush of this cycle, or fill
  for e : entry_t do
    closing[e] := lines[e].state = OPEN & ((expiring & expiring_entry = e) | flush_q);
  end;
  if granting then
    closing[target] := closing[target]
      | forall b : byte_t do
          queue[winner][grant[winner]].mask[b] | (!allocating & lines[target].valid[b])
        end;
  end;

  -- combining half of the drainable test for the next cycle's heads; fault 1
  -- leaves the flush out of it
  for e : entry_t do
    closes[e] := closing[e];
  end;
  if FAULT = 1 & flush_q then
    for e : entry_t do
      closes[e] := lines[e].state = OPEN & expiring & expiring_entry = e;
    end;
    if granting then
      closes[target] := closes[target]
        | forall b : byte_t do
            queue[winner][grant[winner]].mask[b] | (!allocating & lines[target].valid[b])
          end;
    end;
  end;

  for t : thread_t do
    head_next := grant[t];
    if granting & winner = t then
      head_next := next_index(grant[t]);
    end;
    line_ok[t] := false;
    if queue[t][head_next].live then
      head_line := queue[t][head_next].line;
      for e : entry_t do
        if lines[e].state = OPEN & lines[e].tag = head_line & !closes[e] then
          line_ok[t] := true;
        end;
      end;
      if granting & granted_line = head_line & !closes[target] then
        line_ok[t] := true;
      end;
      if free_entries() >= 1 + (allocating ? 1 : 0) then
        line_ok[t] := true;
      end;
    end;
  end;

  -- L1 transfer of this cycle
  transfer := l1_valid;
  if transfer then
    transfer_store := output_queue[0];
  end;

  -- data of last cycle's grant into the combining macros
  combine := read_stage;
  if combine then
    combine_entry := read_store.entry;
  end;

  -- queue writes of the stores committed two edges ago
  for t : thread_t do
    write[t] := commit_q[t].valid;
    if write[t] then
      write_index[t] := tail[t];
      assert !queue[t][tail[t]].live & queue[t][tail[t]].release_age >= REFILL
        "queue entry refilled inside the refill window";
    end;
  end;

  -- ------------------------------------------------------------------
  -- Forwarding pipeline
  -- ------------------------------------------------------------------

  switch load.stage
  case 1:
    -- lane hits against the entries of this cycle
    for i : index_t do
      load.hit[i] := queue[load.thread][i].live & queue[load.thread][i].line = load.line;
    end;
    for b : byte_t do
      load.any_cover[b] := exists i : index_t do
        load.hit[i] & queue[load.thread][i].mask[b] end;
    end;
    load.stage := 2;
  case 2:
    -- youngest hit, circular from the tail
    load.found := false;
    k := tail[load.thread];
    for n : index_t do
      k := previous_index(k);
      if !load.found & load.hit[k] then
        load.found := true;
        load.pick := k;
      end;
    end;
    if load.found then
      load.pick_mask := queue[load.thread][load.pick].mask;
      load.pick_generation := queue[load.thread][load.pick].generation;
    end;
    load.stage := 3;
  case 3:
    -- macro address latch
    if load.found then
      assert !(write[load.thread] & write_index[load.thread] = load.pick)
        "macro row read and written at one edge";
      load.read_generation := queue[load.thread][load.pick].generation;
    end;
    load.stage := 4;
  case 4:
    load.replay := false;
    if load.found then
      for b : byte_t do
        if load.any_cover[b] & !load.pick_mask[b] then
          load.replay := true;
        end;
      end;
    end;
    load.stage := 5;
  case 5:
    -- response against the snapshot of the request cycle
    assert load.found = load.expect_found "forwarding hit differs from the request snapshot";
    if load.found then
      assert load.pick = load.expect_pick "forwarded from the wrong entry";
      assert load.pick_generation = load.expect_generation
           & load.read_generation = load.expect_generation
        "forwarded entry was refilled before its data was read";
      assert load.replay = load.expect_replay "replay differs from the request snapshot";
    end;
    undefine load;
    load.stage := 0;
  else
  end;

  -- new load: snapshot of exactly the stores it must see
  if load_in != 0 then
    load.thread := (load_in - 1) / LINES;
    load.line := (load_in - 1) % LINES;
    load.stage := 1;
    loads_left := loads_left - 1;
    load.expect_found := false;
    load.expect_replay := false;
    for b : byte_t do
      covered[b] := false;
    end;
    youngest := true;
    if commit_q[load.thread].valid & commit_q[load.thread].line = load.line then
      load.expect_found := true;
      load.expect_pick := tail[load.thread];
      load.expect_generation := !queue[load.thread][tail[load.thread]].generation;
      covered := commit_q[load.thread].mask;
      youngest := false;
    end;
    k := tail[load.thread];
    for n : index_t do
      k := previous_index(k);
      visible := queue[load.thread][k].live
               & !(transfer & transfer_store.thread = load.thread & transfer_store.index = k);
      if visible & queue[load.thread][k].line = load.line then
        if youngest then
          load.expect_found := true;
          load.expect_pick := k;
          load.expect_generation := queue[load.thread][k].generation;
          covered := queue[load.thread][k].mask;
          youngest := false;
        else
          for b : byte_t do
            if queue[load.thread][k].mask[b] & !covered[b] then
              load.expect_replay := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Next state
  -- ------------------------------------------------------------------

  -- L1 transfer releases its entry
  if transfer then
    assert transfer_store.index = release[transfer_store.thread] "store order broken at the L1";
    queue[transfer_store.thread][transfer_store.index].live := false;
    queue[transfer_store.thread][transfer_store.index].granted := false;
    undefine queue[transfer_store.thread][transfer_store.index].older;
    undefine queue[transfer_store.thread][transfer_store.index].older_index;
    undefine queue[transfer_store.thread][transfer_store.index].pending_older;
    queue[transfer_store.thread][transfer_store.index].release_age := 0;
    release[transfer_store.thread] := next_index(release[transfer_store.thread]);
    for n : 0..OUTPUT-2 do
      if n + 1 < output_count then
        output_queue[n] := output_queue[n+1];
      else
        undefine output_queue[n];
      end;
    end;
    undefine output_queue[OUTPUT-1];
    output_count := output_count - 1;
  end;
  for t : thread_t do
    for i : index_t do
      if !queue[t][i].live & queue[t][i].release_age < REFILL
       & !(transfer & transfer_store.thread = t & transfer_store.index = i) then
        queue[t][i].release_age := queue[t][i].release_age + 1;
        if queue[t][i].release_age = 2 then
          undefine queue[t][i].line;
          undefine queue[t][i].mask;
        end;
      end;
    end;
  end;

  -- write-out: one beat per line, freed at the edge after the read
  if write_out then
    done_entry := close_order[0];
    undefine lines[done_entry];
    lines[done_entry].state := IDLE;
    for n : 0..ENTRIES-2 do
      if n + 1 < close_count then
        close_order[n] := close_order[n+1];
      else
        undefine close_order[n];
      end;
    end;
    undefine close_order[ENTRIES-1];
    close_count := close_count - 1;
    write_out := false;
  elsif close_count > 0 & fifo_room then
    if lines[close_order[0]].count = 0 then
      assert !(combine & combine_entry = close_order[0]) "write-out reads a row being written";
      write_out := true;
    end;
  end;

  -- drain read stage into the combining buffer and the skid
  if combine then
    assert lines[combine_entry].count > 0 "combining count underflow";
    lines[combine_entry].count := lines[combine_entry].count - 1;
    assert output_count < OUTPUT "skid overflow";
    output_queue[output_count] := read_store;
    output_count := output_count + 1;
  end;
  read_stage := false;
  undefine read_store;

  -- grant: reserve at once, pointer and order flags
  if granting then
    other := 1 - winner;
    if allocating then
      lines[target].state := OPEN;
      lines[target].tag := granted_line;
      for b : byte_t do
        lines[target].valid[b] := false;
      end;
      lines[target].count := 0;
    end;
    lines[target].count := lines[target].count + 1;
    for b : byte_t do
      if queue[winner][grant[winner]].mask[b] then
        lines[target].valid[b] := true;
      end;
    end;
    read_stage := true;
    read_store.thread := winner;
    read_store.index := grant[winner];
    read_store.entry := target;
    queue[winner][grant[winner]].granted := true;
    undefine queue[winner][grant[winner]].older;
    undefine queue[winner][grant[winner]].older_index;
    undefine queue[winner][grant[winner]].pending_older;
    for i : index_t do
      if queue[other][i].live & !queue[other][i].granted then
        if queue[other][i].older & queue[other][i].older_index = grant[winner] then
          queue[other][i].older := false;
          undefine queue[other][i].older_index;
        end;
        if queue[other][i].pending_older > 0 then
          queue[other][i].pending_older := queue[other][i].pending_older - 1;
        end;
      end;
    end;
    grant[winner] := next_index(grant[winner]);
  end;

  -- timeout, flush and full lines close in entry order; a grant in the
  -- timeout or flush cycle merges first
  for e : entry_t do
    if closing[e] then
      close_line(e);
    end;
  end;

  -- flush in the commit register, then the flush flag
  flush_q := flush_commit_q;
  flush_commit_q := flush_in = 1;

  -- refusal counts
  if granting then
    other := 1 - winner;
    refusals[winner] := 0;
    if drainable_q[other] then
      assert refusals[other] < weight[other] "thread refused beyond its weight";
      refusals[other] := refusals[other] + 1;
    end;
  end;

  -- queue writes, order record taken after this edge's grant; thread 0
  -- is written first, so a same-edge store of thread 0 counts as older
  for t : thread_t do
    if write[t] then
      other := 1 - t;
      k := write_index[t];
      queue[t][k].live := true;
      queue[t][k].granted := false;
      queue[t][k].line := commit_q[t].line;
      queue[t][k].mask := commit_q[t].mask;
      queue[t][k].generation := !queue[t][k].generation;
      queue[t][k].pending_older := ungranted(other);
      queue[t][k].older := queue[t][k].pending_older > 0;
      if queue[t][k].older then
        queue[t][k].older_index := previous_index(tail[other]);
      else
        undefine queue[t][k].older_index;
      end;
      tail[t] := next_index(k);
    end;
  end;

  -- commit registers
  commit_q[0].valid := commit0 != 0;
  commit_q[1].valid := commit1 != 0;
  if commit0 != 0 then
    commit_q[0].line := commit0 / 3;
    commit_q[0].mask := decode(commit0 = 1 ? 1 : 3);
    stores_left := stores_left - 1;
  else
    undefine commit_q[0].line;
    undefine commit_q[0].mask;
  end;
  if commit1 != 0 then
    commit_q[1].line := commit1 / 3;
    commit_q[1].mask := decode(commit1 = 1 ? 1 : 3);
    stores_left := stores_left - 1;
  else
    undefine commit_q[1].line;
    undefine commit_q[1].mask;
  end;

  -- commit ready: the entry the next store will take must be free by its write
  for t : thread_t do
    pending := (commit_q[t].valid ? 1 : 0);
    k := (tail[t] + pending) % DEPTH;
    commit_ready[t] := !queue[t][k].live & queue[t][k].release_age >= REFILL - 1;
  end;

  -- progress: with the L1 ready, timers expiring and FIFO room, work may
  -- not wait long
  busy := close_count > 0 | output_count > 0 | read_stage
        | exists t : thread_t do commit_q[t].valid
            | exists i : index_t do queue[t][i].live end end;
  if granting | transfer | write_out | !busy then
    waiting := 0;
  elsif l1_ready & expire & fifo_room then
    assert waiting < PATIENCE "no progress while the environment allows it";
    waiting := waiting + 1;
  end;

  -- L1 permission, valid two cycles after ready
  l1_valid := l1_permit_q & output_count > 0;
  l1_permit_q := l1_ready;

  -- prefetched drainable test for the next cycle
  room := output_count + (read_stage ? 1 : 0) + 1 <= OUTPUT;
  for t : thread_t do
    drainable_q[t] := head_ready(t) & room & line_ok[t];
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "older flag matches the ghost count"
  forall t : thread_t do forall i : index_t do
    (queue[t][i].live & !queue[t][i].granted)
    -> queue[t][i].older = (queue[t][i].pending_older > 0)
  end end;

invariant "one head reads as older"
  (head_ready(0) & head_ready(1)) -> (!queue[0][grant[0]].older | !queue[1][grant[1]].older);

invariant "one open line per address"
  forall e : entry_t do forall f : entry_t do
    (e != f & lines[e].state = OPEN & lines[f].state = OPEN) -> lines[e].tag != lines[f].tag
  end end;

invariant "refusals within the weight"
  forall t : thread_t do refusals[t] <= weight[t] end;
