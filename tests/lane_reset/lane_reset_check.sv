`timescale 1ns/1ps

package lane_reset_totals;
  int edges_checked;
  int errors;
  int early_edges [16];   // lane edges with valid high within one core period of the reset's assertion
endpackage

// A lane is in reset from the fall of rst_core_n until its enable bit is set again, and in that time its
// receiver must hand no hit and no alignment error to the buffer.
module lane_reset_check #(
  parameter int LANE = 0
) (
  input logic clock_lane,
  input logic rst_core_n,
  input logic lane_enable,
  input logic lane_valid,
  input logic hit_valid,
  input logic align_error
);

  localparam real CORE_PERIOD = 6.451;

  bit      held;
  realtime reset_time;

  initial begin
    held = 1'b1;
    reset_time = 0.0;
    lane_reset_totals::early_edges[LANE] = 0;
  end

  function automatic void fail(string text);
    lane_reset_totals::errors++;
    if (lane_reset_totals::errors <= 20) $display("LANE RESET ERROR at %0.3f ns: lane %0d %s", $realtime, LANE, text);
  endfunction

  always @(negedge rst_core_n) begin
    held = 1'b1;
    reset_time = $realtime;
  end

  always @(posedge lane_enable) if (rst_core_n === 1'b1) held = 1'b0;

  // The values before the edge are what the buffer and the counters take at it; those after it are what
  // the receiver made of the words. An edge in the reset's own time step may still count.
  always @(posedge clock_lane) begin
    if (held && $realtime > reset_time) begin
      lane_reset_totals::edges_checked++;
      if (lane_valid === 1'b1 && $realtime - reset_time < CORE_PERIOD) lane_reset_totals::early_edges[LANE]++;
      if (hit_valid !== 1'b0) fail("buffer takes a hit while the lane is in reset");
      if (align_error !== 1'b0) fail("alignment error counted while the lane is in reset");
      #0.001;
      if (held && (hit_valid !== 1'b0 || align_error !== 1'b0)) fail("receiver takes a word while the lane is in reset");
    end
  end

  final begin
    if (LANE == 0) begin
      int fewest;
      fewest = lane_reset_totals::early_edges[0];
      foreach (lane_reset_totals::early_edges[lane])
        if (lane_reset_totals::early_edges[lane] < fewest) fewest = lane_reset_totals::early_edges[lane];
      $display("LANE RESET %0d lane edges in reset, at least %0d per lane within a core period of the assertion, %0d errors",
               lane_reset_totals::edges_checked, fewest, lane_reset_totals::errors);
    end
  end

endmodule

bind eoc_lane lane_reset_check #(.LANE(LANE)) u_lane_reset_check (
  .clock_lane (clk_lane),
  .rst_core_n (rst_core_n),
  .lane_enable(lane_enable),
  .lane_valid (lane_valid),
  .hit_valid  (hit_valid),
  .align_error(align_error)
);
