// Bank port: write queue, read-over-write arbitration and the read register of one SRAM bank.
module eoc_bank_port
  import eoc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic [3:0]       write_valid,
  input  logic [3:0][3:0]  write_bank,
  input  logic [3:0][7:0]  write_word,
  input  logic [3:0][47:0] write_hit,
  output logic [2:0]       bank_free,     // free entries at the start of the cycle
  input  logic             read_enable,   // wins over a queued write
  input  logic [7:0]       read_word,
  output logic [47:0]      read_data      // valid two cycles after read_enable
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  // QUEUE STATE
  logic [1:0]             head;
  logic [2:0]             count;
  logic [DEPTH-1:0][7:0]  queue_word;
  logic [DEPTH-1:0][47:0] queue_hit;

  assign bank_free = 3'(DEPTH) - count;

  // WRITES FOR THIS BANK
  logic [3:0]      mine;
  logic [3:0][2:0] offset;    // position of each write behind the tail
  logic [2:0]      pushes;

  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int index = 0; index < 4; index++) begin
      mine[index] = write_valid[index] && (write_bank[index] == 4'(BANK));
      offset[index] = running;
      running = running + 3'(mine[index]);
    end
    pushes = running;
  end

  // PORT ARBITRATION
  logic sram_write;

  assign sram_write = !read_enable && (count != 3'd0);

  // QUEUE UPDATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(sram_write);
      count <= count + pushes - 3'(sram_write);
    end
  end

  // QUEUE ENTRIES
  // The gate opens on any write to this bank, so the entry select stays in the data path. Entries are
  // pure storage: an entry is only read while count covers it.
  logic queue_write;
  logic queue_clock;

  assign queue_write = |mine;

  eoc_clock_gate u_gate_queue (
    .clock      (clock),
    .enable     (queue_write),
    .test_enable(scan_enable),
    .gated_clock(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int index = 0; index < 4; index++) begin
      if (mine[index]) begin
        queue_word[2'(head + 2'(count) + 2'(offset[index]))] <= write_word[index];
        queue_hit[2'(head + 2'(count) + 2'(offset[index]))] <= write_hit[index];
      end
    end
  end

  // SRAM
  logic [47:0] sram_data;

  eoc_sram_256x48 u_sram (
    .clock     (clock),
    .enable    (read_enable || sram_write),
    .write     (sram_write),
    .address   (read_enable ? read_word : queue_word[head]),
    .write_data(queue_hit[head]),
    .read_data (sram_data)
  );

  // READ REGISTER AT THE MACRO PINS
  // The macro's clock-to-output leaves no room for an enable mux, so the register loads every cycle.
  // The drain reads it only in the second cycle after its read, when it holds that read's word.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // CHECKS
  a_fits : assert property (@(posedge clock) disable iff (!reset_n) 4'(pushes) <= 4'(bank_free))
    else $error("bank %0d: %0d writes for %0d free entries", BANK, pushes, bank_free);

endmodule
