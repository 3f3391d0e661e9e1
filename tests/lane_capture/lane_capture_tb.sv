`timescale 1ps / 1ps

// Routed netlist with its SDF and the core held in reset. Each lane's capture sets must take exactly the word
// launched on their own edge while the words are unknown within 1.2 ns of every edge of the lane clock.
module lane_capture_tb;

  localparam int LANES = 16;
  localparam int PERIOD = 12903;
  localparam int HIGH = 6451;
  localparam int RELEASE_CYCLE = 4;
  localparam int CAPTURE_START = 4;      // edges before the capture flops hold a driven word
  localparam int PAIR_START = 24;        // edges before the pair registers are out of reset
  localparam int REPORTS = 20;

  int cycles = 400;

  // Data and valid are x from window_start to window_end (ps) around each edge and hold that edge's word otherwise.
  int window_start = -1200;
  int window_end = 1200;

  // DESIGN
  logic [LANES-1:0]       lane_clock = '0;
  logic [LANES-1:0][11:0] lane_data;
  logic [LANES-1:0]       lane_valid;
  logic [15:0]            scan_out;
  logic [15:0]            ts_gray;
  logic [3:0][15:0]       link_data;
  logic [3:0]             link_frame;
  logic                   reg_ack;
  logic [15:0]            reg_rdata;

  solapur_eoc dut (
    .clk_core   (1'b0),
    .clk_bunch  (1'b0),
    .clk_reg    (1'b0),
    .clk_scan   (1'b0),
    .rst_core_n (1'b0),
    .rst_bunch_n(1'b0),
    .rst_reg_n  (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .clk_lane0  (lane_clock[0]),  .lane0_data (lane_data[0]),  .lane0_valid (lane_valid[0]),
    .clk_lane1  (lane_clock[1]),  .lane1_data (lane_data[1]),  .lane1_valid (lane_valid[1]),
    .clk_lane2  (lane_clock[2]),  .lane2_data (lane_data[2]),  .lane2_valid (lane_valid[2]),
    .clk_lane3  (lane_clock[3]),  .lane3_data (lane_data[3]),  .lane3_valid (lane_valid[3]),
    .clk_lane4  (lane_clock[4]),  .lane4_data (lane_data[4]),  .lane4_valid (lane_valid[4]),
    .clk_lane5  (lane_clock[5]),  .lane5_data (lane_data[5]),  .lane5_valid (lane_valid[5]),
    .clk_lane6  (lane_clock[6]),  .lane6_data (lane_data[6]),  .lane6_valid (lane_valid[6]),
    .clk_lane7  (lane_clock[7]),  .lane7_data (lane_data[7]),  .lane7_valid (lane_valid[7]),
    .clk_lane8  (lane_clock[8]),  .lane8_data (lane_data[8]),  .lane8_valid (lane_valid[8]),
    .clk_lane9  (lane_clock[9]),  .lane9_data (lane_data[9]),  .lane9_valid (lane_valid[9]),
    .clk_lane10 (lane_clock[10]), .lane10_data(lane_data[10]), .lane10_valid(lane_valid[10]),
    .clk_lane11 (lane_clock[11]), .lane11_data(lane_data[11]), .lane11_valid(lane_valid[11]),
    .clk_lane12 (lane_clock[12]), .lane12_data(lane_data[12]), .lane12_valid(lane_valid[12]),
    .clk_lane13 (lane_clock[13]), .lane13_data(lane_data[13]), .lane13_valid(lane_valid[13]),
    .clk_lane14 (lane_clock[14]), .lane14_data(lane_data[14]), .lane14_valid(lane_valid[14]),
    .clk_lane15 (lane_clock[15]), .lane15_data(lane_data[15]), .lane15_valid(lane_valid[15]),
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

  // PROBES
  // Capture words are {valid, data}, pair words are data alone.
  wire [12:0] rise_capture [LANES];
  wire [12:0] fall_capture [LANES];
  wire [11:0] rise_pair [LANES];
  wire [11:0] fall_pair [LANES];

  `include "lane_probes.svh"

  // RESULTS
  int checked_rise [LANES];
  int checked_fall [LANES];
  int checked_pair [LANES];
  int mismatches [LANES];
  int reported = 0;
  int finished = 0;

  function automatic void compare(input int lane, input string what, input int index, input logic [12:0] seen,
                                  input logic [12:0] expected);
    assert (!$isunknown(expected) && seen === expected) else begin
      mismatches[lane]++;
      if (reported < REPORTS) begin
        $error("lane %0d %s of edge %0d: %h, expected %h", lane, what, index, seen, expected);
      end
      reported++;
    end
  endfunction

  // Edge k of a lane: even edges rise, odd edges fall.
  function automatic longint edge_time(input int phase, input int index);
    return phase + longint'(index / 2) * PERIOD + (index % 2) * HIGH;
  endfunction

  // The delay is formed in signed arithmetic, because $time is unsigned and would zero-extend a negative offset.
  task automatic wait_until(input longint moment);
    #(moment - longint'($time));
  endtask

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int phase;
    logic [12:0] word [4];

    // Clock and checks
    initial begin
      #1;
      phase = $urandom_range(PERIOD - 1) + PERIOD;

      // The core reset holds the run flop at 0, so it is forced, and the lane reset is then released
      // through the lane's own synchronizer.
      hold_lane(lane);
      for (int index = 0; index < 2 * cycles + 2; index++) begin
        wait_until(edge_time(phase, index));
        lane_clock[lane] = index % 2 == 0;

        // Each set still holds the word of the edge before, one period ago, until its own capture.
        if (index >= CAPTURE_START) begin
          if (index % 2 == 0) begin
            compare(lane, "rising set", index - 2, rise_capture[lane], word[(index - 2) % 4]);
            checked_rise[lane]++;
          end else begin
            compare(lane, "falling set", index - 2, fall_capture[lane], word[(index - 2) % 4]);
            checked_fall[lane]++;
          end
        end

        // At a falling edge the pair holds the rising and falling words of the cycle before.
        if (index >= PAIR_START && index % 2 == 1) begin
          compare(lane, "rising pair", index - 3, {1'b0, rise_pair[lane]}, {1'b0, word[(index - 3) % 4][11:0]});
          compare(lane, "falling pair", index - 2, {1'b0, fall_pair[lane]}, {1'b0, word[(index - 2) % 4][11:0]});
          checked_pair[lane]++;
        end

        // The run flop changes in the low phase, clear of every edge of the lane's own clock.
        if (index == 2 * RELEASE_CYCLE + 1) begin
          #(HIGH / 2);
          release_lane(lane);
        end
      end
      finished++;
    end

    // Words
    initial begin
      lane_data[lane] = 'x;
      lane_valid[lane] = 1'bx;
      wait (phase != 0);
      for (int index = 0; index < 2 * cycles + 2; index++) begin
        wait_until(edge_time(phase, index) + window_start);
        lane_data[lane] = 'x;
        lane_valid[lane] = 1'bx;
        word[index % 4] = 13'($urandom);
        #(window_end - window_start);
        {lane_valid[lane], lane_data[lane]} = word[index % 4];
      end
    end
  end

  // END
  initial begin
    int total;
    int failed;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_end=%d", window_end));
    if (window_end <= window_start || window_end - window_start >= HIGH || window_start <= -HIGH
        || window_end >= HIGH) begin
      $fatal(1, "window %0d to %0d ps does not fit a half period", window_start, window_end);
    end
    $display("LANE CAPTURE %0d lanes, %0d cycles, words x from %0d to %0d ps of each edge", LANES, cycles, window_start,
             window_end);

    wait (finished == LANES);
    total = 0;
    failed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %2d: %0d rising, %0d falling, %0d pair checks, %0d mismatches", lane, checked_rise[lane],
               checked_fall[lane], checked_pair[lane], mismatches[lane]);
      total += checked_rise[lane] + checked_fall[lane] + 2 * checked_pair[lane];
      failed += mismatches[lane];
      if (checked_rise[lane] < cycles - 2 || checked_fall[lane] < cycles - 2
          || checked_pair[lane] < cycles - PAIR_START) begin
        $error("lane %0d was checked too few times", lane);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("LANE CAPTURE PASS: %0d checks", total);
    end else begin
      $display("LANE CAPTURE FAIL: %0d mismatches in %0d checks", failed, total);
    end
    $finish;
  end

endmodule
