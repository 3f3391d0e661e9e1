`timescale 1ns / 1ps

module clock_mux_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real LANE_PERIOD = 12.903;
  localparam real BUNCH_PERIOD = 25.0;
  localparam real REG_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real WINDOW = 2000.0;      // time that each mode runs
  localparam real CAPTURE_WAIT = 10.0;  // longer than the capture delay line
  localparam int ROOTS = 35;            // core, bunch, register, 16 lane and 16 capture muxes
  localparam int REPORTS = 20;

  int          seed = 1;
  int unsigned random_state;
  bit          seeded = 1'b0;

  function automatic int unsigned next_random();
    if (!seeded) begin
      void'($value$plusargs("seed=%d", seed));
      random_state = seed * 2654435761 + 12345;
      seeded = 1'b1;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS
  // Every clock runs in both modes, so that each mux has to choose.
  logic        clk_core = 1'b0;
  logic        clk_bunch = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_scan = 1'b0;
  logic [15:0] clk_lane = '0;
  bit          scan_running = 1'b1;

  function automatic real phase(input real period);
    return period * real'(next_random() % 1000) / 1000.0 + 0.001;
  endfunction

  initial begin
    #(phase(CORE_PERIOD));
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(phase(BUNCH_PERIOD));
    forever #(BUNCH_PERIOD / 2.0) clk_bunch = !clk_bunch;
  end

  initial begin
    #(phase(REG_PERIOD));
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  initial begin
    #(phase(SCAN_PERIOD));
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running) clk_scan = !clk_scan;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      #(phase(LANE_PERIOD));
      forever #(LANE_PERIOD / 2.0) clk_lane[lane] = !clk_lane[lane];
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_bunch_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_out;
  logic [15:0] ts_gray;
  logic [3:0][15:0] link_data;
  logic [3:0]  link_frame;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [11:0] lane_data = '0;
  logic        lane_valid = 1'b0;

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
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .clk_lane0  (clk_lane[0]),  .lane0_data (lane_data), .lane0_valid (lane_valid),
    .clk_lane1  (clk_lane[1]),  .lane1_data (lane_data), .lane1_valid (lane_valid),
    .clk_lane2  (clk_lane[2]),  .lane2_data (lane_data), .lane2_valid (lane_valid),
    .clk_lane3  (clk_lane[3]),  .lane3_data (lane_data), .lane3_valid (lane_valid),
    .clk_lane4  (clk_lane[4]),  .lane4_data (lane_data), .lane4_valid (lane_valid),
    .clk_lane5  (clk_lane[5]),  .lane5_data (lane_data), .lane5_valid (lane_valid),
    .clk_lane6  (clk_lane[6]),  .lane6_data (lane_data), .lane6_valid (lane_valid),
    .clk_lane7  (clk_lane[7]),  .lane7_data (lane_data), .lane7_valid (lane_valid),
    .clk_lane8  (clk_lane[8]),  .lane8_data (lane_data), .lane8_valid (lane_valid),
    .clk_lane9  (clk_lane[9]),  .lane9_data (lane_data), .lane9_valid (lane_valid),
    .clk_lane10 (clk_lane[10]), .lane10_data(lane_data), .lane10_valid(lane_valid),
    .clk_lane11 (clk_lane[11]), .lane11_data(lane_data), .lane11_valid(lane_valid),
    .clk_lane12 (clk_lane[12]), .lane12_data(lane_data), .lane12_valid(lane_valid),
    .clk_lane13 (clk_lane[13]), .lane13_data(lane_data), .lane13_valid(lane_valid),
    .clk_lane14 (clk_lane[14]), .lane14_data(lane_data), .lane14_valid(lane_valid),
    .clk_lane15 (clk_lane[15]), .lane15_data(lane_data), .lane15_valid(lane_valid),
    .ts_gray    (ts_gray),
    .link0_data (link_data[0]), .link0_frame(link_frame[0]),
    .link1_data (link_data[1]), .link1_frame(link_frame[1]),
    .link2_data (link_data[2]), .link2_frame(link_frame[2]),
    .link3_data (link_data[3]), .link3_frame(link_frame[3]),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (16'h0000),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // MUX OUTPUTS AND THEIR FUNCTIONAL CLOCKS
  logic [ROOTS-1:0] root;
  logic [ROOTS-1:0] functional;
  string            root_name [ROOTS];

  assign root[0] = dut.clock_core;
  assign root[1] = dut.clock_bunch;
  assign root[2] = dut.clock_reg;
  assign functional[2:0] = {clk_reg, clk_bunch, clk_core};

  // capture flops of every lane, rising set then falling set, with valid in the top bit
  logic [15:0][12:0] captured_rise;
  logic [15:0][12:0] captured_fall;

  for (genvar lane = 0; lane < 16; lane++) begin : g_probe
    assign root[3 + lane] = dut.g_lane[lane].lane_clock;
    assign root[19 + lane] = dut.g_lane[lane].capture_clock;
    assign functional[3 + lane] = clk_lane[lane];
    assign functional[19 + lane] = clk_lane[lane];
    assign captured_rise[lane] = {dut.g_lane[lane].u_lane.u_rx.rise_valid, dut.g_lane[lane].u_lane.u_rx.rise_high,
                                  dut.g_lane[lane].u_lane.u_rx.rise_low};
    assign captured_fall[lane] = {dut.g_lane[lane].u_lane.u_rx.fall_valid, dut.g_lane[lane].u_lane.u_rx.fall_high,
                                  dut.g_lane[lane].u_lane.u_rx.fall_low};
  end

  initial begin
    root_name[0] = "core";
    root_name[1] = "bunch";
    root_name[2] = "register";
    for (int lane = 0; lane < 16; lane++) begin
      root_name[3 + lane] = $sformatf("lane %0d", lane);
      root_name[19 + lane] = $sformatf("lane %0d capture", lane);
    end
  end

  // CHECKS
  int failures = 0;
  int checks = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS) $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string source_name(input bit scan_selected);
    if (scan_selected) return "scan";
    return "functional";
  endfunction

  // Rising edges of every mux output and every source during a window
  int  root_edges [ROOTS];
  int  functional_edges [ROOTS];
  int  scan_edges;
  bit  counting = 1'b0;

  for (genvar index = 0; index < ROOTS; index++) begin : g_count
    always @(posedge root[index]) if (counting) root_edges[index]++;
    always @(posedge functional[index]) if (counting) functional_edges[index]++;
  end

  always @(posedge clk_scan) if (counting) scan_edges++;

  // Samples between edges: every output follows its selected source. The order of events within one time
  // step is free, so a source is judged only if it held its value over the step before and the one of the
  // sample.
  task automatic sample_roots(input bit scan_selected, input int count);
    repeat (count) begin
      logic [ROOTS-1:0] previous;
      #(0.5 + real'(next_random() % 2001) / 1000.0);
      previous = scan_selected ? {ROOTS{clk_scan}} : functional;
      #0.001;
      for (int index = 0; index < ROOTS; index++) begin
        logic expected;
        expected = scan_selected ? clk_scan : functional[index];
        if (expected !== previous[index]) continue;
        checks++;
        if (root[index] !== expected)
          fail($sformatf("%s clock root is %b, its %s clock %b", root_name[index], root[index],
                         source_name(scan_selected), expected));
      end
    end
  endtask

  task automatic count_edges(input bit scan_selected);
    foreach (root_edges[index]) begin
      root_edges[index] = 0;
      functional_edges[index] = 0;
    end
    scan_edges = 0;
    counting = 1'b1;
    sample_roots(scan_selected, int'(WINDOW / 1.5));
    counting = 1'b0;
    for (int index = 0; index < ROOTS; index++) begin
      int expected;
      expected = scan_selected ? scan_edges : functional_edges[index];
      checks++;
      if (root_edges[index] < expected - 1 || root_edges[index] > expected + 1 || expected < 10)
        fail($sformatf("%s clock root rose %0d times, its %s clock %0d times", root_name[index], root_edges[index],
                       source_name(scan_selected), expected));
    end
  endtask

  // Each scan clock edge loads the capture flops of every lane through the capture mux and the delay line,
  // the rising set on the rising edge and the falling set on the falling one. The RTL has no scan path, so
  // the flops take the lane pins also in shift mode.
  task automatic capture_on_scan_clock(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [12:0] rise_word;
      logic [12:0] fall_word;
      rise_word = 13'(next_random());
      fall_word = 13'(next_random());
      @(negedge clk_scan);
      #(SCAN_PERIOD / 4.0);
      {lane_valid, lane_data} = rise_word;
      @(posedge clk_scan);
      #(CAPTURE_WAIT);
      {lane_valid, lane_data} = fall_word;
      @(negedge clk_scan);
      #(CAPTURE_WAIT);
      for (int lane = 0; lane < 16; lane++) begin
        checks += 2;
        if (captured_rise[lane] !== rise_word)
          fail($sformatf("lane %0d rising capture set holds %h after a scan clock edge, %h driven", lane,
                         captured_rise[lane], rise_word));
        if (captured_fall[lane] !== fall_word)
          fail($sformatf("lane %0d falling capture set holds %h after a scan clock edge, %h driven", lane,
                         captured_fall[lane], fall_word));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #(50.0);
    rst_bunch_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    #(100.0);

    // functional mode
    count_edges(1'b0);

    // shift mode: every root takes the scan clock while the functional clocks run on
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    count_edges(1'b1);

    // scan clock stopped low: every root stays low
    @(negedge clk_scan);
    scan_running = 1'b0;
    #(SCAN_PERIOD);
    sample_roots(1'b1, 200);

    // capture sets on the scan clock
    scan_running = 1'b1;
    capture_on_scan_clock(8);

    // back to the functional mode
    test_mode = 1'b0;
    #(SCAN_PERIOD);
    count_edges(1'b0);

    $display("%0d clock roots, %0d checks", ROOTS, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(100us);
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
