`timescale 1ns/1ps

module bank_writes_check (
  input logic              clock,
  input logic              reset_n,
  input logic [3:0]        write_valid,
  input logic [3:0][3:0]   write_bank,
  input logic [3:0][7:0]   write_word,
  input logic [11:0]       sram_enable,
  input logic [11:0]       sram_write,
  input logic [11:0][7:0]  sram_address,
  input logic [11:0][2:0]  counted_writes   // slot allocation's count of each bank's writes in the cycle before
);

  localparam int BANKS = 12;

  logic [7:0]  queued [BANKS][8];   // word of each queued write, oldest first
  int          depth [BANKS];
  logic [11:0] wrote_before;
  int errors;
  int reads;
  int writes;
  int pileups;        // cycles in which one bank takes two or three writes
  int pileups_idle;   // the same while that bank writes no entry to its SRAM

  initial begin
    errors = 0;
    reads = 0;
    writes = 0;
    pileups = 0;
    pileups_idle = 0;
    wrote_before = '0;
    foreach (depth[bank]) depth[bank] = 0;
  end

  // GATE HELD CLOSED OR EVERY GATE OPEN
`ifdef HELD_GATES
`include "solapur_eoc_tb.svh"
`endif
`ifdef SCAN_ENABLE
  initial force solapur_eoc_tb.dut.scan_en = 1'b1;
`endif

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BANK WRITES ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // Every sample is the value before this edge. A write broadcast in this cycle enters its queue at this
  // edge, so it can reach the SRAM from the next cycle on.
  always @(posedge clock) begin
    if (reset_n !== 1'b1) begin
      foreach (depth[bank]) depth[bank] = 0;
      wrote_before = '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bit wrote;
        wrote = sram_enable[bank] && sram_write[bank];
        if (sram_enable[bank] && !sram_write[bank]) begin
          reads++;
          for (int entry = 0; entry < depth[bank]; entry++)
            if (queued[bank][entry] == sram_address[bank])
              fail($sformatf("bank %0d word %0d is read while its write waits in the queue", bank, sram_address[bank]));
        end
        if (wrote) begin
          writes++;
          if (depth[bank] == 0) begin
            fail($sformatf("bank %0d writes word %0d with nothing queued", bank, sram_address[bank]));
          end else begin
            if (queued[bank][0] != sram_address[bank])
              fail($sformatf("bank %0d writes word %0d where word %0d is first in its queue", bank, sram_address[bank],
                             queued[bank][0]));
            for (int entry = 1; entry < 8; entry++) queued[bank][entry - 1] = queued[bank][entry];
            depth[bank]--;
          end
        end
        if (32'(counted_writes[bank]) != 32'(wrote_before[bank]))
          fail($sformatf("slot allocation counts %0d writes of bank %0d in the cycle before, the bank wrote %0d",
                         counted_writes[bank], bank, wrote_before[bank]));
        wrote_before[bank] = wrote;
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        int taken;
        taken = 0;
        for (int index = 0; index < 4; index++) begin
          if (write_valid[index] && int'(write_bank[index]) == bank) begin
            if (depth[bank] < 8) queued[bank][depth[bank]] = write_word[index];
            depth[bank]++;
            taken++;
          end
        end
        if (taken >= 2 && taken <= 3) begin
          pileups++;
          if (!wrote_before[bank]) pileups_idle++;
        end
        if (depth[bank] > 4) fail($sformatf("bank %0d holds %0d queued writes", bank, depth[bank]));
      end
    end
  end

  final begin
    $display("BANK WRITES %0d reads, %0d writes, %0d cycles with two or three writes to one bank (%0d while it wrote none), %0d errors",
             reads, writes, pileups, pileups_idle, errors);
    if (reads == 0 || pileups_idle == 0) $display("BANK WRITES ERROR: no bank was read, or none took two writes while idle");
  end

endmodule

bind solapur_eoc bank_writes_check u_bank_writes_check (
  .clock         (clock_core),
  .reset_n       (reset_core_n),
  .write_valid   (write_valid),
  .write_bank    (write_bank),
  .write_word    (write_word),
  .sram_enable   ({g_bank[11].u_port.u_sram.enable, g_bank[10].u_port.u_sram.enable, g_bank[9].u_port.u_sram.enable,
                   g_bank[8].u_port.u_sram.enable, g_bank[7].u_port.u_sram.enable, g_bank[6].u_port.u_sram.enable,
                   g_bank[5].u_port.u_sram.enable, g_bank[4].u_port.u_sram.enable, g_bank[3].u_port.u_sram.enable,
                   g_bank[2].u_port.u_sram.enable, g_bank[1].u_port.u_sram.enable, g_bank[0].u_port.u_sram.enable}),
  .sram_write    ({g_bank[11].u_port.u_sram.write, g_bank[10].u_port.u_sram.write, g_bank[9].u_port.u_sram.write,
                   g_bank[8].u_port.u_sram.write, g_bank[7].u_port.u_sram.write, g_bank[6].u_port.u_sram.write,
                   g_bank[5].u_port.u_sram.write, g_bank[4].u_port.u_sram.write, g_bank[3].u_port.u_sram.write,
                   g_bank[2].u_port.u_sram.write, g_bank[1].u_port.u_sram.write, g_bank[0].u_port.u_sram.write}),
  .sram_address  ({g_bank[11].u_port.u_sram.address, g_bank[10].u_port.u_sram.address, g_bank[9].u_port.u_sram.address,
                   g_bank[8].u_port.u_sram.address, g_bank[7].u_port.u_sram.address, g_bank[6].u_port.u_sram.address,
                   g_bank[5].u_port.u_sram.address, g_bank[4].u_port.u_sram.address, g_bank[3].u_port.u_sram.address,
                   g_bank[2].u_port.u_sram.address, g_bank[1].u_port.u_sram.address, g_bank[0].u_port.u_sram.address}),
  .counted_writes(u_slot_alloc.popped)
);
