`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 6.451;
  localparam real LANE_PERIOD = 12.903;
  localparam real BUNCH_PERIOD = 25.0;
  localparam real REG_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 600.0;
  localparam real SETTLE = 50.0;       // time that an asserted reset is given to act
  localparam real RUN_AFTER = 6000.0;
  localparam int REPORTS = 20;

  int seed = 1;
  bit judge_scan_out = 1'b1;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("scan_out_report")) judge_scan_out = 1'b0;
    void'($urandom(seed));
  end

  // CLOCKS
  // Every clock runs from time zero at a random phase, also while the resets are asserted.
  logic        clk_core = 1'b0;
  logic        clk_bunch = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_scan = 1'b0;
  logic [15:0] clk_lane = '0;

  function automatic real phase(input real period);
    return period * real'($urandom_range(999)) / 1000.0 + 0.001;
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
    forever #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      #(phase(LANE_PERIOD));
      forever #(LANE_PERIOD / 2.0) clk_lane[lane] = !clk_lane[lane];
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_bunch_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] ts_gray;
  logic [15:0] scan_out;
  logic [3:0][15:0] link_data;
  logic [3:0]  link_frame;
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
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
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // JUDGING
  // Outputs are read in the middle of each core cycle, from the time the resets have acted.
  bit judging = 1'b0;
  int samples = 0;
  int failures = 0;
  int scan_out_unknown = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS) $error("%t: %s", $realtime, text);
  endfunction

  function automatic void judge(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask = (64'd1 << width) - 1;
    if ($isunknown(value & mask)) fail($sformatf("%s is %b", name, value[15:0]));
  endfunction

  always @(negedge clk_core) begin
    if (judging) begin
      #0.001;
      samples++;
      for (int link = 0; link < 4; link++) begin
        judge($sformatf("link%0d_data", link), 64'(link_data[link]), 16);
        judge($sformatf("link%0d_frame", link), 64'(link_frame[link]), 1);
      end
      judge("reg_ack", 64'(reg_ack), 1);
      judge("reg_rdata", 64'(reg_rdata), 16);
      judge("ts_gray", 64'(ts_gray), 16);
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
        if (judge_scan_out) fail($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(negedge clk_reg);
        data = reg_rdata;
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
      end
      begin
        #(40 * REG_PERIOD);
        fail($sformatf("no acknowledge for a read of 0x%02h", address));
      end
    join_any
    disable fork;
    reg_req = 1'b0;
  endtask

  // RESET SEQUENCE
  // The design starts unknown, all three resets are asserted at time zero, before any clock edge,
  // and they are released in a random order within a few core cycles.
  initial begin
    logic [15:0] identifier;
    rst_core_n = 1'b0;
    rst_bunch_n = 1'b0;
    rst_reg_n = 1'b0;
    #(SETTLE);
    judging = 1'b1;
    #(RESET_LENGTH - SETTLE);
    fork
      #(real'($urandom_range(20000)) / 1000.0) rst_core_n = 1'b1;
      #(real'($urandom_range(20000)) / 1000.0) rst_bunch_n = 1'b1;
      #(real'($urandom_range(20000)) / 1000.0) rst_reg_n = 1'b1;
    join
    #(10 * REG_PERIOD);
    read_register(8'h00, identifier);
    if (identifier !== 16'hE0C5) fail($sformatf("ID reads %h", identifier));
    #(RUN_AFTER);

    $display("reset x: %0d samples from %0.1f ns, %0d failures, scan_out unknown in %0d samples (%s), now %b",
             samples, SETTLE, failures, scan_out_unknown, judge_scan_out ? "judged" : "reported only", scan_out);
    if (failures == 0 && samples > 0) $display("RESET X PASS");
    else $fatal(1, "RESET X FAIL: %0d failures", failures);
    $finish;
  end

endmodule
