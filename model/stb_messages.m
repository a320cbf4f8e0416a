-- ============================================================================
-- stb_messages.m    Message model of store buffer, combining and crossing
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  THREADS      : 2;
  DEPTH        : 2;
  LINES        : 2;
  CHUNKS       : 2;
  BYTES        : 1;
  MASKS        : 1;
  ENTRIES      : 2;
  SLOTS        : 2;
  CREDITS      : 1;
  SKID         : 2;
  STORES       : 3;
  LINES_OUT    : 4;
  CORE_RESETS  : 1;
  L2_RESETS    : 1;
  CORE_FLUSHES : 1;
  FLUSHES      : 2;
  FLUSH_CORE_RESETS : 0;
  FLUSH_L2_RESETS   : 1;
  FIRST_RUN    : 0;
  LAST_RUN     : 1;
  FAULT        : 0;

type
  thread_t   : 0..THREADS-1;
  index_t    : 0..DEPTH-1;
  depth_t    : 0..DEPTH;
  line_t     : 0..LINES-1;
  chunk_t    : 0..CHUNKS-1;
  byte_t     : 0..BYTES-1;
  offset_t   : 0..CHUNKS*BYTES-1;
  entry_t    : 0..ENTRIES-1;
  path_t     : 0..SKID;
  pointer_t  : 0..2*SLOTS-1;
  slot_t     : 0..SLOTS-1;
  credit_t   : 0..CREDITS;
  value_t    : 0..1;
  mask_t     : array [byte_t] of boolean;
  line_mask_t: array [offset_t] of boolean;

  store_state_t : enum { FREE, COMMITTED, GRANTED, MERGED };
  line_state_t  : enum { IDLE, OPEN, CLOSING, WRITING };

  store_t : record
    state     : store_state_t;
    line      : line_t;
    chunk     : chunk_t;
    mask      : mask_t;
    data      : value_t;
    older     : boolean;
    older_index : index_t;
    pending_older : depth_t;
    entry     : entry_t;
  end;

  line_entry_t : record
    state     : line_state_t;
    tag       : line_t;
    valid     : line_mask_t;
    data      : value_t;
    count     : path_t;
    before    : array [entry_t] of boolean;
  end;

  slot_entry_t : record
    watched   : boolean;
    data      : value_t;
  end;

  tracker_t : record
    busy        : boolean;
    counting    : boolean;
    remaining   : 0..ENTRIES;
    target      : pointer_t;
    -- ghosts
    ahead       : 0..SLOTS+ENTRIES;
    fence_known : boolean;
    fence_value : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  queue        : array [thread_t] of array [index_t] of store_t;
  tail         : array [thread_t] of index_t;
  grant        : array [thread_t] of index_t;
  merge        : array [thread_t] of index_t;
  release      : array [thread_t] of index_t;

  path         : array [0..SKID-1] of thread_t;
  path_count   : path_t;
  merged_count : path_t;

  lines        : array [entry_t] of line_entry_t;
  close_order  : array [entry_t] of entry_t;
  close_count  : 0..ENTRIES;

  slots        : array [slot_t] of slot_entry_t;
  write_pointer      : pointer_t;
  read_pointer       : pointer_t;
  write_pointer_seen : pointer_t;
  read_pointer_seen  : pointer_t;
  sending      : boolean;
  beat         : chunk_t;
  credits      : credit_t;
  credits_owed : credit_t;

  core_pin     : boolean;
  core_reset   : boolean;
  l2_pin       : boolean;
  l2_sync      : boolean;
  l2_reset     : boolean;
  l2_pin_seen  : boolean;
  request      : boolean;
  request_seen : boolean;
  acknowledge  : boolean;
  acknowledge_seen : boolean;
  hold_seen    : boolean;
  l2_told      : boolean;
  l2_echoed    : boolean;
  stores_left  : 0..LINES_OUT;
  flushes_left : 0..FLUSHES;
  tracker      : array [thread_t] of tracker_t;
  core_resets_left : 0..CORE_RESETS;
  l2_resets_left   : 0..L2_RESETS;

  crossing     : boolean;
  completion   : boolean;
  watch_line   : line_t;
  watch_chunk  : chunk_t;
  watch_byte   : byte_t;
  l1_image     : value_t;
  l2_image     : value_t;
  image_known  : boolean;
  thread_pending : array [thread_t] of depth_t;
  thread_last  : array [thread_t] of value_t;
  one_sided    : boolean;
  cleared      : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_index(i : index_t) : index_t;
begin
  return (i + 1) % DEPTH;
end;

function next_pointer(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2*SLOTS);
end;

function distance(first : pointer_t; last : pointer_t) : pointer_t;
begin
  return (last + 2*SLOTS - first) % (2*SLOTS);
end;

function offset(c : chunk_t; b : byte_t) : offset_t;
begin
  return c*BYTES + b;
end;

function watched(line : line_t; chunk : chunk_t; mask : mask_t) : boolean;
begin
  return line = watch_line & chunk = watch_chunk & mask[watch_byte];
end;

function line_full(e : entry_t) : boolean;
begin
  return forall o : offset_t do lines[e].valid[o] end;
end;

function open_line(line : line_t) : boolean;
begin
  return exists e : entry_t do lines[e].state = OPEN & lines[e].tag = line end;
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do lines[e].state = IDLE end;
end;

function watched_in_line(e : entry_t) : boolean;
begin
  return lines[e].state != IDLE & lines[e].tag = watch_line
       & lines[e].valid[offset(watch_chunk, watch_byte)];
end;

function watched_in_slot(s : slot_t) : boolean;
begin
  return slots[s].watched;
end;

-- ----------------------------------------------------------------------------
-- Clearing
-- ----------------------------------------------------------------------------

procedure clear_store(t : thread_t; i : index_t);
begin
  undefine queue[t][i];
  queue[t][i].state := FREE;
end;

procedure clear_line(e : entry_t);
begin
  undefine lines[e];
  lines[e].state := IDLE;
  for f : entry_t do
    lines[e].before[f] := false;
  end;
  for f : entry_t do
    if lines[f].state != IDLE then
      lines[f].before[e] := false;
    end;
  end;
end;

procedure close_line(e : entry_t);
begin
  assert lines[e].state = OPEN "closing a line that is not open";
  lines[e].state := CLOSING;
  close_order[close_count] := e;
  close_count := close_count + 1;
end;

procedure clear_tracker(t : thread_t);
begin
  undefine tracker[t];
  tracker[t].busy := false;
end;

procedure take_core_reset();
begin
  for e : entry_t do
    if watched_in_line(e) then
      image_known := false;
    end;
    clear_line(e);
  end;
  undefine close_order;
  close_count := 0;
  for t : thread_t do
    for i : index_t do
      -- a merged store may already sit in a written-out line
      if queue[t][i].state = MERGED
       & watched(queue[t][i].line, queue[t][i].chunk, queue[t][i].mask) then
        image_known := false;
      end;
      clear_store(t, i);
    end;
    tail[t] := 0;
    grant[t] := 0;
    merge[t] := 0;
    release[t] := 0;
    thread_pending[t] := 0;
    undefine thread_last[t];
  end;
  undefine path;
  path_count := 0;
  merged_count := 0;
  for t : thread_t do
    clear_tracker(t);
  end;
  core_reset := true;
end;

procedure take_l2_reset();
begin
  sending := false;
  undefine beat;
  credits := CREDITS;
  l2_reset := true;
end;

procedure drop_fifo();
begin
  for k : 0..SLOTS-1 do
    if k < distance(read_pointer, write_pointer)
     & watched_in_slot((read_pointer + k) % SLOTS) then
      image_known := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Flush completion
-- ----------------------------------------------------------------------------

procedure finish_flush(t : thread_t);
begin
  assert tracker[t].ahead = 0 "flush completed before its lines left";
  if !crossing & tracker[t].fence_known & image_known then
    assert l2_image = tracker[t].fence_value "flushed store missing from the L2";
  end;
  clear_tracker(t);
end;

-- The read pointer seen can step past the target, so a distance beyond the
-- FIFO size counts as passed. Fault 3 waits for equality only. The core run
-- has no FIFO, so its flush is complete when the last counted line is
-- written out.
procedure compare_pointers(t : thread_t);
var
  d : pointer_t;
begin
  if crossing then
    d := distance(read_pointer_seen, tracker[t].target);
    if d = 0 | (d > SLOTS & FAULT != 3) then
      finish_flush(t);
    end;
  else
    finish_flush(t);
  end;
end;

procedure start_compare(t : thread_t);
begin
  tracker[t].counting := false;
  undefine tracker[t].remaining;
  tracker[t].target := write_pointer;
  if crossing then
    assert distance(read_pointer_seen, write_pointer) <= SLOTS "flush target beyond the FIFO";
  end;
  compare_pointers(t);
end;

procedure line_done();
begin
  for t : thread_t do
    if tracker[t].busy & !crossing & tracker[t].ahead > 0 then
      tracker[t].ahead := tracker[t].ahead - 1;
    end;
  end;
  for t : thread_t do
    if tracker[t].busy & tracker[t].counting then
      assert tracker[t].remaining > 0 "line done with no flushed line left";
      tracker[t].remaining := tracker[t].remaining - 1;
      if tracker[t].remaining = 0 then
        start_compare(t);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: both resets asserted, request and acknowledge random
-- ----------------------------------------------------------------------------

-- Run 0 is the core side and run 1 the crossing. Run 2 (built separately)
-- feeds the crossing from combining lines without stores and tracks flushes.

ruleset run : FIRST_RUN..LAST_RUN; start_request : boolean; start_acknowledge : boolean;
        chunk : chunk_t do
startstate "power on"
  crossing := run != 0;
  completion := run = 2;
  for t : thread_t do
    for i : index_t do
      clear_store(t, i);
    end;
    tail[t] := 0;
    grant[t] := 0;
    merge[t] := 0;
    release[t] := 0;
    thread_pending[t] := 0;
    undefine thread_last[t];
  end;
  undefine path;
  path_count := 0;
  merged_count := 0;
  for e : entry_t do
    undefine lines[e];
    lines[e].state := IDLE;
    for f : entry_t do
      lines[e].before[f] := false;
    end;
  end;
  undefine close_order;
  close_count := 0;
  undefine slots;
  write_pointer := 0;
  read_pointer := 0;
  write_pointer_seen := 0;
  read_pointer_seen := 0;
  sending := false;
  undefine beat;
  credits := CREDITS;
  credits_owed := 0;

  core_pin := true;
  core_reset := true;
  l2_pin := crossing;
  l2_sync := crossing;
  l2_reset := crossing;
  l2_pin_seen := crossing;
  request := crossing & !completion & start_request;
  request_seen := crossing & !completion & start_request;
  acknowledge := crossing & !completion & start_acknowledge;
  acknowledge_seen := crossing & !completion & start_acknowledge;
  hold_seen := crossing;
  l2_told := crossing;
  l2_echoed := crossing;
  if crossing then
    stores_left := LINES_OUT;
  else
    stores_left := STORES;
  end;
  if completion then
    core_resets_left := FLUSH_CORE_RESETS;
    l2_resets_left := FLUSH_L2_RESETS;
    flushes_left := FLUSHES;
  else
    core_resets_left := CORE_RESETS;
    l2_resets_left := L2_RESETS;
    flushes_left := CORE_FLUSHES;
  end;
  for t : thread_t do
    undefine tracker[t];
    tracker[t].busy := false;
  end;

  watch_line := 0;
  watch_chunk := (completion ? 0 : chunk);
  watch_byte := 0;
  l1_image := 0;
  l2_image := 0;
  image_known := true;
  one_sided := false;
  cleared := !crossing;
endstartstate;
end;

-- ----------------------------------------------------------------------------
-- Commit
-- ----------------------------------------------------------------------------

function decode(m : 0..MASKS) : mask_t;
var
  mask : mask_t;
  v : 0..MASKS;
begin
  v := m;
  for b : byte_t do
    mask[b] := v % 2 = 1;
    v := v / 2;
  end;
  return mask;
end;

ruleset t : thread_t; line : line_t; chunk : chunk_t;
        m : 1..MASKS; data : value_t do
rule "commit"
  !crossing & !core_pin & !core_reset & queue[t][tail[t]].state = FREE & stores_left > 0
  & !tracker[t].busy
  & (data = 0 | watched(line, chunk, decode(m)))
==>
var
  other : thread_t;
  i : index_t;
  mask : mask_t;
begin
  other := 1 - t;
  i := tail[t];
  mask := decode(m);
  stores_left := stores_left - 1;
  queue[t][i].state := COMMITTED;
  queue[t][i].line := line;
  queue[t][i].chunk := chunk;
  queue[t][i].mask := mask;
  if watched(line, chunk, mask) then
    queue[t][i].data := data;
    thread_pending[t] := thread_pending[t] + 1;
    thread_last[t] := data;
  end;

  -- order record from the other queue after this step's grant
  queue[t][i].pending_older := 0;
  for j : index_t do
    if queue[other][j].state = COMMITTED then
      queue[t][i].pending_older := queue[t][i].pending_older + 1;
    end;
  end;
  queue[t][i].older := queue[t][i].pending_older > 0;
  if queue[t][i].older then
    queue[t][i].older_index := (tail[other] + DEPTH - 1) % DEPTH;
  end;

  tail[t] := next_index(i);
end;
end;

-- ----------------------------------------------------------------------------
-- Load: forwarding snapshot
-- ----------------------------------------------------------------------------

ruleset t : thread_t; line : line_t; chunk : chunk_t; m : 1..MASKS do
rule "load"
  !core_pin & !core_reset
==>
var
  request_mask : mask_t;
  any_cover : mask_t;
  picked : boolean;
  pick : index_t;
  replay : boolean;
  hit : boolean;
  i : index_t;
begin
  request_mask := decode(m);
  for b : byte_t do
    any_cover[b] := false;
  end;
  picked := false;

  -- youngest covering entry, from the tail back
  i := tail[t];
  for k : index_t do
    i := (i + DEPTH - 1) % DEPTH;
    if (queue[t][i].state = COMMITTED | queue[t][i].state = GRANTED
        | queue[t][i].state = MERGED)
     & queue[t][i].line = line & queue[t][i].chunk = chunk
     & exists b : byte_t do request_mask[b] & queue[t][i].mask[b] end then
      for b : byte_t do
        if queue[t][i].mask[b] then
          any_cover[b] := true;
        end;
      end;
      if !picked then
        picked := true;
        pick := i;
      end;
    end;
  end;

  replay := false;
  if picked then
    for b : byte_t do
      if request_mask[b] & any_cover[b] & !queue[t][pick].mask[b] then
        replay := true;
      end;
    end;
  end;

  -- watched byte against the thread's own pending stores
  if line = watch_line & chunk = watch_chunk & request_mask[watch_byte] & !replay then
    hit := picked & queue[t][pick].mask[watch_byte];
    if thread_pending[t] > 0 then
      assert hit "load missed a pending store of its thread";
      assert queue[t][pick].data = thread_last[t] "load forwarded a stale value";
    else
      assert !hit "load forwarded from a store already at the L1";
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Drain grant
-- ----------------------------------------------------------------------------

ruleset t : thread_t do
rule "grant"
  !core_reset & queue[t][grant[t]].state = COMMITTED & path_count < SKID
  & (open_line(queue[t][grant[t]].line) | free_entry())
==>
var
  other : thread_t;
  i : index_t;
  e : entry_t;
  found : boolean;
begin
  other := 1 - t;
  i := grant[t];

  assert !queue[t][i].older | queue[other][grant[other]].state = COMMITTED
    "head waits on an older store that does not exist";

  -- clear order flags that name this entry
  for j : index_t do
    if queue[other][j].state = COMMITTED then
      if queue[other][j].older & queue[other][j].older_index = i then
        queue[other][j].older := false;
        undefine queue[other][j].older_index;
      end;
      if queue[other][j].pending_older > 0 then
        queue[other][j].pending_older := queue[other][j].pending_older - 1;
      end;
    end;
  end;

  -- merge into the open line or allocate
  found := false;
  for f : entry_t do
    if lines[f].state = OPEN & lines[f].tag = queue[t][i].line then
      e := f;
      found := true;
    end;
  end;
  if !found then
    for f : entry_t do
      if !found & lines[f].state = IDLE then
        e := f;
        found := true;
      end;
    end;
    assert found "grant without a combining entry";
    lines[e].state := OPEN;
    lines[e].tag := queue[t][i].line;
    for o : offset_t do
      lines[e].valid[o] := false;
    end;
    lines[e].count := 0;
    for f : entry_t do
      lines[f].before[e] := lines[f].state != IDLE & f != e
                          & lines[f].tag = lines[e].tag;
      lines[e].before[f] := false;
    end;
  end;
  lines[e].count := lines[e].count + 1;
  for b : byte_t do
    if queue[t][i].mask[b] then
      lines[e].valid[offset(queue[t][i].chunk, b)] := true;
    end;
  end;
  if line_full(e) then
    close_line(e);
  end;

  queue[t][i].state := GRANTED;
  queue[t][i].entry := e;
  undefine queue[t][i].older;
  undefine queue[t][i].older_index;
  undefine queue[t][i].pending_older;
  path[path_count] := t;
  path_count := path_count + 1;
  grant[t] := next_index(i);
end;
end;

-- ----------------------------------------------------------------------------
-- Drain path: data into the combining entry, then the L1 transfer
-- ----------------------------------------------------------------------------

rule "combine write"
  !core_reset & merged_count < path_count
==>
var
  t : thread_t;
  i : index_t;
  e : entry_t;
begin
  t := path[merged_count];
  i := merge[t];
  e := queue[t][i].entry;
  assert queue[t][i].state = GRANTED "merging a store that is not granted";
  assert (lines[e].state = OPEN | lines[e].state = CLOSING)
       & lines[e].tag = queue[t][i].line & lines[e].count > 0
    "combining entry was reused under an in-flight store";
  lines[e].count := lines[e].count - 1;
  if watched(queue[t][i].line, queue[t][i].chunk, queue[t][i].mask) then
    lines[e].data := queue[t][i].data;
    image_known := true;
  end;
  queue[t][i].state := MERGED;
  undefine queue[t][i].entry;
  merge[t] := next_index(i);
  merged_count := merged_count + 1;
end;

rule "l1 transfer"
  !core_reset & merged_count > 0
==>
var
  t : thread_t;
  i : index_t;
begin
  t := path[0];
  i := release[t];
  assert queue[t][i].state = MERGED "l1 transfer of a store not merged";
  if watched(queue[t][i].line, queue[t][i].chunk, queue[t][i].mask) then
    l1_image := queue[t][i].data;
    thread_pending[t] := thread_pending[t] - 1;
    if thread_pending[t] = 0 then
      undefine thread_last[t];
    end;
  end;
  clear_store(t, i);
  release[t] := next_index(i);
  for k : 0..SKID-2 do
    if k + 1 < path_count then
      path[k] := path[k+1];
    else
      undefine path[k];
    end;
  end;
  undefine path[SKID-1];
  path_count := path_count - 1;
  merged_count := merged_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Combining: timeout and write-out
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
rule "timeout"
  !core_reset & lines[e].state = OPEN
==>
begin
  close_line(e);
end;
end;

rule "write-out start"
  !core_reset & close_count > 0
  & lines[close_order[0]].state = CLOSING & lines[close_order[0]].count = 0
  & (!crossing | distance(read_pointer_seen, write_pointer) < SLOTS)
==>
var
  e : entry_t;
begin
  e := close_order[0];
  assert forall f : entry_t do !lines[f].before[e] end
    "line leaves ahead of an older line of its address";
  lines[e].state := WRITING;
end;

rule "write-out finish"
  !core_reset & close_count > 0 & lines[close_order[0]].state = WRITING
==>
var
  e : entry_t;
  s : slot_t;
begin
  e := close_order[0];
  if crossing then
    s := write_pointer % SLOTS;
    assert distance(read_pointer, write_pointer) < SLOTS "FIFO slot written while unread";
    slots[s].watched := watched_in_line(e);
    if watched_in_line(e) then
      slots[s].data := lines[e].data;
    end;
    write_pointer := next_pointer(write_pointer);
  elsif watched_in_line(e) then
    l2_image := lines[e].data;
  end;
  clear_line(e);
  for k : 0..ENTRIES-2 do
    if k + 1 < close_count then
      close_order[k] := close_order[k+1];
    else
      undefine close_order[k];
    end;
  end;
  undefine close_order[ENTRIES-1];
  close_count := close_count - 1;
  line_done();
end;

-- ----------------------------------------------------------------------------
-- Crossing: lines from write-out
-- ----------------------------------------------------------------------------

ruleset watched : boolean; data : value_t do
rule "line written out"
  crossing & !completion & !core_reset & stores_left > 0 & (watched | data = 0)
  & distance(read_pointer_seen, write_pointer) < SLOTS
==>
var
  s : slot_t;
begin
  s := write_pointer % SLOTS;
  assert distance(read_pointer, write_pointer) < SLOTS "FIFO slot written while unread";
  slots[s].watched := watched;
  if watched then
    slots[s].data := data;
    l1_image := data;
    image_known := true;
  end;
  write_pointer := next_pointer(write_pointer);
  stores_left := stores_left - 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Completion run: lines opened without stores
-- ----------------------------------------------------------------------------

-- The run carries no data, so the watched line only serves as a second
-- address.
ruleset watched_line : boolean do
rule "line opens"
  completion & !core_reset & stores_left > 0 & free_entry()
  & !open_line(watched_line ? watch_line : (watch_line + 1) % LINES)
==>
var
  e : entry_t;
  found : boolean;
begin
  found := false;
  for f : entry_t do
    if !found & lines[f].state = IDLE then
      e := f;
      found := true;
    end;
  end;
  lines[e].state := OPEN;
  lines[e].tag := (watched_line ? watch_line : (watch_line + 1) % LINES);
  for o : offset_t do
    lines[e].valid[o] := false;
  end;
  lines[e].count := 0;
  for f : entry_t do
    lines[f].before[e] := lines[f].state != IDLE & f != e
                        & lines[f].tag = lines[e].tag;
    lines[e].before[f] := false;
  end;
  stores_left := stores_left - 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Flush: every open line closes, in entry order behind earlier closes
-- ----------------------------------------------------------------------------

ruleset t : thread_t do
rule "flush"
  (!crossing | completion) & !core_pin & !core_reset & !tracker[t].busy & flushes_left > 0
==>
var
  value : value_t;
  known : boolean;
  e : entry_t;
  u : thread_t;
  i : index_t;
  offsets : array [thread_t] of 0..SKID;
begin
  flushes_left := flushes_left - 1;

  -- watched byte of the youngest store granted so far
  if !crossing then
    known := image_known;
    value := l2_image;
    for k : 0..ENTRIES-1 do
      if k < close_count then
        e := close_order[k];
        if watched_in_line(e) & !isundefined(lines[e].data) then
          value := lines[e].data;
        end;
      end;
    end;
    for f : entry_t do
      if lines[f].state = OPEN & watched_in_line(f) & !isundefined(lines[f].data) then
        value := lines[f].data;
      end;
    end;
    for v : thread_t do
      offsets[v] := 0;
    end;
    for k : 0..SKID-1 do
      if k >= merged_count & k < path_count then
        u := path[k];
        i := (merge[u] + offsets[u]) % DEPTH;
        offsets[u] := offsets[u] + 1;
        if watched(queue[u][i].line, queue[u][i].chunk, queue[u][i].mask) then
          value := queue[u][i].data;
        end;
      end;
    end;
    tracker[t].fence_known := known;
    if known then
      tracker[t].fence_value := value;
    end;
  end;

  -- fault 2 leaves the last entry open
  for f : entry_t do
    if lines[f].state = OPEN & !(FAULT = 2 & f = ENTRIES-1) then
      close_line(f);
    end;
  end;

  tracker[t].busy := true;
  tracker[t].counting := true;
  tracker[t].remaining := close_count;
  if crossing then
    tracker[t].ahead := distance(read_pointer, write_pointer) + close_count;
  else
    tracker[t].ahead := close_count;
  end;

  -- fault 1 compares the pointers from the start
  if FAULT = 1 & crossing then
    tracker[t].counting := false;
    undefine tracker[t].remaining;
    tracker[t].target := (write_pointer + close_count) % (2*SLOTS);
    compare_pointers(t);
  elsif close_count = 0 then
    start_compare(t);
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Crossing: pointer synchronizers
-- ----------------------------------------------------------------------------

rule "write pointer to l2"
  crossing & write_pointer_seen != write_pointer
==>
begin
  if !l2_reset then
    assert distance(read_pointer, write_pointer) <= SLOTS
         & distance(read_pointer, write_pointer_seen)
           <= distance(read_pointer, write_pointer)
      "unexpected write pointer at the L2 side";
  end;
  write_pointer_seen := write_pointer;
end;

rule "read pointer to core"
  crossing & read_pointer_seen != read_pointer
==>
begin
  if !core_reset then
    assert distance(read_pointer, write_pointer) <= SLOTS
         & distance(read_pointer_seen, write_pointer) >= distance(read_pointer, write_pointer)
      "unexpected read pointer at the core side";
  end;
  read_pointer_seen := read_pointer;
  for t : thread_t do
    if tracker[t].busy & !tracker[t].counting then
      compare_pointers(t);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- L2 link and the L2 itself
-- ----------------------------------------------------------------------------

rule "line start"
  crossing & !l2_reset & !sending & write_pointer_seen != read_pointer & credits > 0
==>
begin
  assert distance(read_pointer, write_pointer) >= 1
       & distance(read_pointer, write_pointer) <= SLOTS
    "L2 side reads a slot that holds no line";
  sending := true;
  beat := 0;
  credits := credits - 1;
end;

rule "beat"
  crossing & !l2_reset & sending
==>
var
  s : slot_t;
begin
  s := read_pointer % SLOTS;
  if beat = watch_chunk & watched_in_slot(s) then
    l2_image := slots[s].data;
  end;
  if beat = CHUNKS - 1 then
    assert credits_owed < CREDITS "L2 holds more lines than credits";
    credits_owed := credits_owed + 1;
    for t : thread_t do
      if tracker[t].busy & tracker[t].ahead > 0 then
        tracker[t].ahead := tracker[t].ahead - 1;
      end;
    end;
    undefine slots[s];
    read_pointer := next_pointer(read_pointer);
    sending := false;
    undefine beat;
  else
    beat := beat + 1;
  end;
end;

rule "credit"
  crossing & !l2_pin & credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  if !l2_reset then
    assert credits < CREDITS "credit returned beyond the limit";
    credits := credits + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets and the joint clear
-- ----------------------------------------------------------------------------

rule "core pin assert"
  !core_pin & core_resets_left > 0
==>
begin
  core_pin := true;
  core_resets_left := core_resets_left - 1;
end;

rule "core reset takes"
  core_pin & !core_reset
==>
begin
  take_core_reset();
end;

rule "core pin release"
  core_pin & core_reset & cleared
==>
begin
  core_pin := false;
end;

rule "core reset ends"
  core_reset & !core_pin & !request
==>
begin
  core_reset := false;
end;

rule "l2 pin assert"
  crossing & !l2_pin & l2_resets_left > 0
==>
begin
  l2_pin := true;
  l2_told := false;
  l2_echoed := false;
  l2_resets_left := l2_resets_left - 1;
end;

rule "l2 reset takes"
  l2_pin & !l2_sync
==>
begin
  l2_sync := true;
  credits_owed := 0;
  if !l2_reset then
    take_l2_reset();
  end;
end;

-- The minimum reset length covers the round trip from the L2 reset
-- synchronizer through the core and back as hold.
rule "l2 pin release"
  l2_pin & l2_sync & cleared & l2_echoed
==>
begin
  l2_pin := false;
end;

rule "l2 synchronizer release"
  l2_sync & !l2_pin
==>
begin
  l2_sync := false;
end;

rule "l2 reset ends"
  l2_reset & !l2_sync & !request_seen & !hold_seen
==>
begin
  l2_reset := false;
end;

rule "l2 reset to core"
  l2_pin_seen != l2_sync | (l2_sync & !l2_told)
==>
begin
  l2_pin_seen := l2_sync;
  if l2_sync then
    l2_told := true;
  end;
end;

-- The L2 side stays in reset while it sees hold, so a clear request can
-- never reach it after it has left reset.
rule "hold to l2"
  crossing & (hold_seen != (l2_pin_seen | request) | (l2_told & l2_pin_seen & !l2_echoed))
==>
begin
  hold_seen := l2_pin_seen | request;
  if l2_told & l2_pin_seen then
    l2_echoed := true;
  end;
end;

-- Raised only while the acknowledge reads low, so that every clear is a
-- full four-phase handshake, also from a random start.
rule "clear request raise"
  core_reset & l2_pin_seen & !request & !acknowledge_seen
==>
begin
  drop_fifo();
  request := true;
  write_pointer := 0;
  one_sided := true;
end;

rule "clear request to l2"
  request_seen != request
==>
begin
  if request & !request_seen then
    assert !sending | l2_pin "clear request cuts a line the L2 is receiving";
    if !l2_reset then
      take_l2_reset();
    end;
  end;
  request_seen := request;
end;

rule "clear at l2"
  request_seen & !acknowledge & l2_reset
==>
begin
  if !request then
    error "clear acknowledged after the request fell";
  end;
  assert write_pointer = 0 "write pointer not held during the clear";
  read_pointer := 0;

  -- the acknowledge rises a cycle late so that the held write pointer has
  -- settled through its synchronizer
  write_pointer_seen := write_pointer;
  acknowledge := true;
  one_sided := false;
  cleared := true;
end;

rule "acknowledge to core"
  acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;

  -- the read pointer was cleared a cycle before the acknowledge rose
  if acknowledge then
    read_pointer_seen := read_pointer;
  end;
end;

rule "clear request drop"
  request & acknowledge_seen
==>
begin
  request := false;
end;

rule "acknowledge drop"
  acknowledge & !request_seen
==>
begin
  acknowledge := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "both pointers cleared or neither"
  one_sided -> (core_reset | l2_reset);

invariant "older flag matches the ghost count"
  forall t : thread_t do forall i : index_t do
    queue[t][i].state = COMMITTED
    -> queue[t][i].older = (queue[t][i].pending_older > 0)
  end end;

function rank(s : store_state_t) : 0..3;
begin
  switch s
  case MERGED:    return 3;
  case GRANTED:   return 2;
  case COMMITTED: return 1;
  else            return 0;
  end;
end;

invariant "thread order kept from release to tail"
  forall t : thread_t do forall k : 0..DEPTH-2 do
    rank(queue[t][(release[t] + k) % DEPTH].state)
    >= rank(queue[t][(release[t] + k + 1) % DEPTH].state)
  end end;

invariant "one head reads as older"
  (queue[0][grant[0]].state = COMMITTED & queue[1][grant[1]].state = COMMITTED)
  -> (!queue[0][grant[0]].older | !queue[1][grant[1]].older);

invariant "one open line per address"
  forall e : entry_t do forall f : entry_t do
    (e != f & lines[e].state = OPEN & lines[f].state = OPEN) -> lines[e].tag != lines[f].tag
  end end;

invariant "FIFO never overfull"
  !one_sided -> distance(read_pointer, write_pointer) <= SLOTS;

invariant "L2 image agrees with store order when drained"
  (image_known & !core_reset & !l2_reset & path_count = 0 & close_count = 0
   & write_pointer = read_pointer & !sending
   & forall e : entry_t do lines[e].state = IDLE end)
  -> l2_image = l1_image;

liveness "every store, closed line and flush drains"
  !core_reset & !l2_reset & path_count = 0 & close_count = 0
  & write_pointer = read_pointer & !sending
  & forall t : thread_t do !tracker[t].busy end
  & forall t : thread_t do forall i : index_t do
      queue[t][i].state = FREE
    end end;
