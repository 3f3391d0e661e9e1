// Slot allocation, fill counters and closure queue of the bucket store.
module eoc_slot_alloc
  import eoc_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_enable,
  input  logic [3:0]             group_valid,
  input  logic [3:0][47:0]       group_hit,
  input  logic [3:0]             group_in_window,  // in the window when its group select chose it
  output logic                   group_ready,
  input  logic [15:0]            sync_now,
  input  logic                   sync_step,
  input  logic                   sync_restart,
  output logic [15:0]            window_next,    // each group select keeps its own registered copy
  output logic [63:0]            bucket_busy_next,
  output logic [3:0]             write_valid,
  output logic [3:0][3:0]        write_bank,
  output logic [3:0][7:0]        write_word,
  output logic [3:0][47:0]       write_hit,
  input  logic [11:0][2:0]       bank_free,
  output logic [1:0]             closure_valid,     // the head closure and the one after it
  output logic [1:0][5:0]        closure_bucket,
  output logic [1:0][15:0]       closure_time,
  output logic [1:0][5:0]        closure_count,
  output logic [1:0][9:0]        closure_overflow,
  output logic [1:0]             closure_empty,     // registered, exact whenever it is set
  input  logic [1:0]             closure_take,      // bit 1 only with bit 0
  input  logic [1:0]             bucket_release,    // bit 1 only with bit 0
  output logic [2:0]             late_events,
  output logic [2:0]             early_events,
  output logic [2:0]             overflow_events,
  output logic [2:0]             stored_events,
  output logic [5:0]             overrun_events,
  output logic                   restart_event
);

  localparam logic [5:0] FULL = 6'(SLOTS);
  localparam logic [5:0] LAST_DEPTH = 6'(BUCKETS - 1);

  // TIME STAGE
  // The time synchronizer lies across the die, so its time is registered here first and every
  // check in this unit sees it one cycle later. These flops have no reset: they copy the
  // synchronizer's reset values in the first core cycle of a reset.
  logic [15:0] now;
  logic        time_step;
  logic        time_restart;

  always_ff @(posedge clock) begin
    now <= sync_now;
    time_step <= sync_step;
    time_restart <= sync_restart;
  end

  // WINDOW STATE
  logic [5:0]  depth;          // ages 0 to depth are in the window
  logic        hold;           // restart hold: nothing is stored or closed
  logic        step_closes;
  logic [5:0]  depth_now;      // depth seen by this cycle's checks

  assign step_closes = time_step && !hold && depth == LAST_DEPTH;
  assign depth_now = (time_step && !hold && depth != LAST_DEPTH) ? depth + 6'd1 : depth;

  // BUCKET STATE
  logic [BUCKETS-1:0][5:0] fill;
  logic [BUCKETS-1:0][9:0] overflow;
  logic [BUCKETS-1:0]      busy;

  // INPUT SKID
  logic              skid_full;
  logic              skid_stale;
  logic [3:0]        skid_valid;
  logic [3:0][47:0]  skid_hit;
  logic [3:0]        skid_chosen_in_window;
  logic [3:0]        c2_valid;
  logic [3:0][47:0]  c2_hit;
  logic [3:0]        c2_chosen_in_window;
  logic              c2_stale;
  logic              c2_accept;
  logic [3:0]        c3_valid;
  logic              c3_accept;
  logic [3:0]        c4_valid;
  logic [3:0]        beat_valid;

  assign beat_valid = group_ready ? group_valid : 4'b0000;
  assign c2_accept = c2_valid == 4'b0000 || c3_accept;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_full <= 1'b0;
      skid_stale <= 1'b0;
      skid_valid <= '0;
      c2_valid <= '0;
      c2_stale <= 1'b0;
      group_ready <= 1'b1;
    end else begin
      if (skid_full) begin
        if (c2_accept) begin
          c2_valid <= skid_valid;
          c2_stale <= skid_stale || time_restart;
          skid_full <= 1'b0;
          skid_valid <= '0;
          group_ready <= 1'b1;
        end else begin
          skid_stale <= skid_stale || time_restart;
          c2_stale <= c2_stale || time_restart;
        end
      end else if (c2_accept) begin
        c2_valid <= beat_valid;
        c2_stale <= time_restart;
      end else begin
        c2_stale <= c2_stale || time_restart;
        if (beat_valid != 4'b0000) begin
          skid_full <= 1'b1;
          skid_valid <= beat_valid;
          skid_stale <= time_restart;
          group_ready <= 1'b0;
        end
      end
    end
  end

  // SKID AND C2 HITS
  // The skid can only fill while C2, C3 and C4 all hold hits, so its gates wait for that as well as
  // for their group. A hit field whose valid bit is clear keeps its old value.
  logic pipe_occupied;

  assign pipe_occupied = c2_valid != 4'b0000 && c3_valid != 4'b0000 && c4_valid != 4'b0000;

  for (genvar hit = 0; hit < 4; hit++) begin : g_skid
    logic        skid_clock;
    logic [47:0] held_hit;
    logic        held_in_window;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (group_ready && group_valid[hit] && pipe_occupied),
      .test_enable(scan_enable),
      .gated_clock(skid_clock)
    );

    always_ff @(posedge skid_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_hit <= '0;
        held_in_window <= 1'b0;
      end else if (!skid_full && !c2_accept && beat_valid != 4'b0000) begin
        held_hit <= group_hit[hit];
        held_in_window <= group_in_window[hit];
      end
    end

    assign skid_hit[hit] = held_hit;
    assign skid_chosen_in_window[hit] = held_in_window;
  end

  for (genvar hit = 0; hit < 4; hit++) begin : g_c2
    logic        c2_clock;
    logic [47:0] held_hit;
    logic        held_in_window;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (skid_full ? skid_valid[hit] : group_valid[hit]),
      .test_enable(scan_enable),
      .gated_clock(c2_clock)
    );

    always_ff @(posedge c2_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_hit <= '0;
        held_in_window <= 1'b0;
      end else if (c2_accept) begin
        held_hit <= skid_full ? skid_hit[hit] : group_hit[hit];
        held_in_window <= skid_full ? skid_chosen_in_window[hit] : group_in_window[hit];
      end
    end

    assign c2_hit[hit] = held_hit;
    assign c2_chosen_in_window[hit] = held_in_window;
  end

  // C2 PRECOMPUTE
  // A hit that its group select found ahead of the window stays early when its time has entered the
  // window since. Its bucket then still holds the closure of 64 times before, so it could be neither
  // stored nor held here.
  logic [3:0][15:0]          c2_age;
  logic [3:0]                c2_age_in_window;
  logic [3:0]                c2_in_window;
  logic [3:0]                c2_early;
  logic [3:0][5:0]           c2_bucket;
  logic [3:0][3:0]           c2_bucket_mod12;
  logic [3:0][1:0]           c2_rank;
  logic [3:0][BUCKETS-1:0]   c2_onehot;
  logic [BUCKETS-1:0][2:0]   c2_increment;

  always_comb begin
    for (int hit = 0; hit < 4; hit++) begin
      c2_age[hit] = now - c2_hit[hit][31:16];
      c2_age_in_window[hit] = c2_age[hit][15:6] == 10'd0 && c2_age[hit][5:0] <= depth_now;
      c2_in_window[hit] = c2_valid[hit] && c2_chosen_in_window[hit] && c2_age_in_window[hit];
      c2_early[hit] = c2_valid[hit] && (c2_age[hit][15] || (!c2_chosen_in_window[hit] && c2_age_in_window[hit]));
      c2_bucket[hit] = c2_hit[hit][21:16];
      c2_bucket_mod12[hit] = 4'(c2_bucket[hit] % 6'd12);
      c2_onehot[hit] = c2_in_window[hit] ? (BUCKETS'(1) << c2_bucket[hit]) : '0;
    end
    for (int hit = 0; hit < 4; hit++) begin
      c2_rank[hit] = 2'd0;
      for (int other = 0; other < hit; other++) begin
        if (c2_in_window[other] && c2_bucket[other] == c2_bucket[hit]) begin
          c2_rank[hit] = c2_rank[hit] + 2'd1;
        end
      end
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      c2_increment[bucket] = 3'(c2_onehot[0][bucket]) + 3'(c2_onehot[1][bucket]) + 3'(c2_onehot[2][bucket]) + 3'(c2_onehot[3][bucket]);
    end
  end

  // C3 REGISTER
  logic [3:0][47:0]          c3_hit;
  logic [3:0]                c3_in_window;
  logic [3:0]                c3_early;
  logic [3:0][5:0]           c3_bucket;
  logic [3:0][3:0]           c3_bucket_mod12;
  logic [3:0][1:0]           c3_rank;
  logic [3:0][BUCKETS-1:0]   c3_onehot;
  logic [BUCKETS-1:0][2:0]   c3_increment;
  logic                      c3_stale;
  logic                      c3_fire;

  assign c3_accept = c3_valid == 4'b0000 || c3_fire;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c3_valid <= '0;
      c3_in_window <= '0;
      c3_early <= '0;
      c3_stale <= 1'b0;
    end else if (c3_accept) begin
      c3_valid <= c2_valid;
      c3_in_window <= c2_in_window;
      c3_early <= c2_early;
      c3_stale <= c2_stale || time_restart;
    end else begin
      c3_stale <= c3_stale || time_restart;
    end
  end

  // C3 HIT FIELDS
  for (genvar hit = 0; hit < 4; hit++) begin : g_c3
    logic               c3_clock;
    logic [47:0]        held_hit;
    logic [5:0]         held_bucket;
    logic [3:0]         held_bucket_mod12;
    logic [1:0]         held_rank;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (c2_valid[hit]),
      .test_enable(scan_enable),
      .gated_clock(c3_clock)
    );

    always_ff @(posedge c3_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_hit <= '0;
        held_bucket <= '0;
        held_bucket_mod12 <= '0;
        held_rank <= '0;
      end else if (c3_accept) begin
        held_hit <= c2_hit[hit];
        held_bucket <= c2_bucket[hit];
        held_bucket_mod12 <= c2_bucket_mod12[hit];
        held_rank <= c2_rank[hit];
      end
    end

    assign c3_hit[hit] = held_hit;
    assign c3_bucket[hit] = held_bucket;
    assign c3_bucket_mod12[hit] = held_bucket_mod12;
    assign c3_rank[hit] = held_rank;
  end

  // C3 ONE-HOTS AND INCREMENTS
  // These also load when C3 empties, so they are zero in an empty C3 and can open the bucket gates.
  for (genvar hit = 0; hit < 4; hit++) begin : g_onehot
    logic               onehot_clock;
    logic [BUCKETS-1:0] held_onehot;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (c2_valid[hit] || c3_valid[hit]),
      .test_enable(scan_enable),
      .gated_clock(onehot_clock)
    );

    always_ff @(posedge onehot_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_onehot <= '0;
      end else if (c3_accept) begin
        held_onehot <= c2_onehot[hit];
      end
    end

    assign c3_onehot[hit] = held_onehot;
  end

  logic increment_clock;

  eoc_clock_gate u_gate_increment (
    .clock      (clock),
    .enable     (c2_valid != 4'b0000 || c3_valid != 4'b0000),
    .test_enable(scan_enable),
    .gated_clock(increment_clock)
  );

  always_ff @(posedge increment_clock or negedge reset_n) begin
    if (!reset_n) begin
      c3_increment <= '0;
    end else if (c3_accept) begin
      c3_increment <= c2_increment;
    end
  end

  // C3 CHECK AGAINST THE CURRENT TIME
  // A restart, the hold and a beat from before a restart drop every hit as late.
  logic                 c3_drop;
  logic [3:0][15:0]     c3_age;
  logic [3:0]           c3_ok;
  logic [BUCKETS-1:0]   bucket_keep;

  assign c3_drop = hold || time_restart || c3_stale;

  always_comb begin
    for (int hit = 0; hit < 4; hit++) begin
      c3_age[hit] = now - c3_hit[hit][31:16];
      c3_ok[hit] = c3_in_window[hit] && !c3_drop && c3_age[hit][15:6] == 10'd0 && c3_age[hit][5:0] <= depth_now && !busy[c3_bucket[hit]];
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      bucket_keep[bucket] = (c3_onehot[0][bucket] && c3_ok[0]) || (c3_onehot[1][bucket] && c3_ok[1]) || (c3_onehot[2][bucket] && c3_ok[2]) || (c3_onehot[3][bucket] && c3_ok[3]);
    end
  end

  // C3 SLOTS
  logic [3:0][6:0]  c3_slot;
  logic [3:0]       c3_store;
  logic [3:0]       c3_full;
  logic [3:0][1:0]  c3_quotient;
  logic [3:0][3:0]  c3_remainder;
  logic [3:0][4:0]  c3_bank_sum;
  logic [3:0][3:0]  c3_bank;

  always_comb begin
    for (int hit = 0; hit < 4; hit++) begin
      c3_slot[hit] = 7'(fill[c3_bucket[hit]]) + 7'(c3_rank[hit]);
      c3_store[hit] = c3_ok[hit] && c3_slot[hit] < 7'(FULL);
      c3_full[hit] = c3_ok[hit] && c3_slot[hit] >= 7'(FULL);
      if (c3_slot[hit] >= 7'd36) begin
        c3_quotient[hit] = 2'd3;
      end else if (c3_slot[hit] >= 7'd24) begin
        c3_quotient[hit] = 2'd2;
      end else if (c3_slot[hit] >= 7'd12) begin
        c3_quotient[hit] = 2'd1;
      end else begin
        c3_quotient[hit] = 2'd0;
      end
      c3_remainder[hit] = 4'(c3_slot[hit] - 7'd12 * 7'(c3_quotient[hit]));
      c3_bank_sum[hit] = 5'(c3_remainder[hit]) + 5'(c3_bucket_mod12[hit]);
      c3_bank[hit] = c3_bank_sum[hit] >= 5'd12 ? 4'(c3_bank_sum[hit] - 5'd12) : 4'(c3_bank_sum[hit]);
    end
  end

  // C4 FIT CHECK
  // C4 moves to the broadcast register only when every write fits the free entries that its
  // bank reports, less the writes broadcast in this cycle, so a bank port never refuses one.
  logic [3:0][3:0]     c4_bank;
  logic [3:0][7:0]     c4_word;
  logic [3:0][47:0]    c4_hit;
  logic [11:0][2:0]    c4_count;
  logic [11:0][2:0]    broadcast_count;
  logic                c4_go;
  logic                c4_accept;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      c4_count[bank] = 3'd0;
      for (int hit = 0; hit < 4; hit++) begin
        if (c4_valid[hit] && c4_bank[hit] == 4'(bank)) begin
          c4_count[bank] = c4_count[bank] + 3'd1;
        end
      end
    end
    c4_go = c4_valid != 4'b0000;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (4'(c4_count[bank]) + 4'(broadcast_count[bank]) > 4'(bank_free[bank])) begin
        c4_go = 1'b0;
      end
    end
  end

  assign c4_accept = c4_valid == 4'b0000 || c4_go;
  assign c3_fire = c3_valid != 4'b0000 && c4_accept;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c4_valid <= '0;
    end else if (c4_accept) begin
      for (int hit = 0; hit < 4; hit++) begin
        c4_valid[hit] <= c3_fire && c3_store[hit];
      end
    end
  end

  for (genvar hit = 0; hit < 4; hit++) begin : g_c4
    logic        c4_clock;
    logic [3:0]  held_bank;
    logic [7:0]  held_word;
    logic [47:0] held_hit;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (c3_valid[hit]),
      .test_enable(scan_enable),
      .gated_clock(c4_clock)
    );

    always_ff @(posedge c4_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_bank <= '0;
        held_word <= '0;
        held_hit <= '0;
      end else if (c4_accept) begin
        held_bank <= c3_bank[hit];
        held_word <= {c3_bucket[hit], c3_quotient[hit]};
        held_hit <= c3_hit[hit];
      end
    end

    assign c4_bank[hit] = held_bank;
    assign c4_word[hit] = held_word;
    assign c4_hit[hit] = held_hit;
  end

  // BROADCAST REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= '0;
      broadcast_count <= '0;
    end else if (c4_go) begin
      write_valid <= c4_valid;
      broadcast_count <= c4_count;
    end else begin
      write_valid <= '0;
      broadcast_count <= '0;
    end
  end

  for (genvar hit = 0; hit < 4; hit++) begin : g_write
    logic        write_clock;
    logic [3:0]  held_bank;
    logic [7:0]  held_word;
    logic [47:0] held_hit;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (c4_valid[hit]),
      .test_enable(scan_enable),
      .gated_clock(write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_bank <= '0;
        held_word <= '0;
        held_hit <= '0;
      end else if (c4_go) begin
        held_bank <= c4_bank[hit];
        held_word <= c4_word[hit];
        held_hit <= c4_hit[hit];
      end
    end

    assign write_bank[hit] = held_bank;
    assign write_word[hit] = held_word;
    assign write_hit[hit] = held_hit;
  end

  // BANK WRITES DONE
  // A bank writes at most one entry a cycle. The entries it wrote in the cycle before follow
  // from its free count now, its free count then and the writes broadcast to it then.
  logic [11:0][2:0]  free_before;
  logic [11:0][2:0]  pushed_before;
  logic [11:0][2:0]  popped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_before <= {BANKS{3'(BANK_QUEUE_DEPTH)}};
      pushed_before <= '0;
    end else begin
      free_before <= bank_free;
      pushed_before <= broadcast_count;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      popped[bank] = bank_free[bank] - free_before[bank] + pushed_before[bank];
    end
  end

  // CLOSURE QUEUE
  // Closures are the times from head_time to closed_time, in time order. Those up to
  // safe_time have passed the start guard. Taken closures from release_time up to head_time
  // are still being read.
  logic [15:0]  closed_time;
  logic [15:0]  head_time;
  logic [15:0]  release_time;
  logic [15:0]  safe_time;
  logic [15:0]  closing_time;
  logic [5:0]   closing_bucket;
  logic [15:0]  head_next;
  logic [15:0]  closed_next;
  logic [15:0]  safe_next;
  logic         discard;
  logic [1:0]   release_frees;
  logic         reopen;
  logic [1:0]   take;
  logic [5:0]   second_bucket;

  assign take = {closure_take[1] && closure_valid[1], closure_take[0] && closure_valid[0]};
  assign head_next = take[1] ? head_time + 16'd2 : (take[0] ? head_time + 16'd1 : head_time);
  assign second_bucket = head_time[5:0] + 6'd1;
  assign closing_time = closed_time + 16'd1;
  assign closing_bucket = closing_time[5:0];

  // the bucket's earlier closure is still waiting, so it is discarded
  assign discard = step_closes && closing_time - head_next >= 16'd64;

  always_comb begin
    closed_next = closed_time;
    if (step_closes) begin
      closed_next = closing_time;
    end else if (time_restart && !hold) begin
      closed_next = closed_time + 16'(depth) + 16'd1;
    end
  end

  // a release leaves the bucket busy when a later closure of it is waiting
  assign release_frees[0] = bucket_release[0] && closed_next - release_time < 16'd64;
  assign release_frees[1] = bucket_release[1] && closed_next - release_time - 16'd1 < 16'd64;

  assign reopen = hold && !time_restart && head_time == closed_time + 16'd1 && release_time == head_time;

  // START GUARD
  // A barrier counts, for every bank, the writes ahead of it when it starts: those in the
  // queue, in the broadcast register and in C4. Once each bank has written that many, every
  // write allocated before the barrier has reached its SRAM, and the closures up to
  // barrier_time may be offered. One barrier runs at a time and covers every closure so far.
  logic               barrier_active;
  logic [15:0]        barrier_time;
  logic [11:0][3:0]   barrier_count;
  logic [11:0][3:0]   barrier_left;
  logic               barrier_done;
  logic               barrier_start;

  always_comb begin
    barrier_done = barrier_active;
    for (int bank = 0; bank < BANKS; bank++) begin
      // a write after the count reaches zero was queued behind the barrier
      if (popped[bank] != 3'd0 && barrier_count[bank] != 4'd0) begin
        barrier_left[bank] = barrier_count[bank] - 4'd1;
      end else begin
        barrier_left[bank] = barrier_count[bank];
      end
      if (barrier_left[bank] != 4'd0) begin
        barrier_done = 1'b0;
      end
    end
  end

  assign safe_next = barrier_done ? barrier_time : safe_time;

  // a new barrier waits for the cycle after the last one ends, to keep bank_free off this path
  assign barrier_start = !barrier_active && closed_next != safe_time && !reopen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      barrier_active <= 1'b0;
      barrier_count <= '0;
    end else if (barrier_start) begin
      barrier_active <= 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        barrier_count[bank] <= 4'(3'(BANK_QUEUE_DEPTH) - bank_free[bank]) + 4'(broadcast_count[bank]) + 4'(c4_count[bank]);
      end
    end else if (barrier_done) begin
      barrier_active <= 1'b0;
    end else begin
      barrier_count <= barrier_left;
    end
  end

  logic barrier_time_clock;

  eoc_clock_gate u_gate_barrier_time (
    .clock      (clock),
    .enable     (!barrier_active),
    .test_enable(scan_enable),
    .gated_clock(barrier_time_clock)
  );

  always_ff @(posedge barrier_time_clock or negedge reset_n) begin
    if (!reset_n) begin
      barrier_time <= '0;
    end else if (barrier_start) begin
      barrier_time <= closed_next;
    end
  end

  // TIME POINTERS
  // The head follows the drain's take, which is not registered, so it stays on the free clock.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      depth <= '0;
      hold <= 1'b1;
      head_time <= '0;
    end else if (reopen) begin
      depth <= '0;
      hold <= 1'b0;
      head_time <= now;
    end else begin
      head_time <= head_next;
      if (time_restart) begin
        hold <= 1'b1;
      end
      if (time_step && !hold && depth != LAST_DEPTH) begin
        depth <= depth + 6'd1;
      end
    end
  end

  // The other pointers move only on their own event or in the restart hold, and either opens the gate.
  logic closed_time_clock;
  logic release_time_clock;
  logic safe_time_clock;

  eoc_clock_gate u_gate_closed_time (
    .clock      (clock),
    .enable     (time_step || time_restart || hold),
    .test_enable(scan_enable),
    .gated_clock(closed_time_clock)
  );

  always_ff @(posedge closed_time_clock or negedge reset_n) begin
    if (!reset_n) begin
      closed_time <= 16'hFFFF;
    end else if (reopen) begin
      closed_time <= now - 16'd1;
    end else begin
      closed_time <= closed_next;
    end
  end

  eoc_clock_gate u_gate_release_time (
    .clock      (clock),
    .enable     (bucket_release[0] || hold),
    .test_enable(scan_enable),
    .gated_clock(release_time_clock)
  );

  always_ff @(posedge release_time_clock or negedge reset_n) begin
    if (!reset_n) begin
      release_time <= '0;
    end else if (reopen) begin
      release_time <= now;
    end else if (bucket_release[0]) begin
      release_time <= release_time + 16'(bucket_release[0]) + 16'(bucket_release[1]);
    end
  end

  eoc_clock_gate u_gate_safe_time (
    .clock      (clock),
    .enable     (barrier_active || hold),
    .test_enable(scan_enable),
    .gated_clock(safe_time_clock)
  );

  always_ff @(posedge safe_time_clock or negedge reset_n) begin
    if (!reset_n) begin
      safe_time <= 16'hFFFF;
    end else if (reopen) begin
      safe_time <= now - 16'd1;
    end else begin
      safe_time <= safe_next;
    end
  end

  // BUCKET FLAGS
  // A flag marks the buckets that are the head, the one after it or the closing bucket in the next
  // cycle. With C3's increments it opens a bucket's counter gate, since the update itself hangs on C4's
  // fit check.
  logic [5:0]         head_bucket_next;
  logic [5:0]         closing_bucket_next;
  logic [BUCKETS-1:0] bucket_flag;

  assign head_bucket_next = reopen ? now[5:0] : head_next[5:0];
  assign closing_bucket_next = reopen ? now[5:0] : closed_next[5:0] + 6'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bucket_flag <= '1;
    end else begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_flag[bucket] <= head_bucket_next == 6'(bucket) || head_bucket_next + 6'd1 == 6'(bucket)
                               || closing_bucket_next == 6'(bucket);
      end
    end
  end

  // FILL AND OVERFLOW COUNTERS
  // This is the only loop of the pipeline: every counter is read and written in one cycle.
  logic [BUCKETS-1:0][6:0]  fill_sum;
  logic [BUCKETS-1:0][5:0]  fill_add;
  logic [BUCKETS-1:0][2:0]  overflow_add;
  logic [BUCKETS-1:0][10:0] overflow_sum;

  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      fill_sum[bucket] = 7'(fill[bucket]) + 7'(c3_increment[bucket]);
      if (fill_sum[bucket] > 7'(FULL)) begin
        fill_add[bucket] = FULL;
        overflow_add[bucket] = 3'(fill_sum[bucket] - 7'(FULL));
      end else begin
        fill_add[bucket] = 6'(fill_sum[bucket]);
        overflow_add[bucket] = 3'd0;
      end
      overflow_sum[bucket] = 11'(overflow[bucket]) + 11'(overflow_add[bucket]);
    end
  end

  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    logic       bucket_clock;
    logic [5:0] held_fill;
    logic [9:0] held_overflow;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (bucket_flag[bucket] || c3_increment[bucket] != 3'd0),
      .test_enable(scan_enable),
      .gated_clock(bucket_clock)
    );

    always_ff @(posedge bucket_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_fill <= '0;
        held_overflow <= '0;
      end else if (!reopen) begin
        if ((take[0] && head_time[5:0] == 6'(bucket)) || (take[1] && second_bucket == 6'(bucket))) begin
          held_fill <= '0;
          held_overflow <= '0;
        end else if (discard && closing_bucket == 6'(bucket)) begin
          held_fill <= '0;
        end else if (c3_fire && bucket_keep[bucket]) begin
          held_fill <= fill_add[bucket];
          held_overflow <= overflow_sum[bucket][10] ? 10'h3FF : overflow_sum[bucket][9:0];
        end
      end
    end

    assign fill[bucket] = held_fill;
    assign overflow[bucket] = held_overflow;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= '0;
    end else if (reopen) begin
      busy <= '0;
    end else begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (time_restart && !hold) begin
          busy[bucket] <= 1'b1;
        end else if (step_closes && closing_bucket == 6'(bucket)) begin
          busy[bucket] <= 1'b1;
        end else if ((release_frees[0] && release_time[5:0] == 6'(bucket))
                     || (release_frees[1] && release_time[5:0] + 6'd1 == 6'(bucket))) begin
          busy[bucket] <= 1'b0;
        end
      end
    end
  end

  // CLOSURE OFFER
  // The offer follows safe_time one cycle late, which keeps the barrier's end off this path. The
  // closure after the head is offered with it, so that the drain can start both in one cycle.
  logic [15:0]                safe_ahead;
  logic [BUCKETS-1:0][5:0]    fill_after;
  logic [BUCKETS-1:0][9:0]    overflow_after;

  assign safe_ahead = safe_time - head_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closure_valid <= '0;
    end else if (reopen) begin
      closure_valid <= '0;
    end else begin
      closure_valid <= {!safe_ahead[15] && safe_ahead != 16'd0, !safe_ahead[15]};
    end
  end

  // The counters one bucket on, so that the second offer's mux has no adder ahead of it.
  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      fill_after[bucket] = fill[(bucket + 1) % BUCKETS];
      overflow_after[bucket] = overflow[(bucket + 1) % BUCKETS];
    end
  end

  // EMPTY FLAGS OF THE OFFER
  // The drain starts the second closure only behind an empty head, and that take clears the counters,
  // so the zero test behind the count mux would close a loop through both units. The flags are
  // registered a cycle ahead for the four buckets from the head, and the cycle's take picks the two
  // that the next offer shows. An offered closure's count never grows, so a set flag is exact; an
  // overrun can empty a counter after its flag was registered, which only costs the second start.
  logic [3:0] ahead_empty;
  logic [1:0] taken;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead_empty <= '0;
      taken <= '0;
    end else begin
      for (int ahead = 0; ahead < 4; ahead++) begin
        ahead_empty[ahead] <= fill[head_time[5:0] + 6'(ahead)] == 6'd0;
      end
      taken <= 2'(take[0]) + 2'(take[1]);
    end
  end

  assign closure_empty = {ahead_empty[taken + 2'd1], ahead_empty[taken]};

  assign closure_bucket = {second_bucket, head_time[5:0]};
  assign closure_time = {head_time + 16'd1, head_time};
  assign closure_count = {fill_after[head_time[5:0]], fill[head_time[5:0]]};
  assign closure_overflow = {overflow_after[head_time[5:0]], overflow[head_time[5:0]]};

  // NEXT VALUES FOR GROUP SELECT
  // Each group select registers these next to its lanes, a cycle behind now and busy.
  assign window_next = now;

  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (reopen) begin
        bucket_busy_next[bucket] = 1'b0;
      end else if (time_restart || hold) begin
        bucket_busy_next[bucket] = 1'b1;
      end else if (step_closes && closing_bucket == 6'(bucket)) begin
        bucket_busy_next[bucket] = 1'b1;
      end else if ((release_frees[0] && release_time[5:0] == 6'(bucket))
                   || (release_frees[1] && release_time[5:0] + 6'd1 == 6'(bucket))) begin
        bucket_busy_next[bucket] = 1'b0;
      end else begin
        bucket_busy_next[bucket] = busy[bucket];
      end
    end
  end

  // EVENTS
  // The per-hit outcomes are registered first and counted a cycle later, so that the adders stay
  // off the C3 paths.
  logic       fire_flag;
  logic [3:0] late_flags;
  logic [3:0] early_flags;
  logic [3:0] full_flags;
  logic [3:0] store_flags;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fire_flag <= 1'b0;
      late_flags <= '0;
      early_flags <= '0;
      full_flags <= '0;
      store_flags <= '0;
    end else begin
      fire_flag <= c3_fire;
      for (int hit = 0; hit < 4; hit++) begin
        late_flags[hit] <= c3_valid[hit] && !c3_ok[hit] && (c3_drop || !c3_early[hit]);
        early_flags[hit] <= c3_valid[hit] && !c3_drop && c3_early[hit];
        full_flags[hit] <= c3_full[hit];
        store_flags[hit] <= c3_store[hit];
      end
    end
  end

  logic [3:0] late_hit;
  logic [3:0] early_hit;
  logic [3:0] full_hit;
  logic [3:0] store_hit;

  assign late_hit = fire_flag ? late_flags : 4'b0000;
  assign early_hit = fire_flag ? early_flags : 4'b0000;
  assign full_hit = fire_flag ? full_flags : 4'b0000;
  assign store_hit = fire_flag ? store_flags : 4'b0000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_events <= '0;
      early_events <= '0;
      overflow_events <= '0;
      stored_events <= '0;
      overrun_events <= '0;
      restart_event <= 1'b0;
    end else begin
      late_events <= 3'(late_hit[0]) + 3'(late_hit[1]) + 3'(late_hit[2]) + 3'(late_hit[3]);
      early_events <= 3'(early_hit[0]) + 3'(early_hit[1]) + 3'(early_hit[2]) + 3'(early_hit[3]);
      overflow_events <= 3'(full_hit[0]) + 3'(full_hit[1]) + 3'(full_hit[2]) + 3'(full_hit[3]);
      stored_events <= 3'(store_hit[0]) + 3'(store_hit[1]) + 3'(store_hit[2]) + 3'(store_hit[3]);
      overrun_events <= discard ? fill[closing_bucket] : 6'd0;
      restart_event <= time_restart;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  logic checks_armed;   // keeps reset_n off the assertions' sampled inputs

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  a_time_events: assert property (@(posedge clock) disable iff (!checks_armed) !(time_step && time_restart));
  a_take_offered: assert property (@(posedge clock) disable iff (!checks_armed) closure_take[0] |-> closure_valid[0]);
  a_take_second: assert property (@(posedge clock) disable iff (!checks_armed) closure_take[1] |-> closure_take[0] && closure_valid[1]);
  a_empty_exact: assert property (@(posedge clock) disable iff (!checks_armed)
    !reopen && closure_valid[0] && closure_empty[0] |-> closure_count[0] == 6'd0);
  a_offer_order: assert property (@(posedge clock) disable iff (!checks_armed) closure_valid[1] |-> closure_valid[0]);
  a_release_taken: assert property (@(posedge clock) disable iff (!checks_armed) bucket_release[0] |-> release_time != head_time);
  a_release_second: assert property (@(posedge clock) disable iff (!checks_armed)
    bucket_release[1] |-> bucket_release[0] && release_time + 16'd1 != head_time);
  a_pending_range: assert property (@(posedge clock) disable iff (!checks_armed) closed_time - head_time < 16'h4000 || closed_time + 16'd1 == head_time);
  a_reopen_empty: assert property (@(posedge clock) disable iff (!checks_armed) reopen |-> fill == '0 && !barrier_active);
  a_guard_order: assert property (@(posedge clock) disable iff (!checks_armed) closed_time - safe_time < 16'h8000);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_checks
    a_one_write: assert property (@(posedge clock) disable iff (!checks_armed) popped[bank] <= 3'd1);
    a_fits: assert property (@(posedge clock) disable iff (!checks_armed) broadcast_count[bank] <= bank_free[bank]);
  end

  // A hit in the window at its group select found its bucket free, and the bucket closes again only as
  // the hit's time leaves the window, so the busy test above never drops a hit outside a restart.
  for (genvar hit = 0; hit < 4; hit++) begin : g_hit_checks
    a_busy_unseen: assert property (@(posedge clock) disable iff (!checks_armed)
      c3_valid[hit] && c3_in_window[hit] && !c3_drop && c3_age[hit][15:6] == 10'd0 && c3_age[hit][5:0] <= depth_now
      |-> !busy[c3_bucket[hit]]);
  end

  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket_checks
    a_fill_range: assert property (@(posedge clock) disable iff (!checks_armed) fill[bucket] <= FULL);
    a_owner: assert property (@(posedge clock) disable iff (!checks_armed) c3_fire && bucket_keep[bucket] |-> !busy[bucket] && !hold);
    a_one_writer: assert property (@(posedge clock) disable iff (!checks_armed) c3_fire && bucket_keep[bucket]
      |-> !(take[0] && head_time[5:0] == 6'(bucket)) && !(take[1] && second_bucket == 6'(bucket)) && !(discard && closing_bucket == 6'(bucket)));
  end
`endif

endmodule
