`timescale 1ns/1ps

module lane_reset_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real LANE_PERIOD = 12.903;
  localparam real RESET_LENGTH = 400.0;   // the interface note's minimum for rst_core_n
  localparam int  RESETS = 32;

  int          seed;
  int unsigned random_state;
  bit          seeded = 1'b0;
  int          failures = 0;

  function automatic int unsigned next_random();
    if (!seeded) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = seed * 2654435761 + 12345;
      seeded = 1'b1;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ns(input real high);
    return high * real'(next_random() % 1000) / 1000.0;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // CORE CLOCK AND RESET
  // The core reset reaches the lanes as the top level sends it: the pin, and its synchronized copy.
  logic clock_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic reset_core_n;

  initial begin
    #(random_ns(CORE_PERIOD) + 0.001);
    forever #(CORE_PERIOD / 2.0) clock_core = !clock_core;
  end

  eoc_reset_sync u_core_reset (
    .clock      (clock_core),
    .reset_in_n (rst_core_n),
    .test_mode  (1'b0),
    .reset_out_n(reset_core_n)
  );

  // The enable bits are configuration, which the core reset clears.
  logic [15:0] enable_request = '0;
  logic [15:0] lane_enable;

  always @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) lane_enable <= '0;
    else lane_enable <= enable_request;
  end

  // LANES
  // Every lane sends hits back to back and leaves a valid-low gap of two lane cycles when asked, as the
  // column group must after its lane is enabled. Words change 1 ns after their edge.
  int                hits_sent [16];
  int                hits_read [16];
  logic [15:0]       lanes_cleared;
  bit [15:0]         gap_request = '0;
  realtime           next_rise [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        clk_lane = 1'b0;
    logic [11:0] lane_data = '0;
    logic        lane_valid = 1'b0;
    logic [47:0] hit;
    int          word;
    int          gap_left;
    logic        head_valid;
    logic [47:0] head_hit;
    logic [3:0]  drop_count;
    logic [3:0]  align_count;

    initial begin
      hits_sent[lane] = 0;
      word = 0;
      gap_left = 0;
      hit = '0;
      next_rise[lane] = random_ns(LANE_PERIOD) + 0.001;
      #(next_rise[lane]);
      forever begin
        clk_lane = !clk_lane;
        if (clk_lane) next_rise[lane] = $realtime + LANE_PERIOD;
        #1.0;
        if (clk_lane && word == 0) begin
          if (gap_left > 0) begin
            gap_left--;
          end else if (gap_request[lane]) begin
            gap_request[lane] = 1'b0;
            gap_left = 1;
          end
          if (gap_left == 0) begin
            hits_sent[lane]++;
            hit = {4'(lane), 12'(next_random()), 16'(hits_sent[lane]), 16'(next_random())};
          end
        end
        lane_valid = gap_left == 0;
        lane_data = gap_left == 0 ? hit[47 - 12 * word -: 12] : 12'(next_random());
        word = (word + 1) % 4;
        #(LANE_PERIOD / 2.0 - 1.0);
      end
    end

    eoc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk_lane    (clk_lane),
      .clk_capture (clk_lane),
      .lane_data   (lane_data),
      .lane_valid  (lane_valid),
      .test_mode   (1'b0),
      .scan_enable (1'b0),
      .rst_core_n  (rst_core_n),
      .clock_core  (clock_core),
      .reset_core_n(reset_core_n),
      .lane_enable (lane_enable[lane]),
      .head_valid  (head_valid),
      .head_hit    (head_hit),
      .head_take   (head_valid),
      .drop_count  (drop_count),
      .align_count (align_count)
    );

    assign lanes_cleared[lane] = !head_valid && drop_count == 0 && align_count == 0;

    // every head is taken at once and must be a whole hit of its own lane
    always @(posedge clock_core) begin
      if (reset_core_n && head_valid) begin
        hits_read[lane]++;
        if (head_hit[47:44] != 4'(lane)) fail($sformatf("lane %0d delivered %h", lane, head_hit));
      end
    end
  end

  // SEQUENCE
  // Core resets in full traffic at the minimum length or a little more, with every clock running. The
  // first of each pair falls between a core clock edge and a rising edge of one lane in turn, before the
  // next core edge, and the other at a random time. After each the lanes are enabled again and must deliver
  // hits.
  task automatic assert_before_lane_edge(input int lane);
    for (int tries = 0; tries < 8; tries++) begin
      real lead;
      @(posedge clock_core);
      lead = next_rise[lane] - $realtime;
      if (lead > 0.002 && lead < CORE_PERIOD - 0.002) begin
        #(lead / 2.0);
        break;
      end
    end
    rst_core_n = 1'b0;
  endtask

  initial begin
    int read_before [16];
    foreach (hits_read[lane]) hits_read[lane] = 0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    for (int reset = 0; reset <= RESETS; reset++) begin
      #(100.0);
      @(negedge clock_core);
      enable_request = '1;
      foreach (read_before[lane]) read_before[lane] = hits_read[lane];
      #(150.0);
      gap_request = '1;
      #(250.0 + random_ns(100.0));
      foreach (read_before[lane])
        if (hits_read[lane] - read_before[lane] < 3)
          fail($sformatf("lane %0d delivered %0d hits after it was enabled", lane, hits_read[lane] - read_before[lane]));
      if (reset == RESETS) break;
      if (reset % 2 == 0) begin
        assert_before_lane_edge(reset / 2 % 16);
      end else begin
        #(random_ns(LANE_PERIOD));
        rst_core_n = 1'b0;
      end
      enable_request = '0;
      #(RESET_LENGTH + random_ns(LANE_PERIOD));
      rst_core_n = 1'b1;
      #(1.0);
      if (lanes_cleared != '1) fail($sformatf("lanes %b not cleared by the core reset", ~lanes_cleared));
    end
    if (lane_reset_totals::errors > 0) fail($sformatf("%0d lane reset errors", lane_reset_totals::errors));
    foreach (lane_reset_totals::early_edges[lane])
      if (lane_reset_totals::early_edges[lane] < 1)
        fail($sformatf("lane %0d met only %0d resets just before one of its edges", lane,
                       lane_reset_totals::early_edges[lane]));
    $display("%0d core resets, %0d lane edges checked in reset", RESETS, lane_reset_totals::edges_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
