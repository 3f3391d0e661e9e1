// Delay line that sets the lane capture clocks inside the data eye.
module eoc_lane_delay #(
  parameter int CELLS = 8,     // sg13g2_dlygate4sd3_1 cells
  parameter bit TRIM = 1'b1    // one shorter sg13g2_dlygate4sd2_1 at the end
) (
  input  logic       clock,          // lane clock after its mux
  output logic [1:0] capture_rise,   // rising-edge capture clock, two branches
  output logic [1:0] capture_fall    // falling-edge capture clock, inverted, two branches
);

  logic [CELLS:0] chain;
  logic           delayed;

  assign chain[0] = clock;

  // DELAY LINE
  sg13g2_dlygate4sd3_1 u_delay [CELLS-1:0] (
    .A(chain[CELLS-1:0]),
    .X(chain[CELLS:1])
  );

  // A whole cell is coarser than the window that both corners leave, so a shorter cell trims the line.
  if (TRIM) begin : g_trim
    sg13g2_dlygate4sd2_1 u_delay_trim (
      .A(chain[CELLS]),
      .X(delayed)
    );
  end else begin : g_direct
    assign delayed = chain[CELLS];
  end

  // RISING SET
  // Each branch feeds at most seven capture flops, under the fanout limit of 8.
  sg13g2_buf_2 u_rise_buf0 (
    .A(delayed),
    .X(capture_rise[0])
  );

  sg13g2_buf_2 u_rise_buf1 (
    .A(delayed),
    .X(capture_rise[1])
  );

  // FALLING SET
  sg13g2_inv_2 u_fall_inv0 (
    .A(delayed),
    .Y(capture_fall[0])
  );

  sg13g2_inv_2 u_fall_inv1 (
    .A(delayed),
    .Y(capture_fall[1])
  );

endmodule
