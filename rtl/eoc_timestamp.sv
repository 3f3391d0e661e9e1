// Bunch-domain time counter with a registered Gray output.
module eoc_timestamp (
  input  logic        clock,
  input  logic        reset_n,
  output logic [15:0] ts_gray
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  // ts_gray always holds the Gray code of count, so the pin changes one bit per bunch period.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      ts_gray <= '0;
    end else begin
      count <= count_next;
      ts_gray <= count_next ^ (count_next >> 1);
    end
  end

  // ASSERTIONS
  gray_of_count : assert property (@(posedge clock) disable iff (!reset_n)
    ts_gray == (count ^ (count >> 1)));
  one_bit_per_change : assert property (@(posedge clock) disable iff (!reset_n)
    $changed(ts_gray) |-> $onehot(ts_gray ^ $past(ts_gray)));

endmodule
