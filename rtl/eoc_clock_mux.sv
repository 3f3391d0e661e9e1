// Clock root multiplexer that hands a domain to the scan clock in test mode.
module eoc_clock_mux (
  input  logic clock_func,
  input  logic clock_scan,
  input  logic select,      // 1 selects clock_scan
  output logic clock_out
);

  sg13g2_mux2_2 u_mux (
    .A0(clock_func),
    .A1(clock_scan),
    .S (select),
    .X (clock_out)
  );

endmodule
