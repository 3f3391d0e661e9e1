// Unit testbench of eoc_slot_alloc with model bank ports and a model drain.
module slot_alloc_tb;
  import eoc_pkg::*;

  // CLOCK AND DUT
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #3.2255 clock = !clock;

  // The tasks drive the inputs at the clock edge. Flops may take such a value at that same edge, while a
  // clock gate's latch has already closed, so the design runs on a copy of the clock 0.1 ns later and
  // both see each input before its edge.
  logic dut_clock;

  assign #0.1 dut_clock = clock;

  logic [3:0]        group_valid = '0;
  logic [3:0][47:0]  group_hit = '0;
  logic              group_ready;
  logic [15:0]       now = '0;
  logic              time_step = 1'b0;
  logic              time_restart = 1'b0;
  logic [15:0]       window_next;
  logic [63:0]       bucket_busy_next;
  logic [63:0]       bucket_busy;
  logic [15:0]       window_now;
  logic [3:0]        group_in_window;

  // A group select's registered copies of the window and the busy flags, and its window test of each hit
  // offered.
  always @(posedge dut_clock or negedge reset_n) begin
    if (!reset_n) begin
      bucket_busy <= '1;
      window_now <= '0;
    end else begin
      bucket_busy <= bucket_busy_next;
      window_now <= window_next;
    end
  end

  always_comb begin
    for (int hit = 0; hit < 4; hit++) group_in_window[hit] = 16'(window_now - group_hit[hit][31:16]) < 16'd64;
  end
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
  logic              scan_enable = 1'b0;   // +scan_enable opens every clock gate

  eoc_slot_alloc dut (
    .*,
    .clock       (dut_clock),
    .sync_now    (now),
    .sync_step   (time_step),
    .sync_restart(time_restart)
  );

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;
  bit wrong_expectation = 1'b0;   // +wrong: one expected value is off by one

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // EVENT TOTALS
  int late_total;
  int early_total;
  int overflow_total;
  int stored_total;
  int overrun_total;
  int restart_total;

  always @(posedge dut_clock) begin
    if (reset_n) begin
      late_total += int'(late_events);
      early_total += int'(early_events);
      overflow_total += int'(overflow_events);
      stored_total += int'(stored_events);
      overrun_total += int'(overrun_events);
      restart_total += int'(restart_event);
    end
  end

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "slot_alloc_tb.svh"
`endif

  // GATED REGISTERS
  // At every edge each register group behind a clock gate must show what the edge before left in it:
  // its input where its stage loaded, its old value where the stage was stalled or took an empty beat. A
  // slot without a hit, in a beat that carries hits in other slots, may do either.
  localparam int HOLD = 0;
  localparam int LOAD = 1;
  localparam int EITHER = 2;

  typedef logic [127:0] field_t;

  typedef struct {
    string  group;
    int     index;
    field_t held;
    field_t loaded;
    int     kind;
    bit     empty;
  } expectation_t;

  expectation_t expectations [$];
  string        gate_groups [$];
  int           gate_loads [string];
  int           gate_holds [string];
  int           gate_empty_holds [string];
  int           gate_errors [string];
  int           gate_open_loads [string];   // loads where the stage should hold, with every gate open
  bit           check_holds = 1'b1;   // an open gate may reload an idle stage, so +scan_enable checks loads only

  function automatic field_t gate_value(input string group, input int index);
    case (group)
      "skid": return field_t'({dut.skid_chosen_in_window[index], dut.skid_hit[index]});
      "C2": return field_t'({dut.c2_chosen_in_window[index], dut.c2_hit[index]});
      "C3": return field_t'({dut.c3_hit[index], dut.c3_bucket[index], dut.c3_bucket_mod12[index], dut.c3_rank[index]});
      "C3 flags": return field_t'({dut.c3_in_window[index], dut.c3_early[index], dut.c3_onehot[index]});
      "C3 increment": return field_t'(dut.c3_increment[index]);
      "C4": return field_t'({dut.c4_hit[index], dut.c4_bank[index], dut.c4_word[index]});
      "broadcast": return field_t'({write_hit[index], write_bank[index], write_word[index]});
      "fill": return field_t'(dut.fill[index]);
      "overflow": return field_t'(dut.overflow[index]);
      "closed time": return field_t'(dut.closed_time);
      "release time": return field_t'(dut.release_time);
      "safe time": return field_t'(dut.safe_time);
      "barrier time": return field_t'(dut.barrier_time);
      default: return '0;
    endcase
  endfunction

  function automatic void gate_expect(input string group, input int index, input field_t loaded, input int kind,
                                      input bit empty);
    expectation_t item;
    if (!gate_errors.exists(group)) begin
      gate_groups.push_back(group);
      gate_loads[group] = 0;
      gate_holds[group] = 0;
      gate_empty_holds[group] = 0;
      gate_errors[group] = 0;
      gate_open_loads[group] = 0;
    end
    item.group = group;
    item.index = index;
    item.held = gate_value(group, index);
    item.loaded = loaded;
    item.kind = kind;
    item.empty = empty;
    expectations.push_back(item);
  endfunction

  function automatic void gate_compare(input expectation_t item);
    field_t value;
    bit ok;
    value = gate_value(item.group, item.index);
    case (item.kind)
      HOLD: ok = value === item.held;
      LOAD: ok = value === item.loaded;
      default: ok = value === item.held || value === item.loaded;
    endcase
    if (!ok && item.kind == HOLD && !check_holds) begin
      gate_open_loads[item.group]++;
    end else if (!ok) begin
      gate_errors[item.group]++;
      if (gate_errors[item.group] <= 5) begin
        $display("FAIL %0t: %s %0d %s (%0h, held %0h, input %0h)", $time, item.group, item.index,
                 item.kind == LOAD ? "did not load" : item.empty ? "reloaded while empty" : "reloaded while stalled",
                 value, item.held, item.loaded);
      end
    end else if (item.held !== item.loaded) begin
      if (item.kind == LOAD) gate_loads[item.group]++;
      if (item.kind == HOLD && check_holds) gate_holds[item.group]++;
      if (item.kind == HOLD && check_holds && item.empty) gate_empty_holds[item.group]++;
    end
  endfunction

  // slot kind in a beat: a hit loads, a beat without any hit holds
  function automatic int slot_kind(input bit stage_loads, input bit slot_valid, input bit beat_valid);
    if (!stage_loads || !beat_valid) return HOLD;
    return slot_valid ? LOAD : EITHER;
  endfunction

  always @(posedge dut_clock) begin
    if (!reset_n) begin
      expectations.delete();
    end else begin
      bit          skid_loads;
      bit          c2_loads;
      logic [3:0]  c2_source_valid;
      logic [3:0][47:0] c2_source;
      logic [3:0]  c2_source_in_window;
      bit          c3_loads;
      bit          c4_loads;
      foreach (expectations[i]) gate_compare(expectations[i]);
      expectations.delete();

      // skid: a beat that C2 cannot take
      skid_loads = !dut.skid_full && !dut.c2_accept && dut.beat_valid != 4'b0000;
      for (int hit = 0; hit < 4; hit++) begin
        gate_expect("skid", hit, field_t'({group_in_window[hit], group_hit[hit]}),
                    slot_kind(skid_loads, dut.beat_valid[hit], 1'b1), 1'b0);
      end

      // C2: the skid's beat first, else the beat on the inputs
      c2_loads = dut.c2_accept;
      c2_source_valid = dut.skid_full ? dut.skid_valid : dut.beat_valid;
      c2_source = dut.skid_full ? dut.skid_hit : group_hit;
      c2_source_in_window = dut.skid_full ? dut.skid_chosen_in_window : group_in_window;
      for (int hit = 0; hit < 4; hit++) begin
        gate_expect("C2", hit, field_t'({c2_source_in_window[hit], c2_source[hit]}),
                    slot_kind(c2_loads, c2_source_valid[hit], c2_source_valid != 4'b0000),
                    c2_loads && c2_source_valid == 4'b0000);
      end

      // C3 from the C2 precompute
      c3_loads = dut.c3_accept;
      for (int hit = 0; hit < 4; hit++) begin
        gate_expect("C3", hit,
                    field_t'({dut.c2_hit[hit], dut.c2_bucket[hit], dut.c2_bucket_mod12[hit], dut.c2_rank[hit]}),
                    slot_kind(c3_loads, dut.c2_valid[hit], dut.c2_valid != 4'b0000),
                    c3_loads && dut.c2_valid == 4'b0000);
        gate_expect("C3 flags", hit, field_t'({dut.c2_in_window[hit], dut.c2_early[hit], dut.c2_onehot[hit]}),
                    !c3_loads ? HOLD : dut.c2_valid != 4'b0000 ? LOAD : EITHER, 1'b0);
      end
      for (int bucket = 0; bucket < 64; bucket++) begin
        gate_expect("C3 increment", bucket, field_t'(dut.c2_increment[bucket]),
                    !c3_loads ? HOLD : dut.c2_valid != 4'b0000 ? LOAD : EITHER, 1'b0);
      end

      // C4 from the C3 slots, in the cycle in which C3 fires
      c4_loads = dut.c4_accept;
      for (int hit = 0; hit < 4; hit++) begin
        gate_expect("C4", hit, field_t'({dut.c3_hit[hit], dut.c3_bank[hit], dut.c3_bucket[hit], dut.c3_quotient[hit]}),
                    slot_kind(c4_loads && dut.c3_fire, dut.c3_store[hit], 1'b1),
                    c4_loads && !dut.c3_fire);
      end

      // broadcast register from C4
      for (int hit = 0; hit < 4; hit++) begin
        gate_expect("broadcast", hit, field_t'({dut.c4_hit[hit], dut.c4_bank[hit], dut.c4_word[hit]}),
                    slot_kind(dut.c4_go, dut.c4_valid[hit], 1'b1), 1'b0);
      end

      // fill and overflow counters: the take clears both, a discard the fill, a fire adds
      for (int bucket = 0; bucket < 64; bucket++) begin
        bit taken;
        bit discarded;
        bit kept;
        taken = !dut.reopen && ((dut.take[0] && dut.head_time[5:0] == 6'(bucket))
                                || (dut.take[1] && dut.head_time[5:0] + 6'd1 == 6'(bucket)));
        discarded = !dut.reopen && !taken && dut.discard && dut.closing_bucket == 6'(bucket);
        kept = !dut.reopen && !taken && !discarded && dut.c3_fire && dut.bucket_keep[bucket];
        gate_expect("fill", bucket, taken || discarded ? field_t'(0) : field_t'(dut.fill_add[bucket]),
                    taken || discarded || kept ? LOAD : HOLD, 1'b0);
        gate_expect("overflow", bucket,
                    taken ? field_t'(0) : field_t'(dut.overflow_sum[bucket][10] ? 10'h3FF : dut.overflow_sum[bucket][9:0]),
                    taken || kept ? LOAD : HOLD, 1'b0);
      end

      // closure queue pointers: each moves on its own event, and all restart at a reopen
      gate_expect("closed time", 0, field_t'(dut.reopen ? dut.now - 16'd1 : dut.closed_next),
                  dut.reopen || dut.closed_next != dut.closed_time ? LOAD : HOLD, 1'b0);
      gate_expect("release time", 0, field_t'(dut.reopen ? dut.now : dut.release_time + (bucket_release[1] ? 16'd2 : 16'd1)),
                  dut.reopen || bucket_release[0] ? LOAD : HOLD, 1'b0);
      gate_expect("safe time", 0, field_t'(dut.reopen ? dut.now - 16'd1 : dut.safe_next),
                  dut.reopen || dut.safe_next != dut.safe_time ? LOAD : HOLD, 1'b0);
      gate_expect("barrier time", 0, field_t'(dut.closed_next), dut.barrier_start ? LOAD : HOLD, 1'b0);
    end
  end

  // every group must have loaded and held with a different input, and stages must have held while empty
  task automatic check_gates();
    foreach (gate_groups[i]) begin
      string group;
      group = gate_groups[i];
      if (check_holds) begin
        $display("GATE %-12s %6d loads, %6d holds (%0d empty), %0d errors", group, gate_loads[group],
                 gate_holds[group], gate_empty_holds[group], gate_errors[group]);
      end else begin
        $display("GATE %-12s %6d loads, %0d errors, %0d loads in place of a hold with every gate open", group,
                 gate_loads[group], gate_errors[group], gate_open_loads[group]);
      end
      check(gate_errors[group] == 0, $sformatf("%s: %0d wrong loads or holds", group, gate_errors[group]));
      check(gate_loads[group] > 0, $sformatf("%s never loaded a new value", group));
      // a pointer's input equals its value while it holds, and an overflow count rarely differs from it
      if (check_holds && group != "overflow" && group != "closed time" && group != "safe time") begin
        check(gate_holds[group] > 0, $sformatf("%s never held against a new input", group));
      end
      if (check_holds && (group == "C2" || group == "C3" || group == "C4")) begin
        check(gate_empty_holds[group] > 0, $sformatf("%s never held while empty", group));
      end
    end
  endtask

  // BANK PORTS
  // Each bank writes its oldest queued entry in every cycle in which the drain does not read
  // it and bank_hold is clear.
  logic [47:0] queue_hit [12][8];
  logic [7:0]  queue_word [12][8];
  int          queue_count [12];
  logic [47:0] sram [12][256];
  bit          sram_full [12][256];
  bit [11:0]   bank_hold = '0;
  logic [11:0]      read_enable = '0;
  logic [11:0][7:0] read_word = '0;
  int          read_frame [12];
  int          read_slot [12];
  logic [47:0] read_store [int][int];   // hits read, by frame serial and slot

  always @(posedge dut_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int bank = 0; bank < 12; bank++) begin
        queue_count[bank] = 0;
        for (int word = 0; word < 256; word++) begin
          sram_full[bank][word] = 1'b0;
        end
        bank_free[bank] <= 3'd4;
      end
    end else begin
      for (int bank = 0; bank < 12; bank++) begin
        if (read_enable[bank]) begin
          check(sram_full[bank][read_word[bank]], $sformatf("bank %0d word %0d read before its write", bank, read_word[bank]));
          read_store[read_frame[bank]][read_slot[bank]] = sram[bank][read_word[bank]];
          sram_full[bank][read_word[bank]] = 1'b0;
        end else if (queue_count[bank] > 0 && !bank_hold[bank]) begin
          check(!sram_full[bank][queue_word[bank][0]], $sformatf("bank %0d word %0d written over a live hit", bank, queue_word[bank][0]));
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
          check(queue_count[write_bank[write]] < 4, $sformatf("bank %0d queue overflow", write_bank[write]));
          queue_hit[write_bank[write]][queue_count[write_bank[write]]] = write_hit[write];
          queue_word[write_bank[write]][queue_count[write_bank[write]]] = write_word[write];
          queue_count[write_bank[write]]++;
        end
      end
      for (int bank = 0; bank < 12; bank++) begin
        bank_free[bank] <= 3'(4 - queue_count[bank]);
      end
    end
  end

  // DRAIN
  // Takes a closure in the cycle it is offered, reads up to two slots a cycle from the next
  // cycle on, and releases the bucket in the cycle of its last reads. An empty head is taken
  // together with the closure after it, as the drain starts two headers, and released in the next
  // cycle, with the second one if that is empty too.
  bit          drain_enable = 1'b1;
  bit          drain_pause = 1'b0;
  bit          reading = 1'b0;
  bit          release_pending = 1'b0;
  logic [15:0] frame_time;
  int          frame_count;
  int          next_slot;
  logic [5:0]  frame_bucket;
  int          frame_serial = 0;
  int          double_takes = 0;

  logic [15:0] frame_times [$];
  int          frame_counts [$];
  int          frame_overflows [$];
  int          frame_serials [$];

  assign closure_take[0] = drain_enable && !reading && closure_valid[0];
  assign closure_take[1] = closure_take[0] && closure_empty[0] && closure_valid[1];

  // An empty flag on an offer must be exact, and an empty offer must show it at least sometimes.
  int empty_offers = 0;
  int empty_flags = 0;

  always @(posedge dut_clock) begin
    if (reset_n) begin
      for (int k = 0; k < 2; k++) begin
        if (closure_valid[k] && closure_empty[k]) begin
          empty_flags++;
          check(closure_count[k] == 6'd0, $sformatf("offer %0d flagged empty with %0d hits", k, closure_count[k]));
        end
        if (closure_valid[k] && closure_count[k] == 6'd0) begin
          empty_offers++;
        end
      end
    end
  end

  always @(posedge dut_clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      release_pending = 1'b0;
      read_enable <= '0;
      bucket_release <= '0;
    end else begin
      bit active;
      int slot;
      int releases;
      active = reading;
      releases = int'(release_pending);
      release_pending = 1'b0;
      read_enable <= '0;
      for (int k = 0; k < 2; k++) begin
        if (closure_take[k]) begin
          check(closure_bucket[k] == closure_time[k][5:0], "closure bucket is not its time's bucket");
          for (int bank = 0; bank < 12; bank++) begin
            for (int entry = 0; entry < queue_count[bank]; entry++) begin
              check(queue_word[bank][entry][7:2] != closure_bucket[k],
                    $sformatf("closure of time %0d taken while bank %0d still queues word %0d of its bucket",
                              closure_time[k], bank, queue_word[bank][entry]));
            end
          end
          frame_serial++;
          frame_times.push_back(closure_time[k]);
          frame_counts.push_back(int'(closure_count[k]));
          frame_overflows.push_back(int'(closure_overflow[k]));
          frame_serials.push_back(frame_serial);
          frame_time = closure_time[k];
          frame_bucket = closure_bucket[k];
          frame_count = int'(closure_count[k]);
          next_slot = 0;
          active = 1'b1;
        end
      end
      if (closure_take[1]) begin
        check(closure_time[1] == closure_time[0] + 16'd1, "second closure is not the one after the head");
        release_pending = 1'b1;
        double_takes++;
      end else if (active && !drain_pause && closure_take == 2'b00) begin
        for (int read = 0; read < 2; read++) begin
          if (next_slot < frame_count) begin
            slot = (next_slot + int'(frame_bucket)) % 12;
            read_enable[slot] <= 1'b1;
            read_word[slot] <= {frame_bucket, 2'(next_slot / 12)};
            read_frame[slot] <= frame_serial;
            read_slot[slot] <= next_slot;
            next_slot++;
          end
        end
      end
      if (active && !drain_pause && next_slot == frame_count && closure_take == 2'b00) begin
        releases++;
        active = 1'b0;
      end
      bucket_release <= (releases == 2) ? 2'b11 : (releases == 1) ? 2'b01 : 2'b00;
      reading <= active;
    end
  end

  // EXPECTED FRAMES
  // Hits expected in each frame, in slot order; a time not listed expects an empty frame.
  logic [47:0] expected_hits [int][$];
  int          expected_overflow [int];
  int          frames_checked;
  logic [15:0] next_frame_time;

  function automatic logic [47:0] make_hit(input logic [15:0] coarse, input int serial);
    return {16'(serial), coarse, 16'(serial ^ 16'h5A5A)};
  endfunction

  task automatic check_frames();
    while (frame_times.size() > 0 && (frame_times.size() > 1 || !reading)) begin
      logic [15:0] time_value;
      int count;
      int overflow;
      int serial;
      int key;
      int want_overflow;
      logic [47:0] hits [$];
      time_value = frame_times.pop_front();
      count = frame_counts.pop_front();
      overflow = frame_overflows.pop_front();
      serial = frame_serials.pop_front();
      key = int'(time_value);
      hits.delete();
      for (int slot = 0; slot < count; slot++) begin
        if (read_store.exists(serial) && read_store[serial].exists(slot)) begin
          hits.push_back(read_store[serial][slot]);
        end
      end
      read_store.delete(serial);
      want_overflow = expected_overflow.exists(key) ? expected_overflow[key] : 0;
      check(time_value == next_frame_time, $sformatf("frame of time %0d where %0d was due", time_value, next_frame_time));
      next_frame_time = time_value + 16'd1;
      check(hits.size() == count, $sformatf("frame %0d read %0d hits for a count of %0d", key, hits.size(), count));
      check(overflow == want_overflow, $sformatf("frame %0d overflow %0d, expected %0d", key, overflow, want_overflow));
      if (expected_hits.exists(key)) begin
        check(hits == expected_hits[key], $sformatf("frame %0d holds %0d hits, expected %0d in order", key, hits.size(), expected_hits[key].size()));
      end else begin
        check(count == 0, $sformatf("frame %0d has %0d hits, expected none", key, count));
      end
      foreach (hits[index]) begin
        check(hits[index][31:16] == time_value, $sformatf("frame %0d holds a hit of time %0d", key, hits[index][31:16]));
      end
      frames_checked++;
    end
  endtask

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  // Hit fields without a valid carry random words, so that a stage that reloads while empty is seen.
  function automatic logic [3:0][47:0] idle_hits();
    logic [3:0][47:0] hits;
    for (int hit = 0; hit < 4; hit++) begin
      hits[hit] = {16'($urandom()), $urandom()};
    end
    return hits;
  endfunction

  // one beat of up to four hits, held while group_ready is low
  task automatic offer(input logic [3:0] valid, input logic [3:0][47:0] hits);
    group_valid <= valid;
    group_hit <= hits;
    @(posedge clock);
    while (!group_ready) begin
      @(posedge clock);
    end
    group_valid <= '0;
    group_hit <= idle_hits();
  endtask

  task automatic step();
    now <= now + 16'd1;
    time_step <= 1'b1;
    @(posedge clock);
    time_step <= 1'b0;
  endtask

  // steps every fourth cycle, like the bunch clock
  task automatic run_steps(input int count);
    repeat (count) begin
      step();
      cycles(3);
    end
  endtask

  task automatic restart_to(input logic [15:0] value);
    now <= value;
    time_restart <= 1'b1;
    @(posedge clock);
    time_restart <= 1'b0;
  endtask

  task automatic wait_drain();
    int guard;
    guard = 0;
    while ((dut.head_time != dut.closed_time + 16'd1 || reading || bucket_release != 2'b00 || release_pending)
           && guard < 4000) begin
      @(posedge clock);
      guard++;
    end
    cycles(2);
    check_frames();
  endtask

  // reset with the window reopening at first - 63, then 63 steps fill it up to first
  task automatic start(input logic [15:0] first);
    reset_n <= 1'b0;
    group_valid <= '0;
    group_hit <= idle_hits();
    time_step <= 1'b0;
    time_restart <= 1'b0;
    now <= first - 16'd63;
    drain_enable <= 1'b1;
    drain_pause <= 1'b0;
    bank_hold <= '0;
    frame_times.delete();
    frame_counts.delete();
    frame_overflows.delete();
    frame_serials.delete();
    read_store.delete();
    expected_hits.delete();
    expected_overflow.delete();
    next_frame_time = first - 16'd63;
    cycles(3);
    reset_n <= 1'b1;
    cycles(2);
    late_total = 0;
    early_total = 0;
    overflow_total = 0;
    stored_total = 0;
    overrun_total = 0;
    restart_total = 0;
    repeat (63) begin
      step();
    end
    cycles(2);
  endtask

  // SCENARIOS
  task automatic four_in_one_bucket();
    logic [3:0][47:0] hits;
    int bank_seen [12];
    start(16'd1000);
    for (int hit = 0; hit < 4; hit++) begin
      hits[hit] = make_hit(16'd990, 100 + hit);
      expected_hits[990].push_back(hits[hit]);
    end
    fork
      offer(4'b1111, hits);
      begin
        // the four writes leave C4 together, to banks 6 to 9 at word 4 x 30
        int seen;
        seen = 0;
        repeat (8) begin
          @(posedge clock);
          for (int write = 0; write < 4; write++) begin
            if (write_valid[write]) begin
              seen++;
              check(int'(write_bank[write]) == 6 + write, $sformatf("write %0d to bank %0d", write, write_bank[write]));
              check(write_word[write] == 8'd120, $sformatf("write %0d to word %0d", write, write_word[write]));
            end
          end
        end
        check(seen == 4, $sformatf("%0d writes broadcast for four hits", seen));
      end
    join
    run_steps(60);
    wait_drain();
    check(stored_total == 4, $sformatf("four in one bucket: %0d stored", stored_total));
    check(frames_checked > 0, "four in one bucket: no frame");
  endtask

  task automatic full_bucket();
    logic [3:0][47:0] hits;
    int serial;
    start(16'd2000);
    serial = 0;
    for (int beat = 0; beat < 13; beat++) begin
      for (int hit = 0; hit < 4; hit++) begin
        hits[hit] = make_hit(16'd1995, serial);
        if (serial < 48) begin
          expected_hits[1995].push_back(hits[hit]);
        end
        serial++;
      end
      offer(4'b1111, hits);
    end
    expected_overflow[1995] = wrong_expectation ? 5 : 4;
    run_steps(70);
    wait_drain();
    check(stored_total == 48, $sformatf("full bucket: %0d stored", stored_total));
    check(overflow_total == 4, $sformatf("full bucket: %0d overflow events", overflow_total));
  endtask

  // a hit of age 63 reaches C3 in the cycle of the step that closes its bucket
  task automatic age_63_at_step();
    logic [3:0][47:0] hits;
    start(16'd3000);
    hits[0] = make_hit(16'd2937, 1);
    hits[1] = make_hit(16'd2938, 2);
    expected_hits[2938].push_back(hits[1]);
    group_valid <= 4'b0011;
    group_hit <= hits;
    @(posedge clock);
    group_valid <= '0;
    group_hit <= idle_hits();
    // slot allocation sees the step a cycle later, as the hits reach C3
    step();
    cycles(4);
    check(late_total == 1, $sformatf("age 63 at a step: %0d late", late_total));
    check(stored_total == 1, $sformatf("age 63 at a step: %0d stored", stored_total));
    run_steps(66);
    wait_drain();
  endtask

  // bank 0 stops writing, so C4, C3 and C2 wait; the hit in C2 passes age 63 meanwhile
  task automatic held_across_step();
    logic [3:0][47:0] hits;
    start(16'd4032);
    bank_hold[0] <= 1'b1;
    // buckets 0, 12, 24 and 36 start at bank 0
    hits[0] = make_hit(16'd4032, 10);
    hits[1] = make_hit(16'd3980, 11);
    hits[2] = make_hit(16'd3992, 12);
    hits[3] = make_hit(16'd4004, 13);
    for (int hit = 0; hit < 4; hit++) begin
      expected_hits[int'(hits[hit][31:16])].push_back(hits[hit]);
    end
    group_valid <= 4'b1111;
    group_hit <= hits;
    @(posedge clock);
    // bucket 48 also starts at bank 0, so this beat waits in C4
    hits = '0;
    hits[0] = make_hit(16'd4016, 20);
    expected_hits[4016].push_back(hits[0]);
    group_valid <= 4'b0001;
    group_hit <= hits;
    @(posedge clock);
    hits[0] = make_hit(16'd4000, 21);
    expected_hits[4000].push_back(hits[0]);
    group_hit <= hits;
    @(posedge clock);
    // this one waits in C2: age 63 now, 64 after the step
    hits[0] = make_hit(16'd3969, 22);
    group_hit <= hits;
    @(posedge clock);
    group_valid <= '0;
    group_hit <= idle_hits();
    cycles(6);
    check(dut.c2_valid[0] && dut.c2_hit[0] == make_hit(16'd3969, 22), "age 63 hit is not waiting in C2");
    step();
    cycles(4);
    bank_hold[0] <= 1'b0;
    cycles(10);
    check(late_total == 1, $sformatf("held across a step: %0d late", late_total));
    check(stored_total == 6, $sformatf("held across a step: %0d stored", stored_total));
    run_steps(90);
    wait_drain();
  endtask

  // a restart closes the window in ring order, holds until every frame is sent, then reopens
  task automatic restart_hold();
    logic [3:0][47:0] hits;
    logic [15:0] reopen_time;
    start(16'd5000);
    hits[0] = make_hit(16'd4990, 30);
    hits[1] = make_hit(16'd4990, 31);
    hits[2] = make_hit(16'd4995, 32);
    hits[3] = make_hit(16'd4940, 33);
    for (int hit = 0; hit < 4; hit++) begin
      expected_hits[int'(hits[hit][31:16])].push_back(hits[hit]);
    end
    offer(4'b1111, hits);
    drain_enable <= 1'b0;
    cycles(6);
    // two hits still in C2 when the restart comes are late
    hits = '0;
    hits[0] = make_hit(16'd4999, 37);
    hits[1] = make_hit(16'd4998, 38);
    offer(4'b0011, hits);
    restart_to(16'd100);
    cycles(2);
    check(bucket_busy == '1, "bucket_busy not all set in the hold");
    // steps and hits in the hold close nothing and store nothing
    hits = '0;
    hits[0] = make_hit(16'd101, 34);
    run_steps(3);
    offer(4'b0001, hits);
    run_steps(3);
    drain_enable <= 1'b1;
    while (!(closure_valid == 2'b00 && !reading && bucket_busy == '0)) begin
      step();
      cycles(3);
    end
    reopen_time = dut.head_time;
    check_frames();
    check(frames_checked == 64, $sformatf("restart: %0d frames before the reopen", frames_checked));
    check(overrun_total == 0, $sformatf("restart: %0d hits discarded", overrun_total));
    check(restart_total == 1, "restart not counted");
    check(late_total == 3, $sformatf("restart: %0d late", late_total));
    // the reopened window holds its first time alone, so an older hit is late
    hits[0] = make_hit(reopen_time, 35);
    hits[1] = make_hit(reopen_time - 16'd1, 36);
    expected_hits[int'(reopen_time)].push_back(hits[0]);
    offer(4'b0011, hits);
    next_frame_time = reopen_time;
    run_steps(66);
    wait_drain();
    check(late_total == 4, $sformatf("restart: %0d late after the reopen", late_total));
    check(frames_checked > 64, "restart: no frame after the reopen");
  endtask

  // the drain stops; a closure not yet started is discarded when its bucket closes again
  task automatic overrun();
    logic [3:0][47:0] hits;
    int serial;
    start(16'd6000);
    serial = 0;
    for (int beat = 0; beat < 13; beat++) begin
      for (int hit = 0; hit < 4; hit++) begin
        hits[hit] = make_hit(16'd5950, 200 + serial);
        serial++;
      end
      offer(beat < 12 ? 4'b1111 : 4'b0011, hits);
    end
    expected_overflow[5950] = 2;
    drain_enable <= 1'b0;
    run_steps(120);
    check(overrun_total == 48, $sformatf("overrun: %0d hits discarded", overrun_total));
    drain_enable <= 1'b1;
    wait_drain();
    check(frames_checked >= 120, $sformatf("overrun: %0d frames", frames_checked));
  endtask

  // a started closure is kept when its bucket closes again, and the new closure waits
  task automatic started_closure_kept();
    logic [3:0][47:0] hits;
    start(16'd7000);
    for (int hit = 0; hit < 4; hit++) begin
      hits[hit] = make_hit(16'd6937, 300 + hit);
      expected_hits[6937].push_back(hits[hit]);
    end
    offer(4'b1111, hits);
    cycles(6);
    drain_pause <= 1'b1;
    run_steps(70);
    check(reading && frame_time == 16'd6937, "drain did not start the closure");
    check(overrun_total == 0, "started closure discarded");
    drain_pause <= 1'b0;
    wait_drain();
    check(overrun_total == 0, "started closure discarded");
  endtask

  // The start guard counts bank 5's writes while the bank is held, as by drain reads. The closing bucket's
  // write waits second in its queue when two writes to the bank arrive in one cycle, and one write later
  // the guard must still wait for it.
  task automatic double_writes_at_barrier();
    logic [3:0][47:0] hits;
    int guard;
    start(16'd8004);
    bank_hold[5] <= 1'b1;
    hits = '0;
    // times 7941, 7953, 7977 and 7989 are buckets 5, 17, 41 and 53, whose slot 0 is in bank 5
    hits[0] = make_hit(16'd7953, 40);
    expected_hits[7953].push_back(hits[0]);
    offer(4'b0001, hits);
    hits[0] = make_hit(16'd7941, 41);
    expected_hits[7941].push_back(hits[0]);
    offer(4'b0001, hits);
    cycles(6);
    check(queue_count[5] == 2, $sformatf("bank 5 queues %0d writes before the closure", queue_count[5]));
    step();
    cycles(3);
    hits[0] = make_hit(16'd7977, 42);
    hits[1] = make_hit(16'd7989, 43);
    expected_hits[7977].push_back(hits[0]);
    expected_hits[7989].push_back(hits[1]);
    offer(4'b0011, hits);
    guard = 0;
    while (queue_count[5] < 4 && guard < 20) begin
      @(posedge clock);
      guard++;
    end
    check(queue_count[5] == 4, "the two writes to bank 5 did not arrive");
    cycles(2);
    bank_hold[5] <= 1'b0;
    @(posedge clock);
    bank_hold[5] <= 1'b1;
    cycles(12);
    check(frame_times.size() == 0, "closure of time 7941 offered while its write waits in bank 5");
    bank_hold[5] <= 1'b0;
    run_steps(70);
    wait_drain();
    check(stored_total == 4, $sformatf("double writes at a barrier: %0d stored", stored_total));
  endtask

  // Bank 0 stops writing while beats arrive every cycle: the broadcast register, C4, C3, C2 and the skid
  // fill in turn and group_ready falls, then every hit must be stored once the bank writes again.
  task automatic pipeline_full();
    logic [3:0][47:0] hits;
    int buckets [$];
    int serial;
    start(16'd9024);
    bank_hold[0] <= 1'b1;
    // slot 0 of buckets 0, 12, 24, 36, 48 and 60 is in bank 0, and the window holds times 8961 to 9024
    buckets = '{0, 12, 24, 36, 48, 60, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15};
    serial = 500;
    for (int beat = 0; beat < 5; beat++) begin
      for (int hit = 0; hit < 4; hit++) begin
        int bucket;
        logic [15:0] coarse;
        bucket = buckets[4 * beat + hit];
        coarse = bucket == 0 ? 16'd9024 : 16'(8960 + bucket);
        hits[hit] = make_hit(coarse, serial);
        expected_hits[int'(coarse)].push_back(hits[hit]);
        serial++;
      end
      // one beat a cycle, which group_ready still allows, since it falls only as the skid fills
      group_valid <= 4'b1111;
      group_hit <= hits;
      @(posedge clock);
    end
    group_valid <= '0;
    group_hit <= idle_hits();
    cycles(2);
    check(!group_ready && dut.skid_full, "pipeline full: the skid did not fill");
    cycles(5);
    bank_hold[0] <= 1'b0;
    cycles(20);
    check(stored_total == 20, $sformatf("pipeline full: %0d stored", stored_total));
    run_steps(70);
    wait_drain();
  endtask

  // Every bucket takes 49 to 59 hits in random order, so each closure carries 48 hits and its own
  // overflow count. Steps come every 36 cycles, which lets the drain read a full frame before the next
  // closure and discard nothing.
  task automatic every_bucket_overflows();
    logic [3:0][47:0] hits;
    logic [15:0] order [$];
    int extra [64];
    int sent [64];
    int overflow_sum;
    bit full_frames [int];   // times whose closure showed 48 hits and an overflow
    int serial;
    start(16'd10047);
    overflow_sum = 0;
    for (int bucket = 0; bucket < 64; bucket++) begin
      extra[bucket] = 1 + (bucket * 5 + bucket / 11) % 11;
      overflow_sum += extra[bucket];
      sent[bucket] = 0;
      repeat (48 + extra[bucket]) order.push_back(16'(9984 + bucket));
    end

    // shuffle
    for (int index = order.size() - 1; index > 0; index--) begin
      int other;
      logic [15:0] swap;
      other = $urandom_range(index, 0);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    // beats of four, the last one partial
    serial = 1000;
    while (order.size() > 0) begin
      logic [3:0] valid;
      valid = '0;
      hits = idle_hits();
      for (int hit = 0; hit < 4 && order.size() > 0; hit++) begin
        logic [15:0] coarse;
        coarse = order.pop_front();
        hits[hit] = make_hit(coarse, serial);
        valid[hit] = 1'b1;
        if (sent[coarse[5:0]] < 48) begin
          expected_hits[int'(coarse)].push_back(hits[hit]);
        end
        sent[coarse[5:0]]++;
        serial++;
      end
      offer(valid, hits);
    end
    for (int bucket = 0; bucket < 64; bucket++) begin
      expected_overflow[9984 + bucket] = extra[bucket];
    end
    cycles(10);
    check(stored_total == 64 * 48, $sformatf("every bucket overflows: %0d stored", stored_total));
    check(overflow_total == overflow_sum, $sformatf("every bucket overflows: %0d overflow events, expected %0d",
                                                    overflow_total, overflow_sum));

    // closures, checked as they come
    repeat (70) begin
      step();
      cycles(35);
      foreach (frame_times[index]) begin
        if (frame_times[index] - 16'd9984 < 16'd64 && frame_counts[index] == 48 && frame_overflows[index] > 0) begin
          full_frames[int'(frame_times[index])] = 1'b1;
        end
      end
      check_frames();
    end
    wait_drain();
    check(full_frames.size() == 64, $sformatf("every bucket overflows: %0d full frames with an overflow", full_frames.size()));
    check(frames_checked >= 64, $sformatf("every bucket overflows: %0d frames", frames_checked));
    check(overrun_total == 0, $sformatf("every bucket overflows: %0d hits discarded", overrun_total));
  endtask

  // MAIN
  initial begin
    if ($test$plusargs("wrong")) begin
      wrong_expectation = 1'b1;
    end
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
      check_holds = 1'b0;
    end
    frames_checked = 0;
    four_in_one_bucket();
    frames_checked = 0;
    full_bucket();
    frames_checked = 0;
    age_63_at_step();
    frames_checked = 0;
    held_across_step();
    frames_checked = 0;
    restart_hold();
    frames_checked = 0;
    overrun();
    frames_checked = 0;
    started_closure_kept();
    frames_checked = 0;
    double_writes_at_barrier();
    frames_checked = 0;
    pipeline_full();
    frames_checked = 0;
    every_bucket_overflows();
    check_gates();
    $display("closures taken with the one after them: %0d", double_takes);
    check(double_takes > 0, "no empty head taken with the closure after it");
    $display("empty offers: %0d, flagged empty: %0d", empty_offers, empty_flags);
    check(empty_flags > 0, "no offer flagged empty");
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
