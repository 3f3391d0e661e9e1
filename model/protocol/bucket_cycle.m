const
  NB: 3;          -- buckets
  NS: 2;          -- slots per bucket
  NK: 2;          -- banks
  QD: 2;          -- bank queue entries
  NG: 2;          -- groups, one hit each per cycle
  NT: 6;          -- time modulus, a multiple of NB
  LATE_MAX: 3;    -- ages past the window up to this are late, the rest early
  MAXPEND: 4;     -- closures that may wait for the drain (rate of steps)

type
  time_t: 0..NT-1;
  bucket_t: 0..NB-1;
  slot_t: 0..NS-1;
  fill_t: 0..NS;
  bank_t: 0..NK-1;
  group_t: 0..NG-1;
  depth_t: 0..NB-1;
  queue_t: 0..QD;
  count_t: 0..QD+NG;
  pend_t: 0..MAXPEND+1;
  class_t: enum { IN_WINDOW, LATE, EARLY };

  hit_t: record
    valid: boolean;
    time: time_t;
  end;

  sorted_t: record
    valid: boolean;
    time: time_t;
    class: class_t;
  end;

  write_t: record
    valid: boolean;
    time: time_t;
    slot: slot_t;
  end;

  cell_t: record
    full: boolean;
    time: time_t;
  end;

var
  -- TIME AND WINDOW
  now: time_t;
  depth: depth_t;
  hold: boolean;

  -- SLOT ALLOCATION PIPELINE
  c2: array [group_t] of hit_t;
  c3: array [group_t] of sorted_t;
  c4: array [group_t] of write_t;
  broadcast: array [group_t] of write_t;

  -- BUCKET STATE AND CLOSURE QUEUE
  fill: array [bucket_t] of fill_t;
  busy: array [bucket_t] of boolean;
  closed_time: time_t;
  head_time: time_t;
  release_time: time_t;
  safe_time: time_t;
  safe_seen: time_t;      -- safe_time of the cycle before: the offer follows it

  -- START GUARD
  barrier_active: boolean;
  barrier_time: time_t;
  barrier_count: array [bank_t] of count_t;
  popped: array [bank_t] of boolean;

  -- BANKS
  queue: array [bank_t] of array [0..QD-1] of write_t;
  queue_count: array [bank_t] of queue_t;
  sram: array [bucket_t] of array [slot_t] of cell_t;

  -- DRAIN
  reading: boolean;
  read_time: time_t;
  read_count: fill_t;
  read_next: fill_t;
  read_enable: array [bank_t] of boolean;
  read_slot: array [bank_t] of slot_t;
  read_time_reg: array [bank_t] of time_t;

  -- REFERENCE STATE
  ghost_pending: array [bucket_t] of pend_t;
  ghost_last: array [group_t] of write_t;   -- last slot a group took in a bucket still open
  ghost_frame: time_t;
  ghost_discarded: array [bucket_t] of hit_t;   -- closure whose hits an overrun discarded

-- HELPERS

function age(t: time_t; n: time_t): time_t;
begin
  return (n - t + NT) % NT;
end;

function classify(t: time_t; n: time_t; d: depth_t): class_t;
var a: time_t;
begin
  a := age(t, n);
  if a <= d then
    return IN_WINDOW;
  elsif a <= LATE_MAX then
    return LATE;
  else
    return EARLY;
  endif;
end;

function bank_of(b: bucket_t; s: slot_t): bank_t;
begin
  return (s + b) % NK;
end;

function pending(): 0..NT-1;
begin
  return (closed_time - head_time + 1 + NT) % NT;
end;

function safe_count(): 0..NT-1;
begin
  return (safe_seen - head_time + 1 + NT) % NT;
end;

function outstanding(): 0..NT-1;
begin
  return (head_time - release_time + NT) % NT;
end;

function closure_valid(): boolean;
begin
  return pending() > 0 & safe_count() > 0;
end;

procedure clear_hit(var h: hit_t);
begin
  h.valid := false;
  undefine h.time;
end;

procedure clear_sorted(var h: sorted_t);
begin
  h.valid := false;
  undefine h.time;
  undefine h.class;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.time;
  undefine w.slot;
end;

procedure clear_cell(var c: cell_t);
begin
  c.full := false;
  undefine c.time;
end;

-- a write of time t still on its way to a bank
function write_in_flight(t: time_t): boolean;
begin
  for g: group_t do
    if c4[g].valid then
      if c4[g].time = t then return true; endif;
    endif;
    if broadcast[g].valid then
      if broadcast[g].time = t then return true; endif;
    endif;
  endfor;
  for k: bank_t do
    for i: 0..QD-1 do
      if i < queue_count[k] then
        if queue[k][i].time = t then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- the environment does not let the drain fall more than MAXPEND closures behind
function time_event_allowed(event: 0..2): boolean;
begin
  if event = 1 then
    return hold | depth < NB-1 | pending() < MAXPEND;
  elsif event >= 2 then
    return !hold & pending() + depth + 1 <= MAXPEND;
  endif;
  return true;
end;

-- hits of the current time and of the oldest time in the window; late hits come
-- from hits that wait across steps
function hit_age(choice: 0..2): time_t;
begin
  if choice = 1 then return 0;
  else return NB-1;
  endif;
end;

function drain_free(): boolean;
begin
  return !reading | read_next = read_count;
end;

-- every time moves down by NB once now reaches NB, which keeps bucket numbers
-- and halves the states without changing any age or distance
procedure shift_time(var t: time_t);
begin
  t := (t - NB + NT) % NT;
end;

procedure shift_all();
begin
  shift_time(now);
  shift_time(closed_time);
  shift_time(head_time);
  shift_time(release_time);
  shift_time(safe_time);
  shift_time(safe_seen);
  shift_time(ghost_frame);
  if barrier_active then shift_time(barrier_time); endif;
  if reading then shift_time(read_time); endif;
  for k: bank_t do
    if read_enable[k] then shift_time(read_time_reg[k]); endif;
    for i: 0..QD-1 do
      if i < queue_count[k] then shift_time(queue[k][i].time); endif;
    endfor;
  endfor;
  for g: group_t do
    if c2[g].valid then shift_time(c2[g].time); endif;
    if c3[g].valid then shift_time(c3[g].time); endif;
    if c4[g].valid then shift_time(c4[g].time); endif;
    if broadcast[g].valid then shift_time(broadcast[g].time); endif;
    if ghost_last[g].valid then shift_time(ghost_last[g].time); endif;
  endfor;
  for i: bucket_t do
    for j: slot_t do
      if sram[i][j].full then shift_time(sram[i][j].time); endif;
    endfor;
    if ghost_discarded[i].valid then shift_time(ghost_discarded[i].time); endif;
  endfor;
end;

-- CYCLE: EVENT 1 STEPS THE TIME, EVENT 2 RESTARTS IT TWO TIMES BACK

ruleset event: 0..2; lane0: 0..2; lane1: 0..1; credit: 0..1 do
rule "cycle"
  time_event_allowed(event)
  & (credit = 0 | reading | (drain_free() & closure_valid()))
==>
var
  now_c: time_t;
  step: boolean;
  restart: boolean;
  depth_c: depth_t;
  closing: boolean;
  release: boolean;
  take: boolean;
  slot: 0..NS+NG;
  rank: 0..NG;
  count_a: array [bank_t] of 0..NG;
  count_b: array [bank_t] of 0..NG;
  go: boolean;
  c4_accept: boolean;
  c3_any: boolean;
  c3_fire: boolean;
  c3_accept: boolean;
  c2_any: boolean;
  c2_accept: boolean;
  keep: boolean;
  increment: array [bucket_t] of 0..NG;
  next_fill: array [bucket_t] of fill_t;
  next_busy: array [bucket_t] of boolean;
  next_c4: array [group_t] of write_t;
  next_broadcast: array [group_t] of write_t;
  next_c3: array [group_t] of sorted_t;
  next_c2: array [group_t] of hit_t;
  beat: array [group_t] of hit_t;
  next_read_enable: array [bank_t] of boolean;
  next_read_slot: array [bank_t] of slot_t;
  next_read_time: array [bank_t] of time_t;
  reads: 0..2;
  s: 0..NS;
  b: bucket_t;
  all_zero: boolean;
  choice: 0..2;
  reopen: boolean;
  was_popped: array [bank_t] of boolean;
  barrier_was_active: boolean;
  start_count: array [bank_t] of queue_t;
begin
  for k: bank_t do
    was_popped[k] := popped[k];
    start_count[k] := queue_count[k];
  endfor;

  -- BEAT OFFERED BY THE GROUP SELECTORS
  for g: group_t do
    choice := (g = 0) ? lane0 : lane1;
    if choice > 0 then
      beat[g].valid := true;
      beat[g].time := (now - hit_age(choice) + NT) % NT;
    else
      clear_hit(beat[g]);
    endif;
  endfor;

  -- TIME INPUT
  step := event = 1;
  restart := event >= 2;
  if step then
    now_c := (now + 1) % NT;
  elsif restart then
    now_c := (now + NT - 2) % NT;
  else
    now_c := now;
  endif;
  depth_c := depth;
  closing := false;
  if step & !hold then
    if depth < NB-1 then
      depth_c := depth + 1;
    else
      closing := true;
    endif;
  endif;

  -- BANK PORTS: A READ WINS OVER A QUEUED WRITE
  for k: bank_t do
    popped[k] := false;
    if read_enable[k] then
      b := read_time_reg[k] % NB;
      assert bank_of(b, read_slot[k]) = k "read at the wrong bank";
      assert sram[b][read_slot[k]].full "drain read a slot before its write";
      assert sram[b][read_slot[k]].time = read_time_reg[k] "drain read a hit of another closure";
      clear_cell(sram[b][read_slot[k]]);
    elsif queue_count[k] > 0 then
      b := queue[k][0].time % NB;
      assert !sram[b][queue[k][0].slot].full "write over a live hit";
      sram[b][queue[k][0].slot].full := true;
      sram[b][queue[k][0].slot].time := queue[k][0].time;
      for i: 0..QD-2 do
        queue[k][i] := queue[k][i+1];
      endfor;
      clear_write(queue[k][QD-1]);
      queue_count[k] := queue_count[k] - 1;
      popped[k] := true;
    endif;
  endfor;

  -- C4 FIT CHECK, FROM START-OF-CYCLE FREE COUNTS
  for k: bank_t do
    count_a[k] := 0;
    count_b[k] := 0;
  endfor;
  for g: group_t do
    if c4[g].valid then
      count_a[bank_of(c4[g].time % NB, c4[g].slot)] := count_a[bank_of(c4[g].time % NB, c4[g].slot)] + 1;
    endif;
    if broadcast[g].valid then
      count_b[bank_of(broadcast[g].time % NB, broadcast[g].slot)] := count_b[bank_of(broadcast[g].time % NB, broadcast[g].slot)] + 1;
    endif;
  endfor;
  go := false;
  for g: group_t do
    if c4[g].valid then go := true; endif;
  endfor;
  for k: bank_t do
    if count_a[k] + count_b[k] > QD - start_count[k] then
      go := false;
    endif;
  endfor;

  -- BROADCAST ENTERS THE BANK QUEUES
  for g: group_t do
    if broadcast[g].valid then
      b := broadcast[g].time % NB;
      assert queue_count[bank_of(b, broadcast[g].slot)] < QD "bank queue overflow";
      queue[bank_of(b, broadcast[g].slot)][queue_count[bank_of(b, broadcast[g].slot)]] := broadcast[g];
      queue_count[bank_of(b, broadcast[g].slot)] := queue_count[bank_of(b, broadcast[g].slot)] + 1;
    endif;
  endfor;

  -- DRAIN: RELEASE, TAKE, READS
  release := reading & read_next = read_count;
  if release then
    b := read_time % NB;
    assert release_time = read_time "release out of order";
    for i: slot_t do
      if sram[b][i].full then
        if sram[b][i].time = read_time then
          assert ghost_discarded[b].valid "closure released with an unread hit";
          assert ghost_discarded[b].time = read_time "closure released with an unread hit";
        endif;
        clear_cell(sram[b][i]);
      endif;
    endfor;
    if ghost_discarded[b].valid then
      if ghost_discarded[b].time = read_time then
        clear_hit(ghost_discarded[b]);
      endif;
    endif;
    assert !write_in_flight(read_time) "closure released with a write in flight";
    assert ghost_pending[b] > 0 "release of a bucket without a closure";
    ghost_pending[b] := ghost_pending[b] - 1;
    reading := false;
    undefine read_time;
    undefine read_count;
    undefine read_next;
  endif;
  take := !reading & credit > 0 & closure_valid();
  if take then
    b := head_time % NB;
    assert ghost_frame = head_time "frame out of closure order";
    assert ghost_pending[b] > 0 "drain took a bucket that is not closed";
    assert !write_in_flight(head_time) "drain started a closure with a write in flight";
    ghost_frame := (head_time + 1) % NT;
    reading := true;
    read_time := head_time;
    read_count := fill[b];
    read_next := 0;
  endif;
  for k: bank_t do
    next_read_enable[k] := false;
    undefine next_read_slot[k];
    undefine next_read_time[k];
  endfor;
  if reading then
    reads := credit * 2;
    if reads > read_count - read_next then
      reads := read_count - read_next;
    endif;
    for i: 0..1 do
      if i < reads then
        s := read_next + i;
        b := read_time % NB;
        next_read_enable[bank_of(b, s)] := true;
        next_read_slot[bank_of(b, s)] := s;
        next_read_time[bank_of(b, s)] := read_time;
      endif;
    endfor;
    read_next := read_next + reads;
  endif;

  -- BUCKET STATE: TAKE, RELEASE, CLOSURE, OVERRUN
  for i: bucket_t do
    next_fill[i] := fill[i];
    next_busy[i] := busy[i];
  endfor;
  if take then
    next_fill[head_time % NB] := 0;
    head_time := (head_time + 1) % NT;
  endif;
  if closing then
    closed_time := (closed_time + 1) % NT;
    b := closed_time % NB;
    if pending() > NB then
      -- previous closure of this bucket has not started: discard its hits
      if reading then
        assert read_time != (closed_time - NB + NT) % NT "overrun discards a started closure";
      endif;
      next_fill[b] := 0;
      assert !ghost_discarded[b].valid "two discarded closures of one bucket";
      ghost_discarded[b].valid := true;
      ghost_discarded[b].time := (closed_time - NB + NT) % NT;
    endif;
    next_busy[b] := true;
    ghost_pending[b] := ghost_pending[b] + 1;
    for g: group_t do
      if ghost_last[g].valid then
        if ghost_last[g].time % NB = b then
          clear_write(ghost_last[g]);
        endif;
      endif;
    endfor;
  endif;
  if restart & !hold then
    for i: 0..NB-1 do
      if i <= depth then
        b := (closed_time + 1 + i) % NB;
        ghost_pending[b] := ghost_pending[b] + 1;
      endif;
    endfor;
    closed_time := (closed_time + depth + 1) % NT;
    for i: bucket_t do
      next_busy[i] := true;
    endfor;
    for g: group_t do
      clear_write(ghost_last[g]);
    endfor;
    hold := true;
  endif;
  if release then
    b := release_time % NB;
    if (closed_time - release_time + NT) % NT < NB then
      next_busy[b] := false;
    endif;
    release_time := (release_time + 1) % NT;
  endif;

  -- C3: RECHECK, FILL COUNTERS, SLOTS
  c3_any := false;
  for g: group_t do
    if c3[g].valid then c3_any := true; endif;
  endfor;
  c4_accept := true;
  for g: group_t do
    if c4[g].valid then c4_accept := go; endif;
  endfor;
  c3_fire := c3_any & c4_accept & !restart;
  for i: bucket_t do
    increment[i] := 0;
  endfor;
  for g: group_t do
    clear_write(next_c4[g]);
  endfor;
  if c3_fire then
    for g: group_t do
      if c3[g].valid then
        if c3[g].class = IN_WINDOW then
          b := c3[g].time % NB;
          keep := !hold & !busy[b] & age(c3[g].time, now_c) <= depth_c;
          if keep then
            rank := increment[b];
            increment[b] := increment[b] + 1;
            slot := fill[b] + rank;
            if slot < NS then
              assert ghost_pending[b] = 0 "allocation to a bucket the drain owns";
              -- lane order is recorded for group 0, whose lane has the most ways to be overtaken
              if g = 0 then
                if ghost_last[g].valid then
                  if ghost_last[g].time = c3[g].time then
                    assert ghost_last[g].slot < slot "lane order lost";
                  endif;
                endif;
                ghost_last[g].valid := true;
                ghost_last[g].time := c3[g].time;
                ghost_last[g].slot := slot;
              endif;
              next_c4[g].valid := true;
              next_c4[g].time := c3[g].time;
              next_c4[g].slot := slot;
            endif;
          endif;
        endif;
      endif;
    endfor;
    for i: bucket_t do
      if increment[i] > 0 then
        assert next_fill[i] = fill[i] "fill written twice in one cycle";
        if fill[i] + increment[i] > NS then
          next_fill[i] := NS;
        else
          next_fill[i] := fill[i] + increment[i];
        endif;
      endif;
    endfor;
  endif;

  -- C4 AND BROADCAST REGISTERS
  for g: group_t do
    if go then
      next_broadcast[g] := c4[g];
    else
      clear_write(next_broadcast[g]);
    endif;
  endfor;
  if !c3_fire then
    for g: group_t do
      if go then
        clear_write(next_c4[g]);
      else
        next_c4[g] := c4[g];
      endif;
    endfor;
  endif;

  -- C2 TO C3
  c2_any := false;
  for g: group_t do
    if c2[g].valid then c2_any := true; endif;
  endfor;
  c3_accept := !c3_any | c3_fire | restart;
  for g: group_t do
    if restart | (c3_accept & !c2_any) then
      clear_sorted(next_c3[g]);
    elsif c3_accept then
      if c2[g].valid then
        next_c3[g].valid := true;
        next_c3[g].time := c2[g].time;
        next_c3[g].class := classify(c2[g].time, now_c, depth_c);
      else
        clear_sorted(next_c3[g]);
      endif;
    else
      next_c3[g] := c3[g];
    endif;
  endfor;

  -- C2 INPUT: A BEAT THAT C2 CANNOT TAKE IS TAKEN AS NOT OFFERED
  c2_accept := !c2_any | c3_accept | restart;
  for g: group_t do
    if c2_accept then
      next_c2[g] := beat[g];
    else
      next_c2[g] := c2[g];
    endif;
  endfor;

  -- START GUARD: BARRIER OVER EVERY WRITE IN FLIGHT
  -- a barrier starts only in a cycle that begins without one
  barrier_was_active := barrier_active;
  safe_seen := safe_time;
  if barrier_active then
    all_zero := true;
    for k: bank_t do
      -- a pop after the count reaches zero is a write queued behind the barrier
      if was_popped[k] & barrier_count[k] > 0 then
        barrier_count[k] := barrier_count[k] - 1;
      endif;
      if barrier_count[k] > 0 then all_zero := false; endif;
    endfor;
    if all_zero then
      safe_time := barrier_time;
      barrier_active := false;
      undefine barrier_time;
      for k: bank_t do
        undefine barrier_count[k];
      endfor;
    endif;
  endif;
  if !barrier_was_active & closed_time != safe_seen then
    barrier_active := true;
    barrier_time := closed_time;
    for k: bank_t do
      barrier_count[k] := start_count[k] + count_a[k] + count_b[k];
    endfor;
  endif;

  -- REOPEN AFTER A RESTART HOLD
  reopen := hold & !restart & pending() = 0 & outstanding() = 0 & !reading;

  -- COMMIT
  for g: group_t do
    c2[g] := next_c2[g];
    c3[g] := next_c3[g];
    c4[g] := next_c4[g];
    broadcast[g] := next_broadcast[g];
  endfor;
  for i: bucket_t do
    fill[i] := next_fill[i];
    busy[i] := next_busy[i];
  endfor;
  for k: bank_t do
    read_enable[k] := next_read_enable[k];
    if next_read_enable[k] then
      read_slot[k] := next_read_slot[k];
      read_time_reg[k] := next_read_time[k];
    else
      undefine read_slot[k];
      undefine read_time_reg[k];
    endif;
  endfor;
  now := now_c;
  depth := depth_c;
  if reopen then
    for i: bucket_t do
      assert fill[i] = 0 "bucket not empty at reopen";
      busy[i] := false;
    endfor;
    hold := false;
    depth := 0;
    closed_time := (now_c - 1 + NT) % NT;
    head_time := now_c;
    release_time := now_c;
    safe_time := (now_c - 1 + NT) % NT;
    safe_seen := safe_time;
    ghost_frame := now_c;
  endif;
  if !barrier_active then
    for k: bank_t do
      popped[k] := false;
    endfor;
  endif;
  if now >= NB then
    shift_all();
  endif;
end;
end;

-- RESET: HOLD WITH NOTHING PENDING, SO THE WINDOW OPENS IN THE FIRST CYCLE

startstate "reset"
begin
  now := 0;
  depth := 0;
  hold := true;
  for g: group_t do
    clear_hit(c2[g]);
    clear_sorted(c3[g]);
    clear_write(c4[g]);
    clear_write(broadcast[g]);
    clear_write(ghost_last[g]);
  endfor;
  for i: bucket_t do
    fill[i] := 0;
    busy[i] := false;
    ghost_pending[i] := 0;
    clear_hit(ghost_discarded[i]);
    for j: slot_t do
      clear_cell(sram[i][j]);
    endfor;
  endfor;
  closed_time := NT-1;
  head_time := 0;
  release_time := 0;
  safe_time := NT-1;
  safe_seen := NT-1;
  barrier_active := false;
  undefine barrier_time;
  for k: bank_t do
    undefine barrier_count[k];
    popped[k] := false;
    queue_count[k] := 0;
    for i: 0..QD-1 do
      clear_write(queue[k][i]);
    endfor;
    read_enable[k] := false;
    undefine read_slot[k];
    undefine read_time_reg[k];
  endfor;
  reading := false;
  undefine read_time;
  undefine read_count;
  undefine read_next;
  ghost_frame := 0;
end;

-- PROPERTIES

invariant "busy bits follow the closures"
  hold | forall i: bucket_t do busy[i] = (ghost_pending[i] > 0) endforall;

invariant "window pointer"
  hold | closed_time = (now - depth - 1 + NT) % NT;

invariant "one closure in the drain"
  outstanding() = (reading ? 1 : 0);

invariant "guard never passes a newer closure"
  (closed_time - safe_time + NT) % NT < NT - 1;

-- with the next property every closure is offered to the drain: a barrier
-- only waits for writes that exist, and those land once the drain stops reading
invariant "a waiting closure is offered or guarded"
  pending() = 0 | safe_count() > 0 | barrier_active | safe_seen != safe_time;

function writes_ahead(k: bank_t): 0..QD+2*NG+1;
var n: 0..QD+2*NG+1;
begin
  n := queue_count[k];
  if popped[k] then n := n + 1; endif;
  for g: group_t do
    if c4[g].valid then
      if bank_of(c4[g].time % NB, c4[g].slot) = k then n := n + 1; endif;
    endif;
    if broadcast[g].valid then
      if bank_of(broadcast[g].time % NB, broadcast[g].slot) = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "barrier counts only writes that exist"
  !barrier_active | forall k: bank_t do barrier_count[k] <= writes_ahead(k) endforall;
