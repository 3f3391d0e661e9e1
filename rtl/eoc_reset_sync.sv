// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module eoc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan data in the chain must never reset the domain, so test mode takes the pin itself.
  sg13g2_mux2_2 u_bypass (
    .A0(stage[STAGES-1]),
    .A1(reset_in_n),
    .S (test_mode),
    .X (reset_out_n)
  );

endmodule
