`timescale 1ns / 1ps

module scan_shift_tb;

  // Generated from the netlist by scripts/scan_chains.py: chain lengths, flop positions and reset pins.
  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;     // scan_in changes a quarter period after the rising edge
  localparam real SAMPLE = 35.0;    // scan_out is read an eighth of a period before the next one
  localparam int MARGIN = 16;
  localparam int REPORTS = 20;

  // PHASES
  // Each phase lasts long enough for its first bit to leave the longest chain, so every flop holds
  // only that phase's data at its end.
  localparam int PHASE = LONGEST + MARGIN;
  localparam int ZEROS_END = PHASE;
  localparam int ONES_END = 2 * PHASE;
  localparam int RANDOM_END = 4 * PHASE;
  localparam int CYCLES = 5 * PHASE;

  // DESIGN
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_bunch_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [11:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        lane_clock = 1'b0;

  solapur_eoc dut (
    .clk_core   (1'b0),
    .clk_bunch  (1'b0),
    .clk_reg    (1'b0),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_bunch_n(rst_bunch_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_lane0  (lane_clock), .lane0_data (lane_data), .lane0_valid (lane_valid),
    .clk_lane1  (lane_clock), .lane1_data (lane_data), .lane1_valid (lane_valid),
    .clk_lane2  (lane_clock), .lane2_data (lane_data), .lane2_valid (lane_valid),
    .clk_lane3  (lane_clock), .lane3_data (lane_data), .lane3_valid (lane_valid),
    .clk_lane4  (lane_clock), .lane4_data (lane_data), .lane4_valid (lane_valid),
    .clk_lane5  (lane_clock), .lane5_data (lane_data), .lane5_valid (lane_valid),
    .clk_lane6  (lane_clock), .lane6_data (lane_data), .lane6_valid (lane_valid),
    .clk_lane7  (lane_clock), .lane7_data (lane_data), .lane7_valid (lane_valid),
    .clk_lane8  (lane_clock), .lane8_data (lane_data), .lane8_valid (lane_valid),
    .clk_lane9  (lane_clock), .lane9_data (lane_data), .lane9_valid (lane_valid),
    .clk_lane10 (lane_clock), .lane10_data(lane_data), .lane10_valid(lane_valid),
    .clk_lane11 (lane_clock), .lane11_data(lane_data), .lane11_valid(lane_valid),
    .clk_lane12 (lane_clock), .lane12_data(lane_data), .lane12_valid(lane_valid),
    .clk_lane13 (lane_clock), .lane13_data(lane_data), .lane13_valid(lane_valid),
    .clk_lane14 (lane_clock), .lane14_data(lane_data), .lane14_valid(lane_valid),
    .clk_lane15 (lane_clock), .lane15_data(lane_data), .lane15_valid(lane_valid),
    .ts_gray    (),
    .link0_data (), .link0_frame(),
    .link1_data (), .link1_frame(),
    .link2_data (), .link2_frame(),
    .link3_data (), .link3_frame(),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (16'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  // RECORD AND COUNTS
  logic [CHAINS-1:0] applied [CYCLES];
  int                cycle = -1;
  int                bits_checked = 0;
  int                flops_checked = 0;
  int                unknown_bits = 0;
  int                failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS) $error("%s", text);
  endfunction

  // Value that a flop must hold at the sample of this cycle: the bit driven offset cycles before.
  function automatic void check_flop(input int cycle, input int chain, input int offset, input bit inverted,
                                     input logic value, input string name);
    logic expected;
    if (cycle < offset) return;
    expected = applied[cycle - offset][chain] ^ inverted;
    flops_checked++;
    if (value !== expected)
      fail($sformatf("cycle %0d chain %0d: flop %s holds %b, expected %b", cycle, chain, name, value, expected));
  endfunction

  // RESETS DURING SHIFT
  // Every flop reset pin must stay high from time zero on, whatever the chains hold.
  initial begin
    #1;
    if (flop_resets !== '1) fail("a flop reset pin is not high at the start of shift");
    forever begin
      @(flop_resets);
      if (flop_resets !== '1) fail($sformatf("%0t: a flop reset pin left the high level during shift", $realtime));
    end
  end

  // SHIFT
  int seed = 1;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk_scan = !clk_scan;
  end

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk_scan);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < ZEROS_END) scan_in[chain] = 1'b0;
        else if (cycle < ONES_END) scan_in[chain] = 1'b1;
        else if (cycle < RANDOM_END) scan_in[chain] = 1'($urandom);
        else scan_in[chain] = 1'b0;
      end
      applied[cycle] = scan_in;

      #(SAMPLE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < CHAIN_CYCLES[chain]) continue;
        expected = applied[cycle - CHAIN_CYCLES[chain]][chain] ^ CHAIN_INVERTED[chain];
        bits_checked++;
        if ($isunknown(scan_out[chain])) unknown_bits++;
        if (scan_out[chain] !== expected)
          fail($sformatf("cycle %0d chain %0d: scan_out is %b, expected %b from cycle %0d", cycle, chain,
                         scan_out[chain], expected, cycle - CHAIN_CYCLES[chain]));
      end

      // Flops are read after the flush, after the ones, twice in the random data and at the end.
      if (cycle == ZEROS_END - 1 || cycle == ONES_END - 1 || cycle == ONES_END + PHASE - 1
          || cycle == RANDOM_END - 1 || cycle == CYCLES - 1)
        check_flops(cycle);
    end

    $display("scan shift: %0d chains, %0d flops, %0d cycles, %0d bits checked at scan_out (%0d unknown), %0d flop states checked, seed %0d",
             CHAINS, FLOPS, CYCLES, bits_checked, unknown_bits, flops_checked, seed);
    if (failures == 0 && bits_checked > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
