// Round-robin choice of one hit a cycle from the heads of four lanes.
module eoc_group_select (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][47:0] head_hit,
  output logic [3:0]       head_take,     // registered: the head chosen in the previous cycle
  input  logic [15:0]      window_next,
  input  logic [63:0]      bucket_busy_next,
  output logic             group_valid,
  output logic [47:0]      group_hit,
  output logic             group_in_window,  // the hit was in the window when it was chosen
  input  logic             group_ready
);

  // WINDOW AND BUSY COPIES
  // Allocation's window and busy flags, registered here so that the choice below starts from local
  // flops. Both describe the same time: window_now is allocation's now of the cycle before, and
  // bucket_busy already marks the bucket that the step to that now closed. Reset values match
  // allocation's own.
  logic [15:0] window_now;
  logic [63:0] bucket_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_now <= '0;
      bucket_busy <= '1;
    end else begin
      window_now <= window_next;
      bucket_busy <= bucket_busy_next;
    end
  end

  // WINDOW AND BUSY TEST
  // The age test (window_now - coarse < 64) is split at bit 6, so that no 16-bit carry chain
  // sits in front of the round robin: the upper parts must be equal, or one apart when the
  // lower part of the coarse time is above that of now.
  logic [9:0] window_block;
  logic [9:0] window_block_before;
  logic [5:0] window_offset;
  logic [3:0] in_window;
  logic [3:0] busy;
  logic [3:0] eligible;

  assign window_block = window_now[15:6];
  assign window_block_before = window_block - 10'd1;
  assign window_offset = window_now[5:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] coarse_block;
      logic [5:0] coarse_offset;
      coarse_block = head_hit[lane][31:22];
      coarse_offset = head_hit[lane][21:16];
      if (coarse_offset > window_offset) begin
        in_window[lane] = coarse_block == window_block_before;
      end else begin
        in_window[lane] = coarse_block == window_block;
      end
      busy[lane] = bucket_busy[coarse_offset];
      eligible[lane] = head_valid[lane] && !head_take[lane] && !(in_window[lane] && busy[lane]);
    end
  end

  // ROUND ROBIN
  logic [1:0] first_lane;  // lane with the highest priority
  logic [3:0] grant;
  logic       load;

  always_comb begin
    grant = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] lane;
      lane = first_lane + 2'(offset);
      if (eligible[lane]) begin
        grant = '0;
        grant[lane] = 1'b1;
      end
    end
  end

  // The take is registered, so the lane buffer's read pointer is off this loop. A lane's head therefore
  // stays one more cycle, masked above, and a lane gives at most one hit every two cycles (it delivers
  // one every four).
  logic [3:0] take;

  assign load = !group_valid || group_ready;
  assign take = load ? grant : 4'b0000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_lane <= '0;
      head_take <= '0;
    end else begin
      head_take <= take;
      for (int lane = 0; lane < 4; lane++) begin
        if (take[lane]) begin
          first_lane <= 2'(lane + 1);
        end
      end
    end
  end

  // C1 REGISTER
  // The window test is carried with the hit, so that slot allocation counts a hit that was ahead of the
  // window here as early, even where its time enters the window before it reaches C3.
  logic [47:0] chosen_hit;
  logic        chosen_in_window;

  always_comb begin
    chosen_hit = '0;
    chosen_in_window = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      chosen_hit = chosen_hit | (head_hit[lane] & {48{grant[lane]}});
      chosen_in_window = chosen_in_window | (in_window[lane] & grant[lane]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else if (load) begin
      group_valid <= |grant;
    end
  end

  // A grant needs a valid head that was not taken in the cycle before, so the gate opens on those
  // registered flags alone. With no grant the hit keeps its old value behind a clear group_valid.
  logic group_hit_clock;

  eoc_clock_gate u_gate_group_hit (
    .clock      (clock),
    .enable     ((head_valid & ~head_take) != 4'b0000),
    .test_enable(scan_enable),
    .gated_clock(group_hit_clock)
  );

  always_ff @(posedge group_hit_clock or negedge reset_n) begin
    if (!reset_n) begin
      group_hit <= '0;
      group_in_window <= 1'b0;
    end else if (load) begin
      group_hit <= chosen_hit;
      group_in_window <= chosen_in_window;
    end
  end

  // ASSERTIONS
  logic [3:0] waiting;

  assign waiting = in_window & busy;

  take_one : assert property (@(posedge clock) disable iff (!reset_n) $onehot0(take));
  take_valid : assert property (@(posedge clock) disable iff (!reset_n) (take & ~head_valid) == 4'b0000);
  take_not_waiting : assert property (@(posedge clock) disable iff (!reset_n) (take & waiting) == 4'b0000);
  take_not_twice : assert property (@(posedge clock) disable iff (!reset_n) (take & head_take) == 4'b0000);
  hold_while_stalled : assert property (@(posedge clock) disable iff (!reset_n)
    group_valid && !group_ready |=> group_valid && $stable(group_hit));
  no_take_while_stalled : assert property (@(posedge clock) disable iff (!reset_n)
    group_valid && !group_ready |-> take == 4'b0000);

endmodule
