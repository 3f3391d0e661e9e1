`timescale 1ns / 1ps

module time_sync_tb;

  // CLOCKS
  real core_period = 6.451;
  real bunch_period = 25.0;
  logic clock_core = 1'b0;
  logic clock_bunch = 1'b0;
  int seed = 1;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bunch_period = 25.0 * (0.99 + 0.02 * real'($urandom_range(1000)) / 1000.0);
    #(real'($urandom_range(6000)) / 1000.0);
    forever #(core_period / 2.0) clock_core = !clock_core;
  end

  initial begin
    #(real'($urandom_range(25000)) / 1000.0);
    forever #(bunch_period / 2.0) clock_bunch = !clock_bunch;
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_bunch_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        reset_core_n;
  logic        reset_bunch_n;
  logic [15:0] ts_generated;
  logic [15:0] ts_delayed;
  logic [15:0] ts_direct = '0;
  logic        direct = 1'b0;
  logic [15:0] ts_gray;
  logic [15:0] now;
  logic        time_step;
  logic        time_restart;

  eoc_reset_sync u_core_reset (
    .clock      (clock_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_core_n)
  );

  eoc_reset_sync u_bunch_reset (
    .clock      (clock_bunch),
    .reset_in_n (rst_bunch_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_bunch_n)
  );

  eoc_timestamp u_timestamp (
    .clock  (clock_bunch),
    .reset_n(reset_bunch_n),
    .ts_gray(ts_generated)
  );

  // Every bit reaches the core on its own path, with a spread below one core period.
  real bit_delay[16];

  initial begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      bit_delay[bit_index] = real'($urandom_range(5000)) / 1000.0;
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_path
    always @(ts_generated[bit_index]) begin
      ts_delayed[bit_index] <= #(bit_delay[bit_index]) ts_generated[bit_index];
    end
  end

  assign ts_gray = direct ? ts_direct : ts_delayed;

  // The bunch reset may reach the core over two core periods after the cleared bits.
  real  hold_delay = 0.0;
  logic rst_bunch_core_n;

  always @(rst_bunch_n) begin
    rst_bunch_core_n <= #(hold_delay) rst_bunch_n;
  end

  eoc_time_sync dut (
    .clock       (clock_core),
    .reset_n     (reset_core_n),
    .rst_bunch_n (rst_bunch_core_n),
    .test_mode   (test_mode),
    .ts_gray     (ts_gray),
    .now         (now),
    .time_step   (time_step),
    .time_restart(time_restart)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %t: %s", $time, what);
    end
  endtask

  function automatic logic [15:0] gray_of(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] binary_of(input logic [15:0] gray);
    logic [15:0] value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      value[bit_index] = ^(gray >> bit_index);
    end
    return value;
  endfunction

  // MONITOR
  // A time is legal when the source really held it. A step must be now + 1, and a restart
  // must be one that the sequence below asked for.
  bit  legal[int];
  int  steps = 0;
  int  restarts = 0;
  int  steps_expected = 0;
  int  restarts_expected = 0;
  int  segment_start = 0;
  bit  in_segment = 1'b0;
  bit  restart_allowed = 1'b0;
  bit  step_allowed = 1'b1;
  int  bad_values = 0;
  int  mixed_samples = 0;
  logic [15:0] now_before = '0;
  logic [15:0] direct_target = '0;

  // The last source values; a synchronized sample that is none of them is a mixed sample.
  logic [15:0] recent[4] = '{default: '0};
  int          mixed_in_bunch_reset = 0;

  task automatic source_value(input logic [15:0] gray);
    recent[3] = recent[2];
    recent[2] = recent[1];
    recent[1] = recent[0];
    recent[0] = gray;
  endtask

  always @(ts_generated) begin
    legal[int'(binary_of(ts_generated))] = 1'b1;
    if (!direct) begin
      source_value(ts_generated);
    end
  end

  always @(posedge clock_core) begin
    if (reset_core_n) begin
      if (dut.gray_sample != recent[0] && dut.gray_sample != recent[1] && dut.gray_sample != recent[2]
          && dut.gray_sample != recent[3]) begin
        mixed_samples++;
        if (!rst_bunch_n) begin
          mixed_in_bunch_reset++;
        end
      end
    end
  end

  always @(negedge clock_core) begin
    if (reset_core_n) begin
      if (time_step) begin
        steps++;
        if (now != now_before + 16'd1 || !step_allowed) begin
          failed++;
          $display("FAIL %t: step from %h to %h (allowed %0d)", $time, now_before, now, step_allowed);
        end
      end
      if (time_restart) begin
        restarts++;
        if (!restart_allowed) begin
          failed++;
          $display("FAIL %t: restart from %h to %h not expected", $time, now_before, now);
        end
        restart_allowed = 1'b0;
        if (in_segment) begin
          steps_expected += int'(16'(now_before - 16'(segment_start)));
        end
        segment_start = int'(now);
        in_segment = 1'b1;
      end
      if (!legal.exists(int'(now)) && now != '0) begin
        bad_values++;
        $display("FAIL %t: now %h was never a source time", $time, now);
      end
      if (!time_step && !time_restart && now != now_before) begin
        failed++;
        $display("FAIL %t: now moved from %h to %h without an event", $time, now_before, now);
      end
    end
    now_before = now;
  end

  // SEQUENCE HELPERS
  task automatic bunch_cycles(input int count);
    repeat (count) @(posedge clock_bunch);
  endtask

  // The core time may lag the counter by the synchronizer and acceptance stages, at most two
  // bunch periods.
  task automatic check_tracking(input string where);
    @(posedge clock_bunch);
    #1;
    begin
      int lag;
      lag = int'(u_timestamp.count) - int'(now);
      check(lag >= 0 && lag <= 2, $sformatf("%s: now %h tracks count %h", where, now, u_timestamp.count));
    end
  endtask

  task automatic core_reset();
    // After the monitor, so that a step of this cycle is already counted.
    @(negedge clock_core);
    #1;
    restart_allowed = 1'b1;
    restarts_expected++;
    if (in_segment) begin
      steps_expected += int'(16'(now - 16'(segment_start)));
      in_segment = 1'b0;
    end
    rst_core_n = 1'b0;
    #(real'($urandom_range(400, 800)));
    check(now == '0, "now is 0 during the core reset");
    #(real'($urandom_range(10000)) / 1000.0);
    rst_core_n = 1'b1;
  endtask

  // Reset the bunch domain when the counter's Gray code has eight ones.
  task automatic bunch_reset_from_eight_ones();
    logic [15:0] target;
    logic [15:0] held;
    int waited;
    target = u_timestamp.count + 16'd5;
    while ($countones(gray_of(target)) != 8) begin
      target++;
    end
    waited = 0;
    while (u_timestamp.count != target && waited < 2000) begin
      @(posedge clock_bunch);
      #1;
      waited++;
    end
    check(u_timestamp.count == target, "counter reached a count with eight ones");
    #(real'($urandom_range(22000)) / 1000.0);
    hold_delay = real'($urandom_range(14000)) / 1000.0;
    step_allowed = 1'b1;
    rst_bunch_n = 1'b0;
    held = now;
    // A step already in the synchronizer may still land, then now must hold.
    #(10 * core_period);
    step_allowed = 1'b0;
    held = now;
    check(held == target || held == target - 16'd1 || held == target - 16'd2,
          $sformatf("now %h close to the count %h at the bunch reset", held, target));
    #(real'($urandom_range(100, 300)));
    check(now == held, $sformatf("now held at %h during the bunch reset (now %h)", held, now));
    restart_allowed = 1'b1;
    restarts_expected++;
    rst_bunch_n = 1'b1;
    // The restart is the first event after the release.
    repeat (200) begin
      if (restart_allowed) begin
        @(posedge clock_core);
      end
    end
    step_allowed = 1'b1;
    check(restarts == restarts_expected, "one restart at the end of the bunch reset");
  endtask

  // Drive ts_gray directly: half of the changing bits before a core edge, half after it.
  task automatic direct_jump(input logic [15:0] target_time, input bit expect_restart);
    logic [15:0] old_gray;
    logic [15:0] new_gray;
    logic [15:0] changing;
    int first_half;
    int seen;
    old_gray = ts_direct;
    new_gray = gray_of(target_time);
    changing = old_gray ^ new_gray;
    legal[int'(target_time)] = 1'b1;
    source_value(new_gray);
    if (expect_restart) begin
      restart_allowed = 1'b1;
      restarts_expected++;
    end
    @(posedge clock_core);
    #(core_period - 0.8);
    first_half = $countones(changing) / 2;
    seen = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (changing[bit_index]) begin
        if (seen < first_half) begin
          ts_direct[bit_index] = new_gray[bit_index];
        end
        seen++;
      end
    end
    #1.6;
    ts_direct = new_gray;
    repeat (12) @(posedge clock_core);
    #1;
    check(now == target_time, $sformatf("direct time %h accepted (now %h)", target_time, now));
  endtask

  // SEQUENCE
  initial begin
    int jumps;
    #(real'($urandom_range(450, 700)));
    rst_bunch_n = 1'b1;
    #(real'($urandom_range(100)));
    restart_allowed = 1'b1;
    restarts_expected++;
    rst_core_n = 1'b1;

    // counting from the core reset
    bunch_cycles(20);
    check(restarts == 1, "one restart after the core reset");
    for (int round = 0; round < 40; round++) begin
      bunch_cycles(3);
      check_tracking("after core reset");
    end

    // bunch resets from counts with eight ones in their Gray code
    for (int round = 0; round < 12; round++) begin
      bunch_cycles($urandom_range(40));
      bunch_reset_from_eight_ones();
      for (int pass = 0; pass < 8; pass++) begin
        bunch_cycles(2);
        check_tracking("after bunch reset");
      end
    end

    // core reset alone
    core_reset();
    bunch_cycles(20);
    check_tracking("after second core reset");

    // direct drive with mixed samples
    @(posedge clock_bunch);
    #2;
    ts_direct = u_timestamp.ts_gray;
    #(bunch_period);
    ts_direct = u_timestamp.ts_gray;
    legal[int'(binary_of(ts_direct))] = 1'b1;
    #6;
    direct = 1'b1;
    repeat (12) @(posedge clock_core);
    jumps = 0;
    for (int round = 0; round < 16; round++) begin
      logic [15:0] target_time;
      target_time = now + 16'd1;
      direct_jump(target_time, 1'b0);
      target_time = $urandom();
      while ($countones(gray_of(target_time) ^ ts_direct) < 6) begin
        target_time = $urandom();
      end
      direct_jump(target_time, 1'b1);
      jumps++;
    end
    direct_jump(16'h00AA, 1'b1);
    direct_jump(16'h0000, 1'b1);
    check(mixed_samples - mixed_in_bunch_reset >= jumps, $sformatf("mixed samples seen (%0d for %0d jumps)", mixed_samples, jumps));

    // totals
    #(20 * core_period);
    steps_expected += int'(16'(now - 16'(segment_start)));
    check(bad_values == 0, "now never held a time the source did not have");
    check(restarts == restarts_expected, $sformatf("restarts %0d, expected %0d", restarts, restarts_expected));
    check(steps == steps_expected, $sformatf("steps %0d, expected %0d", steps, steps_expected));
    check(mixed_in_bunch_reset > 0, "mixed samples seen in bunch resets");
    $display("steps %0d, restarts %0d, mixed samples %0d (%0d in bunch resets)", steps, restarts, mixed_samples,
             mixed_in_bunch_reset);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
