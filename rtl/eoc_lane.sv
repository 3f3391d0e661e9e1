// One lane slice: capture, alignment and the elastic buffer into the core.
module eoc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk_lane,       // lane clock after its clock mux
  input  logic        clk_capture,    // the same clock after a mux of its own, for the delay line
  input  logic [11:0] lane_data,
  input  logic        lane_valid,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        rst_core_n,     // raw pin
  input  logic        clock_core,
  input  logic        reset_core_n,
  input  logic        lane_enable,
  output logic        head_valid,
  output logic [47:0] head_hit,
  input  logic        head_take,
  output logic [3:0]  drop_count,
  output logic [3:0]  align_count
);

  // Cycles from the head disappearing to the lane reset, and the window that the reset stays asserted.
  localparam int RESET_LAG = 2;
  localparam int RESET_SPAN = 3;
  localparam int SETTLE = RESET_LAG + 5;

  logic [SETTLE-1:0] enable_history;
  logic              read_enable;
  logic              read_clear;
  logic              lane_run;
  logic              lane_reset_request_n;
  logic              reset_lane_n;
  logic              reset_count_n;
  logic [1:0]        capture_rise;
  logic [1:0]        capture_fall;
  logic              hit_valid;
  logic [47:0]       hit;
  logic              align_error;

  // ENABLE SEQUENCE
  // Disabling hides the head at once and resets the lane side RESET_LAG cycles later. The read pointer is
  // cleared only while the lane side is held in reset, and the head returns only after the cleared write
  // pointer has crossed its synchronizer, so no crossing ever sees a pointer jump while it is in use.
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      enable_history <= '0;
      lane_run <= 1'b0;
    end else begin
      enable_history <= {enable_history[SETTLE-2:0], lane_enable};
      lane_run <= &enable_history[RESET_LAG-1 +: RESET_SPAN];
    end
  end

  // The run term is a flop of its own, so the asynchronous reset it feeds never sees a glitch.
  assign read_enable = lane_enable && (&enable_history);
  assign read_clear = !enable_history[RESET_LAG + 1];

  // LANE RESETS
  // In functional mode both lane resets come from core flops, which the core reset clears at once, so
  // their release is a core-clocked path of one lane slice rather than a wire from the reset pin.
  logic count_reset_request_n;

  assign lane_reset_request_n = test_mode ? rst_core_n : lane_run;
  assign count_reset_request_n = test_mode ? rst_core_n : reset_core_n;

  eoc_reset_sync u_lane_reset (
    .clock      (clk_lane),
    .reset_in_n (lane_reset_request_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_lane_n)
  );

  // The lane counters keep their counts while the lane is disabled.
  eoc_reset_sync u_count_reset (
    .clock      (clk_lane),
    .reset_in_n (count_reset_request_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_count_n)
  );

  // CAPTURE CLOCKS
  eoc_lane_delay u_capture (
    .clock       (clk_capture),
    .capture_rise(capture_rise),
    .capture_fall(capture_fall)
  );

  // RECEIVER
  eoc_lane_rx #(
    .LANE(LANE)
  ) u_rx (
    .clock       (clk_lane),
    .reset_n     (reset_lane_n),
    .capture_rise(capture_rise),
    .capture_fall(capture_fall),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .hit_valid   (hit_valid),
    .hit         (hit),
    .align_error (align_error)
  );

  // BUFFER
  eoc_lane_fifo u_fifo (
    .clock_lane   (clk_lane),
    .reset_lane_n (reset_lane_n),
    .reset_count_n(reset_count_n),
    .scan_enable  (scan_enable),
    .write_valid  (hit_valid),
    .write_hit    (hit),
    .align_error  (align_error),
    .clock_core   (clock_core),
    .reset_core_n (reset_core_n),
    .read_enable  (read_enable),
    .read_clear   (read_clear),
    .head_valid   (head_valid),
    .head_hit     (head_hit),
    .head_take    (head_take),
    .drop_count   (drop_count),
    .align_count  (align_count)
  );

  // ASSERTIONS
  assert property (@(posedge clock_core) disable iff (!reset_core_n) !lane_enable |=> !head_valid);

  assert property (@(posedge clock_core) disable iff (!reset_core_n) read_clear |-> !lane_run);

endmodule
