`timescale 1ns/1ps

module bank_queue_check #(
  parameter int BANK = 0
) (
  input logic                  clock,
  input logic                  reset_n,
  input logic [3:0]            mine,
  input logic [3:0][2:0]       offset,
  input logic [1:0]            head,
  input logic [2:0]            count,
  input logic [3:0][7:0]       write_word,
  input logic [3:0][47:0]      write_hit,
  input logic [3:0][7:0]       queue_word,
  input logic [3:0][47:0]      queue_hit
);

  // At every edge each queue entry must show what the edge before left in it: the write that the bank
  // took into that entry, or its old contents. Holds are counted where the bank took a write into
  // another entry, since its gate is then open.
  logic [3:0][55:0] held;
  logic [3:0][55:0] loaded;
  logic [3:0]       loads_now;
  bit               armed;
  int               loads;
  int               holds;
  int               errors;

  initial begin
    armed = 1'b0;
    loads = 0;
    holds = 0;
    errors = 0;
  end

  always @(posedge clock) begin
    if (reset_n !== 1'b1) begin
      armed = 1'b0;
    end else begin
      if (armed) begin
        for (int entry = 0; entry < 4; entry++) begin
          logic [55:0] value;
          value = {queue_word[entry], queue_hit[entry]};
          if (loads_now[entry] ? value !== loaded[entry] : value !== held[entry]) begin
            errors++;
            if (errors <= 5) begin
              $display("BANK QUEUE ERROR at %0.1f ns: bank %0d entry %0d %s (%h, held %h, write %h)", $realtime, BANK,
                       entry, loads_now[entry] ? "did not load" : "changed without a write", value, held[entry],
                       loaded[entry]);
            end
          end else if (held[entry] !== loaded[entry]) begin
            if (loads_now[entry]) loads++;
            else holds++;
          end
        end
      end
      // an entry that no write selects is compared against the bank's first write, which it must not take
      loads_now = '0;
      for (int entry = 0; entry < 4; entry++) begin
        held[entry] = {queue_word[entry], queue_hit[entry]};
        loaded[entry] = held[entry];
        for (int index = 3; index >= 0; index--) begin
          if (mine[index]) loaded[entry] = {write_word[index], write_hit[index]};
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (mine[index]) begin
          logic [1:0] entry;
          entry = head + 2'(count) + 2'(offset[index]);
          loads_now[entry] = 1'b1;
          loaded[entry] = {write_word[index], write_hit[index]};
        end
      end
      armed = 1'b1;
    end
  end

  final begin
    $display("BANK QUEUE %0d: %0d loads, %0d holds, %0d errors", BANK, loads, holds, errors);
    if (loads == 0 || holds == 0) begin
      $display("BANK QUEUE ERROR: bank %0d never loaded or never held an entry against a write", BANK);
    end
  end

endmodule

bind eoc_bank_port bank_queue_check #(.BANK(BANK)) u_bank_queue_check (
  .clock     (clock),
  .reset_n   (reset_n),
  .mine      (mine),
  .offset    (offset),
  .head      (head),
  .count     (count),
  .write_word(write_word),
  .write_hit (write_hit),
  .queue_word(queue_word),
  .queue_hit (queue_hit)
);
