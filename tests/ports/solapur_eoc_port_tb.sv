`timescale 1ns/1ps

module solapur_eoc_port_tb;

  import eoc_tb_pkg::*;
  import eoc_model_pkg::*;

  // PLUSARGS
  string test_name;
  int seed;
  real core_period;

  // PORTS
  logic        clk_core;
  logic        clk_bunch;
  logic        clk_reg;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_bunch_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] lane_clock;
  logic [11:0] lane_data [16];
  logic [15:0] lane_valid;
  logic [15:0] ts_gray;
  logic [3:0][15:0] link_data;
  logic [3:0]  link_frame;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  solapur_eoc dut (
    .clk_core   (clk_core),
    .clk_bunch  (clk_bunch),
    .clk_reg    (clk_reg),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bunch_n(rst_bunch_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_lane0  (lane_clock[0]),
    .lane0_data (lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .clk_lane1  (lane_clock[1]),
    .lane1_data (lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .clk_lane2  (lane_clock[2]),
    .lane2_data (lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .clk_lane3  (lane_clock[3]),
    .lane3_data (lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .clk_lane4  (lane_clock[4]),
    .lane4_data (lane_data[4]),
    .lane4_valid(lane_valid[4]),
    .clk_lane5  (lane_clock[5]),
    .lane5_data (lane_data[5]),
    .lane5_valid(lane_valid[5]),
    .clk_lane6  (lane_clock[6]),
    .lane6_data (lane_data[6]),
    .lane6_valid(lane_valid[6]),
    .clk_lane7  (lane_clock[7]),
    .lane7_data (lane_data[7]),
    .lane7_valid(lane_valid[7]),
    .clk_lane8  (lane_clock[8]),
    .lane8_data (lane_data[8]),
    .lane8_valid(lane_valid[8]),
    .clk_lane9  (lane_clock[9]),
    .lane9_data (lane_data[9]),
    .lane9_valid(lane_valid[9]),
    .clk_lane10  (lane_clock[10]),
    .lane10_data (lane_data[10]),
    .lane10_valid(lane_valid[10]),
    .clk_lane11  (lane_clock[11]),
    .lane11_data (lane_data[11]),
    .lane11_valid(lane_valid[11]),
    .clk_lane12  (lane_clock[12]),
    .lane12_data (lane_data[12]),
    .lane12_valid(lane_valid[12]),
    .clk_lane13  (lane_clock[13]),
    .lane13_data (lane_data[13]),
    .lane13_valid(lane_valid[13]),
    .clk_lane14  (lane_clock[14]),
    .lane14_data (lane_data[14]),
    .lane14_valid(lane_valid[14]),
    .clk_lane15  (lane_clock[15]),
    .lane15_data (lane_data[15]),
    .lane15_valid(lane_valid[15]),
    .link0_data (link_data[0]),
    .link0_frame(link_frame[0]),
    .link1_data (link_data[1]),
    .link1_frame(link_frame[1]),
    .link2_data (link_data[2]),
    .link2_frame(link_frame[2]),
    .link3_data (link_data[3]),
    .link3_frame(link_frame[3]),
    .ts_gray    (ts_gray),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // TIMESTAMP SAMPLE
  // ts_gray is valid from its 10 ns output delay after a bunch edge until the next edge, so it is read
  // once a period in that window. The edge at which each time first showed bounds its closure.
  localparam real TS_SAMPLE_NS = 17.5;
  localparam real TS_OUTPUT_DELAY = 10.0;
  logic [15:0] ts_sample;
  int ts_samples;
  realtime time_shown[int];

  always @(posedge clk_bunch) begin
    #(TS_SAMPLE_NS);
    if (monitor_on && $isunknown(ts_gray)) model::model_error("unknown value on ts_gray");
    if (ts_gray !== ts_sample) time_shown[int'(model::gray_to_binary(ts_gray))] = $realtime - TS_SAMPLE_NS;
    ts_sample = ts_gray;
    ts_samples++;
  end

  // SCAN CLOCK
  // clk_scan is low while scan_lane is negative, and otherwise follows that lane's forwarded clock.
  int scan_lane = -1;

  assign clk_scan = scan_lane >= 0 ? lane_clock[scan_lane] : 1'b0;

  // LANE DRIVERS AND LINK RECEIVER
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    eoc_tb_lane #(.LANE(lane)) u_lane (
      .clk_lane  (lane_clock[lane]),
      .lane_data (lane_data[lane]),
      .lane_valid(lane_valid[lane]),
      .ts_sample (ts_sample)
    );
  end

  eoc_tb_links u_links (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .link_data (link_data),
    .link_frame(link_frame),
    .ts_sample (ts_sample)
  );

  // HELPERS
  localparam real WATCHDOG_NS = 100000.0;
  localparam real LANE_RELEASE_NS = 160.0;
  realtime epoch_start_time;
  bit quiet_checked;
  bit run_finished;

  function automatic int ts_now();
    return int'(model::gray_to_binary(ts_sample));
  endfunction

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_bunch_periods(int periods);
    repeat (periods) @(ts_samples);
  endtask

  task automatic wait_time(int target);
    int guard = 0;
    while (model::time_diff(ts_now(), target) >= 32768) begin
      @(ts_samples);
      guard++;
      if (guard > 70000) begin
        model::model_error($sformatf("time %0d never came", target));
        return;
      end
    end
  endtask

  task automatic wait_lanes_idle();
    while (!stimulus::lanes_idle()) #(25.0);
    #(30.0);
  endtask

  // REGISTER PORT
  // Inputs change 1 ns after the falling edge of clk_reg, and the outputs are sampled on that edge.
  localparam int ACCESS_LIMIT = 60;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] write_data,
                            output logic [15:0] read_data, output realtime request_time, output realtime ack_time);
    int cycles = 0;
    read_data = 16'h0000;
    @(negedge clk_reg);
    #1.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    request_time = $realtime;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles <= ACCESS_LIMIT);
    ack_time = $realtime;
    if (reg_ack !== 1'b1) model::model_error($sformatf("no acknowledge for an access to %h", address));
    read_data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles <= ACCESS_LIMIT);
    if (reg_ack !== 1'b0) model::model_error($sformatf("acknowledge stays high after an access to %h", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] data);
    realtime request_time;
    realtime ack_time;
    reg_access(1'b0, address, 16'h0000, data, request_time, ack_time);
  endtask

  // The lanes whose enable changes keep their clocks until the write has surely reached them.
  task automatic lane_enable(logic [15:0] lanes);
    logic [15:0] unused;
    logic [15:0] changed = lanes ^ lane_enable_value;
    realtime request_time;
    realtime ack_time;
    lane_clock_hold |= changed;
    model::lane_enable_request(lanes, $realtime);
    reg_access(1'b1, ADDR_LANE_ENABLE, lanes, unused, request_time, ack_time);
    model::lane_enable_done(lanes, request_time, ack_time);
    model::reg_write(ADDR_LANE_ENABLE, lanes);
    #(ENABLE_MARGIN + 100.0);
    lane_clock_hold &= ~changed;
  endtask

  // POWER-UP AND STARTUP
  task automatic power_up(bit bunch_held = 1'b0);
    rst_core_n = 1'b0;
    rst_bunch_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 16'h0000;
    #(100.0);
    monitor_on = 1;
    #(50.0);
    rst_bunch_n = bunch_held ? 1'b0 : 1'b1;
    #(350.0);
    rst_reg_n = 1'b1;
    #(20.0);
    rst_core_n = 1'b1;
    model::order_startup(ts_now(), 0);
    #(LANE_RELEASE_NS);
    lane_clock_stop = 1;
  endtask

  task automatic startup(logic [15:0] lanes);
    #(1000.0);
    epoch_start_time = $realtime;
    lane_enable(lanes);
    #(300.0);
  endtask

  // QUIET CHECK
  // Waits until the lanes are idle and every time that had hits has left, then reads the counters.
  task automatic wait_quiet();
    int ts_stop;
    int guard = 0;
    wait_lanes_idle();
    ts_stop = ts_now();
    while (frames.size() == 0 || model::time_diff(last_frame_time, ts_stop) >= 32768) begin
      #(100.0);
      guard++;
      if (guard > 200) begin
        model::model_error($sformatf("frames stopped at time %0d, waiting for %0d", last_frame_time, ts_stop));
        break;
      end
    end
    #(200.0);
  endtask

  // A lane drops a hit only with LANE_CAPACITY hits ahead of it, so a lane counter is read only where the
  // model leaves it a hit that it may have counted.
  function automatic bit lane_counter_possible(int lane, int outcome);
    int sent = 0;
    bit possible = 0;
    foreach (hits[i]) begin
      if (hits[i].lane != lane || hits[i].epoch != epoch || hits[i].time_start < epoch_start_time) continue;
      sent++;
      if (hits[i].seen == 0 && (hits[i].outcomes & outcome) != 0) possible = 1;
    end
    return possible && (outcome != OUT_DROP || sent > LANE_CAPACITY);
  endfunction

  task automatic check_quiet(string label, output counters_t counters);
    logic [15:0] value;
    wait_quiet();
    reg_read(ADDR_LATE, value);
    counters.late = int'(value);
    reg_read(ADDR_EARLY, value);
    counters.early = int'(value);
    reg_read(ADDR_OVERFLOW, value);
    counters.overflow = int'(value);
    reg_read(ADDR_OVERRUN, value);
    counters.overrun = int'(value);
    reg_read(ADDR_HITS, value);
    counters.hits = int'(value);
    for (int lane = 0; lane < lane_count; lane++) begin
      counters.drop[lane] = 0;
      counters.align[lane] = 0;
      if (lane_counter_possible(lane, OUT_DROP)) begin
        reg_read(ADDR_LANE_DROP + 8'(lane), value);
        counters.drop[lane] = int'(value);
      end
      if (lane_counter_possible(lane, OUT_ALIGN)) begin
        reg_read(ADDR_LANE_ALIGN + 8'(lane), value);
        counters.align[lane] = int'(value);
      end
    end
    model::check_counters(counters, epoch_start_time, frame_overflow_sum, label);
    quiet_checked = 1;
  endtask

  // STIMULUS
  // Hits of one time, dealt over the lanes of a mask
  task automatic fill_time(int coarse, int count, logic [15:0] lanes);
    int lane = stimulus::random_range(0, 0, 15);
    for (int n = 0; n < count; n++) begin
      while (!lanes[lane]) lane = (lane + 1) % 16;
      stimulus::push_hit_at(lane, coarse & 16'hFFFF);
      lane = (lane + 1) % 16;
    end
  endtask

  // Waits for a frame of last_time or later that starts within a few periods of its closure
  task automatic wait_drain_caught_up(int last_time);
    int guard = 0;
    while (frames.size() == 0 || model::time_diff(frames[$].frame_time, last_time) >= 32768
           || model::time_diff(frames[$].ts_start, frames[$].frame_time) > WINDOW + 6) begin
      #(100.0);
      guard++;
      if (guard > 200) begin
        model::model_error($sformatf("the drain did not catch up with time %0d", last_time));
        return;
      end
    end
  endtask

  // FRAME STARTS
  // A frame must start by the later of FRAME_START_CYCLES after its closure and the link position after the
  // frame before it. The core takes a time within TIME_TAKE_CYCLES of ts_gray showing it, so the closure
  // lies no later than that after the edge recorded in time_shown. Positions count from the pins, half a
  // core cycle before the receiver samples them.
  localparam int FRAME_START_CYCLES = 48;
  localparam int TIME_TAKE_CYCLES = 7;
  int starts_waited[SLOTS + 1];     // closures that waited for the frame before them, by hit count
  int starts_late[SLOTS + 1];

  function automatic void check_frame_starts(int from_index, string label);
    foreach (starts_waited[n]) begin
      starts_waited[n] = 0;
      starts_late[n] = 0;
    end
    for (int i = from_index; i + 1 < frames.size(); i++) begin
      int frame_time = frames[i + 1].frame_time;
      int count = frames[i + 1].count;
      int closing = (frame_time + WINDOW) & (TIME_MOD - 1);
      longint next_position = frames[i].end_position + 1;
      realtime next_pins = frames[i].end_time + (frames[i].end_position % LINKS == LINKS - 1 ? core_period : 0.0)
                           - core_period / 2.0;
      realtime start_pins = frames[i + 1].start_time - core_period / 2.0;
      realtime closed;
      realtime due;
      if (frame_time != ((frames[i].frame_time + 1) & (TIME_MOD - 1)) || !time_shown.exists(closing)) continue;
      closed = time_shown[closing] + TS_OUTPUT_DELAY + TIME_TAKE_CYCLES * core_period;
      due = closed + FRAME_START_CYCLES * core_period;
      if (next_pins >= due) begin
        starts_waited[count]++;
        if (frames[i + 1].start_position != next_position) begin
          starts_late[count]++;
          model::model_error($sformatf("%s: frame %0d (%0d hits) started %0d idle positions after frame %0d, at least %0d core cycles after its bucket closed",
                                       label, frame_time, count, frames[i + 1].start_position - next_position,
                                       frames[i].frame_time, int'((start_pins - closed) / core_period)));
        end
      end else if (start_pins > due) begin
        model::model_error($sformatf("%s: frame %0d started at least %0d core cycles after its bucket closed, the links free from %0d",
                                     label, frame_time, int'((start_pins - closed) / core_period),
                                     int'((next_pins - closed) / core_period)));
      end
    end
    for (int n = 0; n <= SLOTS; n++)
      if (starts_waited[n] > 0)
        $display("FRAME STARTS %s: %0d hits, %0d frames waited, %0d of them after idle positions", label, n,
                 starts_waited[n], starts_late[n]);
  endfunction

  // DRAIN RATE
  // Frames of closures that wait leave back to back, so a backlog of buckets of N hits drains at (3N + 3) / 4
  // link cycles a frame.
  localparam int TRAIN_GRID = 8;
  localparam int TRAIN_PERIODS = 128;

  task automatic test_drain_rate();
    int first_frame;
    int base;
    int sizes[$];
    real share = 0.0;
    counters_t counters;
    startup(16'hFFFF);
    first_frame = frames.size();

    // Two full buckets, then twelve of up to two hits that close while the full frames leave
    base = ts_now() - 14;
    fill_time(base, SLOTS, 16'hFFFF);
    fill_time(base + 1, SLOTS, 16'hFFFF);
    for (int i = 2; i < 14; i++) fill_time(base + i, stimulus::random_range(0, 0, 2), 16'hFFFF);
    wait_lanes_idle();
    wait_time(base + WINDOW + 2);
    wait_drain_caught_up(base + 20);

    // Four full buckets put the drain about 38 bunch periods behind, and the 44 buckets after them wait
    // in turn: eight each of 3, 2, 1 and 0 hits, then twelve of 0 to 3 at random
    base = ts_now() - 4;
    for (int i = 0; i < 4; i++) fill_time(base + i, SLOTS, 16'hFFFF);
    for (int size = 3; size >= 0; size--) repeat (8) sizes.push_back(size);
    repeat (12) sizes.push_back(stimulus::random_range(0, 0, 3));
    wait_lanes_idle();
    wait_time(base + 4 + sizes.size() + 1);
    foreach (sizes[i]) fill_time(base + 4 + i, sizes[i], 16'hFFFF);
    wait_lanes_idle();
    wait_time(base + WINDOW + 4);
    wait_drain_caught_up(base + 4 + sizes.size() + 8);
    check_frame_starts(first_frame, "backlog");
    for (int n = 0; n <= 3; n++)
      if (starts_waited[n] < 5)
        model::model_error($sformatf("backlog: only %0d waiting frames of %0d hits", starts_waited[n], n));

    // Bunch trains: 155 Mhit/s on every eighth time alone, 2 to 40 periods old, from random lanes. The
    // lanes keep their clocks, so that no hit waits behind the idle cycles of a restarting lane.
    first_frame = frames.size();
    lane_clock_hold = 16'hFFFF;
    for (int period = 0; period < TRAIN_PERIODS; period++) begin
      share += 155.0 * 0.025;
      while (share >= 1.0) begin
        int coarse = ts_now() - stimulus::random_range(0, 2, 33);
        stimulus::push_hit_at(stimulus::random_range(0, 0, 15), (coarse - (coarse & (TRAIN_GRID - 1))) & 16'hFFFF);
        share -= 1.0;
      end
      wait_bunch_periods(1);
    end
    wait_lanes_idle();
    lane_clock_hold = 16'h0000;
    check_quiet("drain rate", counters);
    check_frame_starts(first_frame, "bunch trains");
    if (counters.late != 0) model::model_error($sformatf("bunch trains: LATE %0d", counters.late));
  endtask

  // WINDOW EDGE
  // Hits whose coarse time is 1 to 4 counts ahead of the sampled ts_gray when they leave the lane, so that
  // their time enters the window around the moment they are sorted. Each must be stored in the frame of its
  // time or counted in EARLY, never in LATE.
  localparam int EDGE_SINGLES = 96;
  localparam int EDGE_BURSTS = 6;
  localparam int EDGE_PHASES = 5;

  task automatic test_window_edge();
    int first_hit;
    int covered[4][EDGE_PHASES];
    int edge_hits = 0;
    int stored = 0;
    counters_t counters;
    startup(16'hFFFF);
    wait_time(startup_time + WINDOW + 4);
    first_hit = hits.size();

    // Single hits, each on another lane and group
    for (int n = 0; n < EDGE_SINGLES; n++) begin
      stimulus::push_hit((5 * n) % 16, -(1 + n % 4));
      wait_ns(stimulus::random_real(0, 30.0, 80.0));
    end

    // Bursts of four hits on every lane
    for (int burst = 0; burst < EDGE_BURSTS; burst++) begin
      for (int lane = 0; lane < lane_count; lane++)
        for (int n = 0; n < 4; n++) stimulus::push_hit(lane, -stimulus::random_range(0, 1, 4));
      wait_lanes_idle();
      wait_ns(stimulus::random_real(0, 150.0, 300.0));
    end

    check_quiet("window edge", counters);

    // Each lead must meet every fifth of the bunch period against the edge of ts_gray
    foreach (covered[lead, phase]) covered[lead][phase] = 0;
    for (int i = first_hit; i < hits.size(); i++) begin
      int lead = model::time_diff(hits[i].coarse, hits[i].ts_start);
      real phase = time_shown.exists(hits[i].ts_start) ? hits[i].time_start - time_shown[hits[i].ts_start] : -1.0;
      if (lead < 1 || lead > 4) continue;
      edge_hits++;
      if (hits[i].seen > 0) stored++;
      if (model::age_outcomes(hits[i].ts_start, hits[i].coarse) != (OUT_FRAME | OUT_EARLY))
        model::model_error($sformatf("window edge: the model gives hit %h, %0d ahead, outcomes %0h", hits[i].hit, lead,
                                     model::age_outcomes(hits[i].ts_start, hits[i].coarse)));
      if (phase >= 0.0) covered[lead - 1][int'($floor(phase / (25.0 / EDGE_PHASES))) % EDGE_PHASES]++;
    end
    foreach (covered[lead, phase])
      if (covered[lead][phase] == 0)
        model::model_error($sformatf("window edge: no hit %0d ahead in phase %0d of %0d", lead + 1, phase, EDGE_PHASES));

    $display("WINDOW EDGE %0d hits 1 to 4 counts ahead: stored %0d, EARLY %0d, LATE %0d", edge_hits, stored,
             counters.early, counters.late);
    if (counters.late != 0)
      model::model_error($sformatf("window edge: %0d of %0d hits ahead of the window counted late", counters.late,
                                   edge_hits));
    if (stored + counters.early != edge_hits)
      model::model_error($sformatf("window edge: %0d stored and %0d early of %0d hits", stored, counters.early,
                                   edge_hits));
  endtask

  // BANK STALL
  // Buckets are filled so that the next hit of each lands in one bank, and twelve lanes of groups 0, 2
  // and 3 then send a burst to them, so that the bank queues keep C4 waiting. Meanwhile single hits on
  // the lanes of group 1 lead the window. Such a hit is sorted 7 to 9 core cycles after its last word,
  // and now takes a time 6 to 8 core cycles after ts_gray shows it, so a hit whose last word leaves more
  // than three core cycles before ts_gray shows its time must be counted early.
  localparam logic [15:0] STALL_LANES = 16'hFF0F;
  localparam int STALL_BURSTS = 4;
  localparam int STALL_DEPTH = 6;         // burst hits a lane
  localparam int STALL_PROBES = 5;        // group 1 hits a burst
  localparam int STALL_LEAD = 3;
  localparam real PIN_SKEW = 1.2;

  task automatic test_bank_stall();
    int first_hit;
    int probes = 0;
    int early_probes = 0;
    counters_t counters;
    startup(16'hFFFF);
    wait_time(startup_time + WINDOW + 4);
    first_hit = hits.size();
    lane_clock_hold = 16'hFFFF;

    for (int burst = 0; burst < STALL_BURSTS; burst++) begin
      int base = ts_now() - 12;
      int bank = stimulus::random_range(0, 0, 11);
      int filler = 0;
      int lanes[$];
      for (int lane = 0; lane < 16; lane++) if (STALL_LANES[lane]) lanes.push_back(lane);
      lanes.shuffle();

      // Fill levels that put the next hit of every bucket in one bank, spread over the lanes
      foreach (lanes[j]) begin
        repeat ((bank - (base + j) % 12 + 24) % 12) begin
          stimulus::push_hit_at(lanes[filler], (base + j) & 16'hFFFF);
          filler = (filler + 1) % lanes.size();
        end
      end
      wait_lanes_idle();
      wait_ns(150.0);

      // Burst, and single hits on group 1 just ahead of the window
      foreach (lanes[j]) repeat (STALL_DEPTH) stimulus::push_hit_at(lanes[j], (base + j) & 16'hFFFF);
      wait_ns(40.0);
      for (int n = 0; n < STALL_PROBES; n++) begin
        wait_bunch_periods(3);
        wait_ns(stimulus::random_real(0, 0.0, 5.0));
        stimulus::push_hit_at(4 + (burst + n) % 4, (ts_now() + STALL_LEAD) & 16'hFFFF);
      end
      wait_lanes_idle();
      wait_ns(stimulus::random_real(0, 100.0, 400.0));
    end
    lane_clock_hold = 16'h0000;
    check_quiet("bank stall", counters);

    for (int i = first_hit; i < hits.size(); i++) begin
      realtime last_word = hits[i].time_end - lane_half_period + PIN_SKEW;
      if (hits[i].lane < 4 || hits[i].lane > 7) continue;
      probes++;
      if (!time_shown.exists(hits[i].coarse)) continue;
      if (last_word + 3.0 * core_period >= time_shown[hits[i].coarse]) continue;
      early_probes++;
      if (hits[i].seen > 0)
        model::model_error($sformatf("bank stall: hit %h left lane %0d %0.1f ns before time %0d showed, but was stored",
                                     hits[i].hit, hits[i].lane, time_shown[hits[i].coarse] - last_word, hits[i].coarse));
    end
    $display("BANK STALL %0d hits on group 1, %0d of them surely ahead of the window, EARLY %0d", probes, early_probes,
             counters.early);
    if (early_probes < STALL_BURSTS)
      model::model_error($sformatf("bank stall: only %0d of %0d hits on group 1 surely ahead", early_probes, probes));
  endtask

  // SCAN CAPTURE
  // With test_mode high and scan_en low, every domain runs from clk_scan and every internal reset follows
  // its pin. The bunch reset stays asserted, so the core keeps the time 0 that rst_core_n left and the
  // window holds time 0 alone. Each lane in turn sends while clk_scan follows its own forwarded clock,
  // which puts its words in the eye of its capture flops as in functional mode.
  localparam int CAPTURE_STORED = 2;      // hits of time 0 a lane
  localparam int CAPTURE_EARLY = 1;       // hits of time 1 a lane

  // The switch holds clk_scan low from a falling edge of the old lane clock to one of the new, so that
  // no domain sees a short pulse.
  task automatic scan_clock_from(int lane);
    wait (clk_scan == 1'b0);
    scan_lane = -1;
    wait (lane_clock[lane] == 1'b1);
    wait (lane_clock[lane] == 1'b0);
    scan_lane = lane;
  endtask

  task automatic test_scan_capture();
    logic [15:0] value;
    int stored = 0;
    int early = 0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    fork
      scan_clock_from(0);
    join_none
    power_up(1'b1);
    lane_clock_stop = 0;
    startup(16'hFFFF);

    // Hits from each lane on its own clock
    for (int lane = 0; lane < lane_count; lane++) begin
      scan_clock_from(lane);
      repeat (CAPTURE_STORED) stimulus::push_hit_at(lane, 0);
      repeat (CAPTURE_EARLY) stimulus::push_hit_at(lane, 1);
      stored += CAPTURE_STORED;
      early += CAPTURE_EARLY;
      wait_lanes_idle();
    end
    wait_ns(300.0);

    // Counters through the register port, which runs from clk_scan too
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) model::model_error($sformatf("scan capture: ID reads %h", value));
    reg_read(ADDR_NOW, value);
    if (value !== 16'h0000) model::model_error($sformatf("scan capture: NOW reads %0d in the bunch reset", value));
    reg_read(ADDR_HITS, value);
    if (value !== 16'(stored)) model::model_error($sformatf("scan capture: HITS %0d of %0d hits of time 0", value, stored));
    reg_read(ADDR_EARLY, value);
    if (value !== 16'(early)) model::model_error($sformatf("scan capture: EARLY %0d of %0d hits of time 1", value, early));
    reg_read(ADDR_LATE, value);
    if (value !== 16'h0000) model::model_error($sformatf("scan capture: LATE %0d", value));
    for (int lane = 0; lane < lane_count; lane++) begin
      reg_read(ADDR_LANE_ALIGN + 8'(lane), value);
      if (value !== 16'h0000) model::model_error($sformatf("scan capture: LANE_ALIGN[%0d] %0d", lane, value));
    end
    if (frames.size() != 0) model::model_error($sformatf("scan capture: %0d frames while time 0 is held", frames.size()));
    $display("SCAN CAPTURE %0d hits of time 0 and %0d of time 1 from %0d lanes", stored, early, lane_count);
    quiet_checked = 1;
  endtask

  // CLOCKS
  initial begin
    stimulus::clear();
    model::clear();
    epoch_start_time = 0.0;
    quiet_checked = 0;
    run_finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "drain_rate";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.451;
    stimulus::random_seed(0, seed);
    void'($value$plusargs("errors=%d", max_reported_errors));
    clk_core = 1'b0;
    clk_bunch = 1'b0;
    clk_reg = 1'b0;
    ts_sample = 16'h0000;
    ts_samples = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    fork
      begin
        #(stimulus::random_real(0, 0.5, core_period));
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(stimulus::random_real(0, 0.5, 25.0));
        forever #12.5 clk_bunch = ~clk_bunch;
      end
      begin
        #(stimulus::random_real(0, 0.5, 100.0));
        forever #50.0 clk_reg = ~clk_reg;
      end
    join_none
  end

  // MAIN
  task automatic finish_run();
    if (!quiet_checked && errors == 0) model::model_error("the run ended without a counter check");
    $display("RUN %s seed %0d: %0d hits sent, %0d frames, %0.1f us", test_name, seed, hits.size(), frames.size(),
             $realtime / 1000.0);
    run_finished = 1;
    $finish;
  endtask

  // The verdict stands in a final block, where an error report does not stop the simulator.
  final begin
    if (!run_finished) model::model_error("the simulation stopped before the run finished");
    if (errors > 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  initial begin
    #0;
    if (test_name != "scan_capture") power_up();
    case (test_name)
      "drain_rate": test_drain_rate();
      "window_edge": test_window_edge();
      "bank_stall": test_bank_stall();
      "scan_capture": test_scan_capture();
      default: model::model_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    model::model_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    quiet_checked = 1;
    finish_run();
  end

endmodule
