// Lane receiver that captures the DDR words and assembles aligned hits.
module eoc_lane_rx #(
  parameter int LANE = 0
) (
  input  logic        clock,          // lane clock without the delay
  input  logic        reset_n,        // lane-domain reset
  input  logic [1:0]  capture_rise,   // delayed clocks from eoc_lane_delay
  input  logic [1:0]  capture_fall,
  input  logic [11:0] lane_data,
  input  logic        lane_valid,
  output logic        hit_valid,      // one cycle per assembled hit
  output logic [47:0] hit,
  output logic        align_error     // one cycle per rejected hit
);

  typedef enum logic [1:0] {
    WAIT_GAP = 2'd0,
    IDLE     = 2'd1,
    SECOND   = 2'd2
  } state_t;

  logic [6:0]  rise_low;
  logic [4:0]  rise_high;
  logic        rise_valid;
  logic [6:0]  fall_low;
  logic [4:0]  fall_high;
  logic        fall_valid;
  logic [11:0] pair_rise_data;
  logic        pair_rise_valid;
  logic [11:0] pair_fall_data;
  logic        pair_fall_valid;
  state_t      state;
  logic        lane_match;

  // CAPTURE FLOPS
  // No reset here: a release timed against the delayed clocks would need its own removal budget, and the
  // receiver ignores these words until it has seen a valid-low gap anyway.
  always_ff @(posedge capture_rise[0]) begin
    rise_low <= lane_data[6:0];
  end

  always_ff @(posedge capture_rise[1]) begin
    rise_high <= lane_data[11:7];
    rise_valid <= lane_valid;
  end

  always_ff @(posedge capture_fall[0]) begin
    fall_low <= lane_data[6:0];
  end

  always_ff @(posedge capture_fall[1]) begin
    fall_high <= lane_data[11:7];
    fall_valid <= lane_valid;
  end

  // WORD PAIRING
  // The falling set is clocked only about half a nanosecond before the next rising edge at the slow corner,
  // so no logic stands between it and this register.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      // Valid resets high so that the reset value never passes for a gap.
      pair_rise_data <= '0;
      pair_rise_valid <= 1'b1;
      pair_fall_data <= '0;
      pair_fall_valid <= 1'b1;
    end else begin
      pair_rise_data <= {rise_high, rise_low};
      pair_rise_valid <= rise_valid;
      pair_fall_data <= {fall_high, fall_low};
      pair_fall_valid <= fall_valid;
    end
  end

  // ALIGNMENT AND ASSEMBLY
  assign lane_match = pair_rise_data[11:8] == 4'(LANE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT_GAP;
      hit <= '0;
      hit_valid <= 1'b0;
      align_error <= 1'b0;
    end else begin
      hit_valid <= 1'b0;
      align_error <= 1'b0;
      case (state)
        WAIT_GAP: begin
          if (!pair_rise_valid && !pair_fall_valid) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (pair_rise_valid && pair_fall_valid && lane_match) begin
            hit[47:36] <= pair_rise_data;
            hit[35:24] <= pair_fall_data;
            state <= SECOND;
          end else if (pair_rise_valid || pair_fall_valid) begin
            // A falling-edge word alone means the column group is half a cycle out of step.
            align_error <= 1'b1;
            state <= WAIT_GAP;
          end
        end
        SECOND: begin
          if (pair_rise_valid && pair_fall_valid) begin
            hit[23:12] <= pair_rise_data;
            hit[11:0] <= pair_fall_data;
            hit_valid <= 1'b1;
            state <= IDLE;
          end else begin
            align_error <= 1'b1;
            state <= WAIT_GAP;
          end
        end
        default: begin
          state <= WAIT_GAP;
        end
      endcase
    end
  end

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) !(hit_valid && align_error));

  assert property (@(posedge clock) disable iff (!reset_n) hit_valid |-> hit[47:44] == 4'(LANE));

  assert property (@(posedge clock) disable iff (!reset_n) state != 2'd3);

endmodule
