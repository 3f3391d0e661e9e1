`timescale 1ns/1ps
module lane_fifo_tb;

  int unsigned seed;
  logic [3:0]  finished;
  int          failures [4];
  logic        scan_enable = 1'b0;   // +scan_enable opens every clock gate

  lane_fifo_case #(.DEPTH(4)) u_depth4 (
    .seed(seed), .scan_enable(scan_enable), .finished(finished[0]), .failures(failures[0])
  );
  lane_fifo_case #(.DEPTH(12)) u_depth12 (
    .seed(seed), .scan_enable(scan_enable), .finished(finished[1]), .failures(failures[1])
  );
  lane_fifo_case #(.DEPTH(16)) u_depth16 (
    .seed(seed), .scan_enable(scan_enable), .finished(finished[2]), .failures(failures[2])
  );
  lane_fifo_case #(.DEPTH(24)) u_depth24 (
    .seed(seed), .scan_enable(scan_enable), .finished(finished[3]), .failures(failures[3])
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
    end
  end

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "lane_fifo_tb.svh"
`endif

  initial begin
    #1;
    wait (&finished);
    if (failures[0] + failures[1] + failures[2] + failures[3] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
