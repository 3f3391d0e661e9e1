const
  NB: 3;          -- buckets
  NS: 1;          -- slots per bucket
  NK: 2;          -- banks
  QD: 1;          -- bank queue entries
  NL: 2;          -- lanes
  NT: 6;          -- time modulus, a multiple of NB
  LATE_MAX: 3;    -- ages past the window up to this are late, the rest early
  MAXQ: 4;        -- closures waiting for the drain (rate of steps)
  HOLD: 1;        -- restart holds allocation and closure until the drain is empty

type
  time_t: 0..NT-1;
  bucket_t: 0..NB-1;
  slot_t: 0..NS-1;
  fill_t: 0..NS;
  bank_t: 0..NK-1;
  lane_t: 0..NL-1;
  depth_t: 0..NB-1;
  pend_t: 0..MAXQ+1;

  hit_t: record
    valid: boolean;
    time: time_t;
  end;

  write_t: record
    time: time_t;
    slot: slot_t;
  end;

  closure_t: record
    time: time_t;
    count: fill_t;
    by_restart: boolean;
    discarded: boolean;
  end;

  cell_t: record
    full: boolean;
    time: time_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
    time: time_t;
  end;

  drain_t: enum { IDLE, READING };

var
  -- ALLOCATOR
  now: time_t;
  depth: depth_t;
  hold: boolean;
  fill: array [bucket_t] of fill_t;
  closures: array [bucket_t] of pend_t;     -- closures of the bucket not yet released
  queue: array [0..MAXQ-1] of closure_t;
  queue_length: 0..MAXQ;

  -- LANES AND C1 (a sorted hit may wait any time before the allocator sees it)
  head: array [lane_t] of hit_t;
  sorting: array [lane_t] of hit_t;

  -- BANKS
  writes: array [bank_t] of array [0..QD-1] of write_t;
  write_count: array [bank_t] of 0..QD;
  read_request: array [bank_t] of request_t;
  sram: array [bucket_t] of array [slot_t] of cell_t;

  -- DRAIN
  drain: drain_t;
  frame: closure_t;
  issued: fill_t;
  received: fill_t;
  release: hit_t;

  -- REFERENCE STATE
  next_frame: time_t;

-- HELPERS

function age(t: time_t; n: time_t): time_t;
begin
  return (n - t + NT) % NT;
end;

function bank_of(b: bucket_t; s: slot_t): bank_t;
begin
  return (s + b) % NK;
end;

function busy(b: bucket_t): boolean;
begin
  return closures[b] > 0;
end;

function write_in_flight(t: time_t): boolean;
begin
  for k: bank_t do
    for i: 0..QD-1 do
      if i < write_count[k] then
        if writes[k][i].time = t then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure clear_hit(var h: hit_t);
begin
  h.valid := false;
  undefine h.time;
end;

procedure clear_cell(var c: cell_t);
begin
  c.full := false;
  undefine c.time;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.time;
end;

-- closure of the bucket of time t; a bucket that is still closed gets an empty closure
procedure close_bucket(t: time_t; restart: boolean);
var b: bucket_t;
begin
  b := t % NB;
  assert queue_length < MAXQ "closure queue overflow";
  if !restart then
    for i: 0..MAXQ-1 do
      if i < queue_length then
        if queue[i].time % NB = b then
          -- overrun: the earlier closure has not started
          assert !queue[i].by_restart "a restart closure was discarded";
          queue[i].count := 0;
          queue[i].discarded := true;
        endif;
      endif;
    endfor;
  endif;
  queue[queue_length].time := t;
  queue[queue_length].by_restart := restart;
  queue[queue_length].discarded := false;
  if busy(b) then
    queue[queue_length].count := 0;
  else
    queue[queue_length].count := fill[b];
  endif;
  queue_length := queue_length + 1;
  closures[b] := closures[b] + 1;
  fill[b] := 0;
end;

-- every time moves down by NB once now reaches NB, which keeps bucket numbers
-- and halves the states without changing any age or distance
procedure shift_time(var t: time_t);
begin
  t := (t - NB + NT) % NT;
end;

procedure fold_time();
begin
  if now >= NB then
    shift_time(now);
    shift_time(next_frame);
    for i: 0..MAXQ-1 do
      if i < queue_length then shift_time(queue[i].time); endif;
    endfor;
    for l: lane_t do
      if head[l].valid then shift_time(head[l].time); endif;
      if sorting[l].valid then shift_time(sorting[l].time); endif;
    endfor;
    for k: bank_t do
      for i: 0..QD-1 do
        if i < write_count[k] then shift_time(writes[k][i].time); endif;
      endfor;
      if read_request[k].valid then shift_time(read_request[k].time); endif;
    endfor;
    for b: bucket_t do
      for s: slot_t do
        if sram[b][s].full then shift_time(sram[b][s].time); endif;
      endfor;
    endfor;
    if drain = READING then shift_time(frame.time); endif;
    if release.valid then shift_time(release.time); endif;
  endif;
end;

-- LANES

-- hits of the current time, and early ones on lane 0; older ages come from
-- hits that wait while the time steps
ruleset l: lane_t; early: boolean do
rule "lane delivers a hit"
  !head[l].valid & (!early | l = 0)
==>
begin
  head[l].valid := true;
  if early then
    head[l].time := (now + 1) % NT;
  else
    head[l].time := now;
  endif;
end;
end;

-- C1 holds a head only while it is in the window and its bucket is busy
ruleset l: lane_t do
rule "group select passes a head"
  head[l].valid & !sorting[l].valid
  & !(age(head[l].time, now) <= NB-1 & (busy(head[l].time % NB) | hold))
==>
begin
  sorting[l] := head[l];
  clear_hit(head[l]);
end;
end;

-- ALLOCATOR

function sort_enabled(l: lane_t): boolean;
var b: bucket_t;
begin
  if !sorting[l].valid then return false; endif;
  b := sorting[l].time % NB;
  if hold | busy(b) | age(sorting[l].time, now) > depth | fill[b] = NS then
    return true;
  endif;
  return write_count[bank_of(b, fill[b])] < QD;
end;

ruleset l: lane_t do
rule "allocator sorts a hit"
  sort_enabled(l)
==>
var
  b: bucket_t;
  k: bank_t;
  s: fill_t;
begin
  b := sorting[l].time % NB;
  if hold | busy(b) | age(sorting[l].time, now) > depth then
    -- late, early, or closed since it passed group select
    clear_hit(sorting[l]);
  elsif fill[b] = NS then
    clear_hit(sorting[l]);
  else
    s := fill[b];
    k := bank_of(b, s);
    writes[k][write_count[k]].time := sorting[l].time;
    writes[k][write_count[k]].slot := s;
    write_count[k] := write_count[k] + 1;
    fill[b] := fill[b] + 1;
    clear_hit(sorting[l]);
  endif;
end;
end;

rule "time steps"
  hold | depth < NB-1 | queue_length < MAXQ
==>
begin
  now := (now + 1) % NT;
  if !hold then
    if depth < NB-1 then
      depth := depth + 1;
    else
      close_bucket((now - NB + NT) % NT, false);
    endif;
  endif;
  fold_time();
end;

ruleset jump: 0..1 do
rule "time restarts"
  hold | queue_length + depth + 1 <= MAXQ
==>
begin
  if !hold then
    for i: depth_t do
      if i <= depth then
        close_bucket((now - depth + i + NT) % NT, true);
      endif;
    endfor;
    if HOLD = 1 then
      hold := true;
    else
      depth := 0;
    endif;
  endif;
  now := (now + (jump = 0 ? 0 : NT - 2)) % NT;
  fold_time();
end;
end;

rule "window reopens"
  hold & queue_length = 0 & drain = IDLE & !release.valid
==>
begin
  for b: bucket_t do
    assert closures[b] = 0 "bucket still closed at reopen";
    assert fill[b] = 0 "bucket not empty at reopen";
  endfor;
  hold := false;
  depth := 0;
  next_frame := now;
end;

-- BANKS: A READ WINS OVER A QUEUED WRITE

ruleset k: bank_t do
rule "bank writes"
  write_count[k] > 0 & !read_request[k].valid
==>
var b: bucket_t;
begin
  b := writes[k][0].time % NB;
  assert !sram[b][writes[k][0].slot].full "write over a live hit";
  sram[b][writes[k][0].slot].full := true;
  sram[b][writes[k][0].slot].time := writes[k][0].time;
  for i: 0..QD-1 do
    if i + 1 < QD then
      writes[k][i] := writes[k][i+1];
    endif;
  endfor;
  undefine writes[k][QD-1];
  write_count[k] := write_count[k] - 1;
end;
end;

ruleset k: bank_t do
rule "bank reads"
  read_request[k].valid
==>
var b: bucket_t;
begin
  assert drain = READING "read data with no frame in progress";
  b := read_request[k].time % NB;
  assert read_request[k].time = frame.time "read data of another frame";
  assert sram[b][read_request[k].slot].full "drain read a slot before its write";
  assert sram[b][read_request[k].slot].time = frame.time "drain read a hit of another closure";
  clear_cell(sram[b][read_request[k].slot]);
  received := received + 1;
  clear_request(read_request[k]);
end;
end;

-- DRAIN

rule "drain takes a closure"
  drain = IDLE & queue_length > 0 & !write_in_flight(queue[0].time)
==>
begin
  assert queue[0].time = next_frame "frame out of closure order";
  assert busy(queue[0].time % NB) "drain took a bucket that is not closed";
  next_frame := (queue[0].time + 1) % NT;
  frame := queue[0];
  for i: 0..MAXQ-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[MAXQ-1];
  queue_length := queue_length - 1;
  drain := READING;
  issued := 0;
  received := 0;
end;

rule "drain issues a read"
  drain = READING & issued < frame.count
  & !read_request[bank_of(frame.time % NB, issued)].valid
==>
var k: bank_t;
begin
  k := bank_of(frame.time % NB, issued);
  read_request[k].valid := true;
  read_request[k].slot := issued;
  read_request[k].time := frame.time;
  issued := issued + 1;
end;

rule "drain releases the bucket"
  drain = READING & received = frame.count & !release.valid
==>
var b: bucket_t;
begin
  b := frame.time % NB;
  for s: slot_t do
    if sram[b][s].full then
      if sram[b][s].time = frame.time then
        assert frame.discarded "frame sent with an unread hit";
        clear_cell(sram[b][s]);
      endif;
    endif;
  endfor;
  assert !write_in_flight(frame.time) "frame sent with a write in flight";
  release.valid := true;
  release.time := frame.time;
  drain := IDLE;
  undefine frame;
  undefine issued;
  undefine received;
end;

rule "allocator takes the release"
  release.valid
==>
var b: bucket_t;
begin
  b := release.time % NB;
  assert closures[b] > 0 "release of a bucket that is not closed";
  closures[b] := closures[b] - 1;
  if closures[b] = 0 then
    for s: slot_t do
      assert !sram[b][s].full "bucket reopens with a hit in it";
    endfor;
  endif;
  clear_hit(release);
end;

-- RESET

startstate "reset"
begin
  now := 0;
  depth := 0;
  hold := false;
  for b: bucket_t do
    fill[b] := 0;
    closures[b] := 0;
    for s: slot_t do
      clear_cell(sram[b][s]);
    endfor;
  endfor;
  undefine queue;
  queue_length := 0;
  for l: lane_t do
    clear_hit(head[l]);
    clear_hit(sorting[l]);
  endfor;
  for k: bank_t do
    undefine writes[k];
    write_count[k] := 0;
    clear_request(read_request[k]);
  endfor;
  drain := IDLE;
  undefine frame;
  undefine issued;
  undefine received;
  clear_hit(release);
  next_frame := 0;
end;

-- PROPERTIES

invariant "a bucket is busy while any closure of it is unreleased"
  forall b: bucket_t do
    (closures[b] = 0) | fill[b] = 0
  endforall;

invariant "allocator and drain never own one bucket"
  drain = IDLE | busy(frame.time % NB);

-- every closure is sent once the lanes and the time stop: while work is
-- pending some action other than a hit or a time event is enabled, and those
-- actions alone cannot go on for ever
function internal_enabled(): boolean;
begin
  for l: lane_t do
    if sort_enabled(l) then return true; endif;
  endfor;
  for k: bank_t do
    if write_count[k] > 0 & !read_request[k].valid then return true; endif;
    if read_request[k].valid then return true; endif;
  endfor;
  if drain = IDLE & queue_length > 0 then
    if !write_in_flight(queue[0].time) then return true; endif;
  endif;
  if drain = READING then
    if issued < frame.count then
      if !read_request[bank_of(frame.time % NB, issued)].valid then return true; endif;
    endif;
    if received = frame.count & !release.valid then return true; endif;
  endif;
  if release.valid then return true; endif;
  if hold & queue_length = 0 & drain = IDLE & !release.valid then return true; endif;
  return false;
end;

invariant "no deadlock while closures wait"
  (queue_length = 0 & drain = IDLE & !release.valid & !hold
   & forall l: lane_t do !sorting[l].valid endforall
   & forall k: bank_t do write_count[k] = 0 endforall)
  | internal_enabled();
