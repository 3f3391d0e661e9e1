// Unit testbench of hits whose time enters the window while they pass group select and slot allocation.
module window_entry_tb;
  import eoc_pkg::*;

  // CLOCK
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int   seed = 1;

  always #3.2255 clock = !clock;

  // The tasks drive the inputs at the clock edge, and the design runs on a copy of the clock 0.1 ns later,
  // so that a clock gate's latch sees each input before its edge.
  logic dut_clock;

  assign #0.1 dut_clock = clock;

  // DESIGN
  logic [3:0]        head_valid = '0;
  logic [3:0][47:0]  head_hit = '0;
  logic [3:0]        head_take;
  logic [15:0]       window_next;
  logic [63:0]       bucket_busy_next;
  logic              select_valid;
  logic [47:0]       select_hit;
  logic              select_in_window;
  logic [2:0]        filler_valid = '0;
  logic [2:0][47:0]  filler_hit = '0;
  logic [3:0]        group_valid;
  logic [3:0][47:0]  group_hit;
  logic [3:0]        group_in_window;
  logic              group_ready;
  logic [15:0]       now = '0;
  logic              time_step = 1'b0;
  logic              time_restart = 1'b0;
  logic [3:0]        write_valid;
  logic [3:0][3:0]   write_bank;
  logic [3:0][7:0]   write_word;
  logic [3:0][47:0]  write_hit;
  logic [11:0][2:0]  bank_free;
  logic [1:0]        closure_valid;
  logic [1:0][5:0]   closure_bucket;
  logic [1:0][15:0]  closure_time;
  logic [1:0][5:0]   closure_count;
  logic [1:0][9:0]   closure_overflow;
  logic [1:0]        closure_empty;
  logic [1:0]        closure_take;
  logic [1:0]        bucket_release;
  logic [2:0]        late_events;
  logic [2:0]        early_events;
  logic [2:0]        overflow_events;
  logic [2:0]        stored_events;
  logic [5:0]        overrun_events;
  logic              restart_event;
  logic              scan_enable = 1'b0;

  assign group_valid = {filler_valid, select_valid};
  assign group_hit = {filler_hit, select_hit};
  assign group_in_window = {3'b111, select_in_window};

  eoc_group_select u_select (
    .clock           (dut_clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .head_valid      (head_valid),
    .head_hit        (head_hit),
    .head_take       (head_take),
    .window_next     (window_next),
    .bucket_busy_next(bucket_busy_next),
    .group_valid     (select_valid),
    .group_hit       (select_hit),
    .group_in_window (select_in_window),
    .group_ready     (group_ready)
  );

  eoc_slot_alloc u_alloc (
    .clock           (dut_clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .group_valid     (group_valid),
    .group_hit       (group_hit),
    .group_in_window (group_in_window),
    .group_ready     (group_ready),
    .sync_now        (now),
    .sync_step       (time_step),
    .sync_restart    (time_restart),
    .window_next     (window_next),
    .bucket_busy_next(bucket_busy_next),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .write_hit       (write_hit),
    .bank_free       (bank_free),
    .closure_valid   (closure_valid),
    .closure_bucket  (closure_bucket),
    .closure_time    (closure_time),
    .closure_count   (closure_count),
    .closure_overflow(closure_overflow),
    .closure_empty   (closure_empty),
    .closure_take    (closure_take),
    .bucket_release  (bucket_release),
    .late_events     (late_events),
    .early_events    (early_events),
    .overflow_events (overflow_events),
    .stored_events   (stored_events),
    .overrun_events  (overrun_events),
    .restart_event   (restart_event)
  );

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // HITS
  // A hit carries its serial in the upper and lower words. Serials from 1 are fillers, those from 32768
  // are the hits under test.
  localparam int TEST_SERIAL = 32768;

  function automatic logic [47:0] make_hit(input int serial, input logic [15:0] coarse);
    return {16'(serial), coarse, 16'(serial) ^ 16'h5A5A};
  endfunction

  function automatic int serial_of(input logic [47:0] hit);
    return int'(hit[47:32]);
  endfunction

  int          filler_serial = 1;
  int          test_serial = TEST_SERIAL;
  logic [15:0] hit_time [int];        // every hit sent, by serial
  bit          stored [int];          // broadcast to a bank port
  bit          read [int];            // read by the drain in a frame of its own time
  int          store_count [int];     // hits of each time to be stored, fillers included
  int          fillers_sent = 0;

  // EVENT TOTALS
  int late_total = 0;
  int early_total = 0;
  int stored_total = 0;
  int overflow_total = 0;
  int overrun_total = 0;

  always @(posedge dut_clock) begin
    if (reset_n) begin
      late_total += int'(late_events);
      early_total += int'(early_events);
      stored_total += int'(stored_events);
      overflow_total += int'(overflow_events);
      overrun_total += int'(overrun_events);
    end
  end

  // BANK PORTS
  // Each bank writes its oldest queued entry in every cycle in which the drain does not read it and its
  // bank_hold bit is clear. Every broadcast write must go to its hit's own bucket.
  logic [47:0]      queue_hit [12][8];
  logic [7:0]       queue_word [12][8];
  int               queue_count [12];
  logic [47:0]      sram [12][256];
  bit               sram_full [12][256];
  logic [11:0]      bank_hold = '0;
  logic [11:0]      read_enable = '0;
  logic [11:0][7:0] read_word = '0;
  logic [15:0]      read_time [12];

  always @(posedge dut_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int bank = 0; bank < 12; bank++) begin
        queue_count[bank] = 0;
        for (int word = 0; word < 256; word++) sram_full[bank][word] = 1'b0;
        bank_free[bank] <= 3'd4;
      end
    end else begin
      for (int bank = 0; bank < 12; bank++) begin
        if (read_enable[bank]) begin
          logic [47:0] hit;
          check(sram_full[bank][read_word[bank]], $sformatf("bank %0d word %0d read before its write", bank, read_word[bank]));
          hit = sram[bank][read_word[bank]];
          sram_full[bank][read_word[bank]] = 1'b0;
          check(hit[31:16] == read_time[bank], $sformatf("hit %0d of time %0d read in the frame of time %0d",
                                                         serial_of(hit), hit[31:16], read_time[bank]));
          check(!read.exists(serial_of(hit)), $sformatf("hit %0d read twice", serial_of(hit)));
          read[serial_of(hit)] = 1'b1;
        end else if (queue_count[bank] > 0 && !bank_hold[bank]) begin
          check(!sram_full[bank][queue_word[bank][0]], $sformatf("bank %0d word %0d written over a live hit", bank,
                                                                 queue_word[bank][0]));
          sram[bank][queue_word[bank][0]] = queue_hit[bank][0];
          sram_full[bank][queue_word[bank][0]] = 1'b1;
          for (int entry = 0; entry < 7; entry++) begin
            queue_hit[bank][entry] = queue_hit[bank][entry + 1];
            queue_word[bank][entry] = queue_word[bank][entry + 1];
          end
          queue_count[bank]--;
        end
      end
      for (int write = 0; write < 4; write++) begin
        if (write_valid[write]) begin
          int serial;
          serial = serial_of(write_hit[write]);
          check(hit_time.exists(serial), $sformatf("unknown hit %h stored", write_hit[write]));
          check(!stored.exists(serial), $sformatf("hit %0d stored twice", serial));
          check(write_word[write][7:2] == write_hit[write][21:16],
                $sformatf("hit %0d of time %0d stored in bucket %0d", serial, write_hit[write][31:16], write_word[write][7:2]));
          check(queue_count[write_bank[write]] < 4, $sformatf("bank %0d queue overflow", write_bank[write]));
          stored[serial] = 1'b1;
          queue_hit[write_bank[write]][queue_count[write_bank[write]]] = write_hit[write];
          queue_word[write_bank[write]][queue_count[write_bank[write]]] = write_word[write];
          queue_count[write_bank[write]]++;
        end
      end
      for (int bank = 0; bank < 12; bank++) bank_free[bank] <= 3'(4 - queue_count[bank]);
    end
  end

  // DRAIN
  // Takes a closure in the cycle it is offered and reads up to two slots a cycle, from the next cycle on
  // or, for the closure of slow_time, slow_delay cycles later. It releases the bucket in the cycle of its
  // last reads.
  bit          reading = 1'b0;
  int          wait_left;
  int          frame_count;
  int          next_slot;
  logic [5:0]  frame_bucket;
  logic [15:0] frame_time;
  logic [15:0] slow_time = '0;
  int          slow_delay = 0;
  int          frames = 0;

  // one closure at a time
  assign closure_take = {1'b0, !reading && closure_valid[0]};

  always @(posedge dut_clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_enable <= '0;
      bucket_release <= '0;
    end else begin
      bit active;
      active = reading;
      read_enable <= '0;
      bucket_release <= '0;
      if (closure_take[0]) begin
        frames++;
        frame_time = closure_time[0];
        frame_bucket = closure_bucket[0];
        frame_count = int'(closure_count[0]);
        next_slot = 0;
        wait_left = closure_time[0] == slow_time ? slow_delay : 0;
        active = 1'b1;
      end else if (active && wait_left > 0) begin
        wait_left--;
      end else if (active) begin
        for (int slot_read = 0; slot_read < 2; slot_read++) begin
          if (next_slot < frame_count) begin
            int bank;
            bank = (next_slot + int'(frame_bucket)) % 12;
            read_enable[bank] <= 1'b1;
            read_word[bank] <= {frame_bucket, 2'(next_slot / 12)};
            read_time[bank] = frame_time;
            next_slot++;
          end
        end
      end
      if (active && !closure_take[0] && wait_left == 0 && next_slot == frame_count) begin
        bucket_release <= 2'b01;
        active = 1'b0;
      end
      reading <= active;
    end
  end

  // LANES
  // A queue behind each head. The head stays shown in the cycle of its take, and the next one appears
  // in the cycle after.
  logic [47:0] lane_queue [4][$];

  // TIME
  // now steps on the pattern of the bunch clock, 31 core cycles for eight steps.
  int  cycle = 0;
  int  step_base = 0;
  int  step_index = 0;
  bit  stepping = 1'b0;

  function automatic int step_cycle(input int index);
    return step_base + (index * 31 + 7) / 8;
  endfunction

  // FILLERS
  // Fillers are in-window hits on groups 1 to 3 that are always stored. While a bank is held, fillers
  // aimed at it fill its queue and C4, and others fill C3, C2 and the skid behind them.
  typedef struct {
    bit aimed;
    int count;
  } filler_beat_t;

  filler_beat_t filler_beats [$];
  int           held_bank = 0;

  // The next slot of a time of age 8 to 44, counting the hits sent to it, or -1 where the time cannot
  // take a filler. A filler stands for a hit that a group select has just chosen, so its age and busy
  // flag are judged against that select's copies.
  function automatic int next_bank(input logic [15:0] coarse);
    int slot;
    slot = store_count.exists(int'(coarse)) ? store_count[int'(coarse)] : 0;
    if (slot >= 40 || u_select.bucket_busy[coarse[5:0]]) return -1;
    return (slot + int'(coarse[5:0])) % 12;
  endfunction

  // a time whose next slot lies in the held bank, or any time
  function automatic logic [15:0] filler_time(input bit aimed);
    logic [15:0] candidates [$];
    logic [15:0] fallback [$];
    for (int age = 8; age <= 44; age++) begin
      logic [15:0] coarse;
      coarse = u_select.window_now - 16'(age);
      if (next_bank(coarse) >= 0) fallback.push_back(coarse);
      if (next_bank(coarse) >= 0 && (!aimed || next_bank(coarse) == held_bank)) candidates.push_back(coarse);
    end
    if (candidates.size() == 0) candidates = fallback;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // the bank that most such times can reach
  function automatic int busiest_bank();
    int reach [12];
    int best;
    for (int bank = 0; bank < 12; bank++) reach[bank] = 0;
    for (int age = 8; age <= 44; age++) begin
      if (next_bank(u_select.window_now - 16'(age)) >= 0) reach[next_bank(u_select.window_now - 16'(age))]++;
    end
    best = random_range(0, 11);
    for (int bank = 0; bank < 12; bank++) if (reach[bank] > reach[best]) best = bank;
    return best;
  endfunction

  function automatic logic [47:0] new_filler(input bit aimed);
    logic [15:0] coarse;
    logic [47:0] hit;
    coarse = filler_time(aimed);
    hit = make_hit(filler_serial, coarse);
    hit_time[filler_serial] = coarse;
    store_count[int'(coarse)] = (store_count.exists(int'(coarse)) ? store_count[int'(coarse)] : 0) + 1;
    filler_serial++;
    fillers_sent++;
    return hit;
  endfunction

  // TEST HITS
  // Each hit under test is judged by where it stands against the group select's copy of now in the first
  // cycle in which it is a head: ahead is its time minus that copy, and phase counts the cycles that it is
  // a head before the copy steps. Its place is taken when slot allocation's now steps to its time.
  typedef enum int { STORED, EARLY, LATE, OPEN } outcome_t;
  typedef enum int { IN_LANE, IN_C1, IN_SKID, IN_C2, IN_C3, PAST_C3 } place_t;

  localparam int AHEAD_BINS = 5;   // 0 to 3 steps ahead, and more
  localparam int PHASE_BINS = 5;   // 0 to 3 cycles before the step, and more

  int          current_serial = -1;
  logic [15:0] current_time;
  int          current_lane;
  bit          head_seen;
  logic [15:0] head_window;
  int          head_cycles;
  bit          phase_known;
  int          current_ahead;
  int          current_phase;
  place_t      current_place;
  bit          place_seen;
  int          choice_age;               // age against the group select's now when it took the hit
  bit          choice_seen;
  bit          waited_busy;              // the head was skipped because its bucket was busy
  int          outcome_count [2][4][AHEAD_BINS];       // mode, outcome, ahead
  int          phase_count [2][AHEAD_BINS][PHASE_BINS];
  int          place_count [2][6];
  int          waited_count [2];

  function automatic bit holds_test(input bit valid, input logic [47:0] hit);
    return valid && serial_of(hit) == current_serial;
  endfunction

  always @(posedge dut_clock) begin
    if (reset_n && current_serial >= 0) begin
      // first cycle as a head, and the cycles until the group select's now steps
      if (head_valid[current_lane] && serial_of(head_hit[current_lane]) == current_serial && !head_seen) begin
        head_seen = 1'b1;
        head_window = u_select.window_now;
        head_cycles = 0;
        current_ahead = int'($signed(current_time - head_window));
      end
      if (head_seen && !phase_known) begin
        if (u_select.window_now == head_window) begin
          head_cycles++;
        end else begin
          phase_known = 1'b1;
          current_phase = head_cycles - 1;
        end
      end

      if (!choice_seen && u_select.take[current_lane] && serial_of(head_hit[current_lane]) == current_serial) begin
        choice_seen = 1'b1;
        choice_age = int'($signed(u_select.window_now - current_time));
      end
      if (head_valid[current_lane] && serial_of(head_hit[current_lane]) == current_serial && !head_take[current_lane]
          && u_select.busy[current_lane] && u_select.in_window[current_lane]) begin
        waited_busy = 1'b1;
      end

      if (!place_seen && u_alloc.time_step && u_alloc.now == current_time) begin
        place_seen = 1'b1;
        current_place = PAST_C3;
        for (int hit = 0; hit < 4; hit++) begin
          if (holds_test(u_alloc.c3_valid[hit], u_alloc.c3_hit[hit])) current_place = IN_C3;
        end
        for (int hit = 0; hit < 4; hit++) begin
          if (holds_test(u_alloc.c2_valid[hit], u_alloc.c2_hit[hit])) current_place = IN_C2;
        end
        for (int hit = 0; hit < 4; hit++) begin
          if (holds_test(u_alloc.skid_full && u_alloc.skid_valid[hit], u_alloc.skid_hit[hit])) current_place = IN_SKID;
        end
        if (holds_test(select_valid, select_hit)) current_place = IN_C1;
        foreach (lane_queue[current_lane][index]) begin
          if (serial_of(lane_queue[current_lane][index]) == current_serial) current_place = IN_LANE;
        end
      end
    end
  end

  // CYCLE
  // One core cycle: time, fillers, lane heads and the end of a bank hold are driven at the clock edge.
  int hold_end = -1;

  task automatic tick();
    time_step <= 1'b0;
    if (stepping && cycle == step_cycle(step_index)) begin
      now <= now + 16'd1;
      time_step <= 1'b1;
      step_index++;
    end
    if (cycle == hold_end) bank_hold <= '0;
    @(posedge clock);
    cycle++;

    // a filler beat is held while group_ready is low
    if (group_ready || filler_valid == 3'b000) begin
      filler_valid <= '0;
      if (filler_beats.size() > 0) begin
        filler_beat_t beat;
        logic [2:0] valid;
        logic [2:0][47:0] hits;
        beat = filler_beats.pop_front();
        valid = '0;
        hits = '0;
        for (int group = 0; group < beat.count; group++) begin
          hits[group] = new_filler(beat.aimed);
          valid[group] = 1'b1;
        end
        filler_valid <= valid;
        filler_hit <= hits;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (head_take[lane]) void'(lane_queue[lane].pop_front());
      head_valid[lane] <= lane_queue[lane].size() > 0;
      head_hit[lane] <= lane_queue[lane].size() > 0 ? lane_queue[lane][0] : make_hit(0, 16'($urandom));
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // START
  // Reset with now at first - 63, then 63 steps fill the window up to first.
  task automatic start(input logic [15:0] first);
    reset_n <= 1'b0;
    now <= first - 16'd63;
    time_step <= 1'b0;
    time_restart <= 1'b0;
    repeat (3) @(posedge clock);
    reset_n <= 1'b1;
    ticks(4);
    step_base = cycle + 1;
    step_index = 0;
    stepping = 1'b1;
    while (step_index < 63) tick();
    ticks(8);
  endtask

  // TRIAL
  // One hit under test on a lane of group 0, pushed offset cycles after a step of the driven now and
  // ahead steps after that now. Contenders are in-window hits pushed on other lanes of the group in the
  // same cycle, which can make the hit wait its turn. In the stalled mode a bank is held from eight
  // cycles before, and fillers aimed at it back the pipeline up to C3, C2 or the skid, so that the hit
  // waits there while time steps; the bank writes again release_after cycles after the step that
  // brings the hit's time. The drain starts the closure that the hit's bucket holds release_delay cycles
  // late.
  task automatic trial(input int lane, input int offset, input int ahead, input bit stalled, input int contenders,
                       input int release_delay, input int release_after);
    int target;
    int head_cycle;
    int guard;
    int late_before;
    int early_before;
    outcome_t outcome;
    string what;

    target = step_index + 3;
    head_cycle = step_cycle(target) + offset;
    while (cycle < head_cycle - 8) tick();

    if (stalled) begin
      held_bank = busiest_bank();
      bank_hold[held_bank] <= 1'b1;
      filler_beats.push_back('{1'b1, 3});
      filler_beats.push_back('{1'b1, 3});
      repeat (random_range(0, 2)) filler_beats.push_back('{1'b0, 3});
      hold_end = step_cycle(target + ahead) + release_after;
    end
    while (cycle < head_cycle) tick();

    current_time = now + 16'(ahead);
    current_serial = test_serial;
    current_lane = lane;
    head_seen = 1'b0;
    phase_known = 1'b0;
    place_seen = 1'b0;
    choice_seen = 1'b0;
    waited_busy = 1'b0;
    current_place = PAST_C3;
    hit_time[test_serial] = current_time;
    store_count[int'(current_time)] = (store_count.exists(int'(current_time)) ? store_count[int'(current_time)] : 0) + 1;
    slow_time = current_time - 16'd64;
    slow_delay = release_delay;
    late_before = late_total;
    early_before = early_total;
    lane_queue[lane].push_back(make_hit(test_serial, current_time));
    for (int other = 1; other <= contenders; other++) lane_queue[(lane + other) % 4].push_back(new_filler(1'b0));
    test_serial++;

    // sorted once stored, or counted early or late
    outcome = OPEN;
    guard = 0;
    while (outcome == OPEN && guard < 400) begin
      tick();
      guard++;
      if (stored.exists(current_serial)) outcome = STORED;
      else if (early_total > early_before) outcome = EARLY;
      else if (late_total > late_before) outcome = LATE;
    end
    ticks(4);

    what = $sformatf("hit %0d of time %0d, %0d ahead at phase %0d", current_serial, current_time, current_ahead,
                     current_phase);
    if (stalled) what = {what, " with a stall"};
    check(head_seen && phase_known, $sformatf("hit %0d: no phase against the group select's now", current_serial));
    check(outcome != OPEN, {what, ", never sorted"});
    check(outcome != LATE, {what, ", counted late"});
    check(late_total == late_before && early_total - early_before == int'(outcome == EARLY),
          $sformatf("%s: %0d late and %0d early events", what, late_total - late_before, early_total - early_before));
    if (outcome == STORED) begin
      check(choice_seen && choice_age >= 0 && choice_age < 64, $sformatf("%s: stored, taken at age %0d", what, choice_age));
    end
    if (outcome == EARLY) begin
      check(choice_seen && choice_age < 0, $sformatf("%s: early, taken at age %0d", what, choice_age));
    end
    if (outcome != STORED) store_count[int'(current_time)]--;
    if (outcome != OPEN && current_ahead >= 0) begin
      outcome_count[stalled][outcome][current_ahead < AHEAD_BINS ? current_ahead : AHEAD_BINS - 1]++;
      if (current_ahead < AHEAD_BINS && current_phase >= 0) begin
        phase_count[stalled][current_ahead][current_phase < PHASE_BINS ? current_phase : PHASE_BINS - 1]++;
      end
    end
    if (place_seen) place_count[stalled][current_place]++;
    if (waited_busy) waited_count[stalled]++;
    current_serial = -1;

    // the pipeline and the lanes empty before the next trial
    guard = 0;
    while ((filler_beats.size() > 0 || filler_valid != 3'b000 || bank_hold != '0 || u_alloc.c2_valid != 4'b0000
            || u_alloc.c3_valid != 4'b0000 || u_alloc.c4_valid != 4'b0000 || lane_queue[0].size() > 0
            || lane_queue[1].size() > 0 || lane_queue[2].size() > 0 || lane_queue[3].size() > 0) && guard < 400) begin
      tick();
      guard++;
    end
  endtask

  // MAIN
  initial begin
    int test_hits;
    int late_hits;
    string names [4] = '{"stored", "early", "late", "open"};
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("scan_enable")) scan_enable = 1'b1;
    void'($urandom(seed));
    for (int mode = 0; mode < 2; mode++) begin
      waited_count[mode] = 0;
      foreach (place_count[mode][place]) place_count[mode][place] = 0;
      for (int ahead = 0; ahead < AHEAD_BINS; ahead++) begin
        for (int outcome = 0; outcome < 4; outcome++) outcome_count[mode][outcome][ahead] = 0;
        for (int phase = 0; phase < PHASE_BINS; phase++) phase_count[mode][ahead][phase] = 0;
      end
    end
    start(16'(random_range(100, 60000)));

    // pushed from five cycles before a step to two after it, one to three steps ahead, free and with
    // stalls, alone and behind contenders
    for (int stalled = 0; stalled < 2; stalled++) begin
      for (int contenders = 0; contenders < 4; contenders += 3) begin
        for (int offset = -5; offset <= 2; offset++) begin
          for (int ahead = 1; ahead <= 3; ahead++) begin
            trial(random_range(0, 3), offset, ahead, stalled, contenders, random_range(0, 12), random_range(1, 8));
          end
        end
      end
    end

    // random cases
    repeat (150) begin
      trial(random_range(0, 3), random_range(-5, 2), random_range(1, 3), random_range(0, 1), random_range(0, 3),
            random_range(0, 20), random_range(0, 12));
    end

    // every hit stored is read in a frame of its own time
    ticks(400);
    foreach (stored[serial]) begin
      check(read.exists(serial), $sformatf("hit %0d of time %0d stored but not read", serial, hit_time[serial]));
    end
    check(overrun_total == 0 && overflow_total == 0, $sformatf("%0d overrun, %0d overflow", overrun_total,
                                                               overflow_total));
    check(stored_total == stored.size(), $sformatf("%0d stored events for %0d hits stored", stored_total, stored.size()));

    // figures
    test_hits = 0;
    late_hits = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int ahead = 0; ahead < AHEAD_BINS; ahead++) begin
        string line;
        if (outcome_count[mode][STORED][ahead] + outcome_count[mode][EARLY][ahead] + outcome_count[mode][LATE][ahead] == 0) continue;
        line = $sformatf("%-7s %0d ahead:", mode ? "stalled" : "free", ahead);
        for (int outcome = 0; outcome < 3; outcome++) begin
          line = {line, $sformatf(" %0d %s", outcome_count[mode][outcome][ahead], names[outcome])};
          test_hits += outcome_count[mode][outcome][ahead];
        end
        late_hits += outcome_count[mode][LATE][ahead];
        line = {line, "; by phase"};
        for (int phase = 0; phase < PHASE_BINS; phase++) line = {line, $sformatf(" %0d", phase_count[mode][ahead][phase])};
        $display("%s", line);
      end
      $display("%-7s at the step to its time: %0d in the lane, %0d in C1, %0d in the skid, %0d in C2, %0d in C3, %0d past C3; %0d waited on a busy bucket",
               mode ? "stalled" : "free", place_count[mode][IN_LANE], place_count[mode][IN_C1], place_count[mode][IN_SKID],
               place_count[mode][IN_C2], place_count[mode][IN_C3], place_count[mode][PAST_C3], waited_count[mode]);
    end
    $display("%0d hits ahead, %0d late; %0d stored with the fillers, %0d fillers", test_hits, late_hits,
             stored.size(), fillers_sent);

    // every phase of every lead, free; the waits that the cases are for
    for (int ahead = 1; ahead <= 3; ahead++) begin
      for (int phase = 0; phase < 4; phase++) begin
        check(phase_count[0][ahead][phase] > 0,
              $sformatf("no hit %0d ahead at phase %0d", ahead, phase));
      end
    end
    check(place_count[1][IN_SKID] >= 4, $sformatf("only %0d hits in the skid at their step", place_count[1][IN_SKID]));
    check(place_count[1][IN_C2] >= 4, $sformatf("only %0d hits in C2 at their step", place_count[1][IN_C2]));
    check(waited_count[0] + waited_count[1] >= 8, $sformatf("only %0d hits waited on a busy bucket",
                                                          waited_count[0] + waited_count[1]));
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
