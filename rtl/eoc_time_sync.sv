// Core copy of the bunch time, taken only from samples that agree.
module eoc_time_sync (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        rst_bunch_n,
  input  logic        test_mode,
  input  logic [15:0] ts_gray,
  output logic [15:0] now,
  output logic        time_step,
  output logic        time_restart
);

  // BUNCH RESET COPY
  // The copy asserts without a clock edge, so it is sampled again before it gates now. The
  // reset synchronizer stretches a short pulse, so that the sampling cannot miss it.
  logic bunch_reset_copy_n;
  logic bunch_running;

  eoc_reset_sync u_bunch_reset (
    .clock      (clock),
    .reset_in_n (rst_bunch_n),
    .test_mode  (test_mode),
    .reset_out_n(bunch_reset_copy_n)
  );

  eoc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_bunch_running (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (bunch_reset_copy_n),
    .data_out(bunch_running)
  );

  // GRAY SAMPLES
  // Three stages, one more than the bunch reset copy has, so that the hold is in place before a
  // count cleared by the bunch reset can be accepted, even when the reset reaches this side
  // more than a core period after the cleared bits.
  logic [15:0] gray_sample;
  logic [15:0] gray_previous;
  logic [3:0]  fill;  // samples are real once the synchronizer has refilled after reset

  eoc_sync #(
    .WIDTH (16),
    .STAGES(3)
  ) u_gray (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (ts_gray),
    .data_out(gray_sample)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gray_previous <= '0;
      fill <= '0;
    end else begin
      gray_previous <= gray_sample;
      fill <= {fill[2:0], 1'b1};
    end
  end

  // GRAY TO BINARY
  logic [15:0] sample_time;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sample_time[bit_index] = ^(gray_sample >> bit_index);
    end
  end

  // ACCEPT AND CLASSIFY
  // A sample taken between the arrivals of several changing bits is a time that never existed,
  // and it never repeats, so a time is accepted only when two successive samples agree.
  logic        agree;
  logic        accept;
  logic        restart_pending;  // first accepted time after a reset starts a new window
  logic [15:0] now_next_step;
  logic        is_step;
  logic        is_change;

  assign agree = gray_sample == gray_previous;
  assign accept = agree && fill[3];
  assign now_next_step = now + 16'd1;
  assign is_step = sample_time == now_next_step;
  assign is_change = sample_time != now;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      now <= '0;
      time_step <= 1'b0;
      time_restart <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      time_step <= 1'b0;
      time_restart <= 1'b0;
      if (!bunch_running) begin
        restart_pending <= 1'b1;
      end else if (accept) begin
        now <= sample_time;
        restart_pending <= 1'b0;
        if (restart_pending) begin
          time_restart <= 1'b1;
        end else if (is_step) begin
          time_step <= 1'b1;
        end else if (is_change) begin
          time_restart <= 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  change_flagged : assert property (@(posedge clock) disable iff (!reset_n || !fill[0])
    now != $past(now) |-> time_step || time_restart);
  step_is_one : assert property (@(posedge clock) disable iff (!reset_n || !fill[0])
    time_step |-> now == $past(now) + 16'd1);
  step_or_restart : assert property (@(posedge clock) disable iff (!reset_n)
    !(time_step && time_restart));
  held_in_bunch_reset : assert property (@(posedge clock) disable iff (!reset_n)
    !bunch_running |=> $stable(now) && !time_step && !time_restart);
  accepted_agrees : assert property (@(posedge clock) disable iff (!reset_n)
    time_step || time_restart |-> $past(agree));

endmodule
