`timescale 1ns / 1ps

module drain_crc_tb;
  import eoc_pkg::*;

  localparam real PERIOD = 6.451;
  localparam int CREDIT_DELAY_MAX = 16;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic [1:0]        closure_valid = '0;
  logic [1:0][5:0]   closure_bucket = '0;
  logic [1:0][15:0]  closure_time = '0;
  logic [1:0][5:0]   closure_count = '0;
  logic [1:0][9:0]   closure_overflow = '0;
  logic [1:0]        closure_take;
  logic [1:0]        closure_empty;

  assign closure_empty = {closure_count[1] == 6'd0, closure_count[0] == 6'd0};
  logic [1:0]        bucket_release;
  logic [11:0]       read_enable;
  logic [11:0][7:0]  read_word;
  logic [11:0][47:0] read_data = '0;
  logic [1:0]        xfer_header_valid;
  logic [1:0][15:0]  xfer_time;
  logic [1:0][5:0]   xfer_count;
  logic [1:0][9:0]   xfer_overflow;
  logic [1:0]        xfer_hit_valid;
  logic [1:0][47:0]  xfer_hit;
  logic [15:0]       xfer_crc_part;
  logic [15:0]       xfer_second_crc;
  logic [1:0]        framer_hit_credit = '0;
  logic [1:0]        framer_header_credit = '0;
  logic              scan_enable = 1'b0;   // +scan_enable opens every clock gate

  eoc_drain dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_enable         (scan_enable),
    .closure_valid       (closure_valid),
    .closure_bucket      (closure_bucket),
    .closure_time        (closure_time),
    .closure_count       (closure_count),
    .closure_overflow    (closure_overflow),
    .closure_empty       (closure_empty),
    .closure_take        (closure_take),
    .bucket_release      (bucket_release),
    .read_enable         (read_enable),
    .read_word           (read_word),
    .read_data           (read_data),
    .xfer_header_valid   (xfer_header_valid),
    .xfer_time           (xfer_time),
    .xfer_count          (xfer_count),
    .xfer_overflow       (xfer_overflow),
    .xfer_hit_valid      (xfer_hit_valid),
    .xfer_hit            (xfer_hit),
    .xfer_crc_part       (xfer_crc_part),
    .xfer_second_crc     (xfer_second_crc),
    .framer_hit_credit   (framer_hit_credit),
    .framer_header_credit(framer_header_credit)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "drain_crc_tb.svh"
`endif

  // RESULTS
  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  function automatic void check(input bit ok, input string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  // REFERENCE CRC
  // CRC-16 0x1021, most significant bit first, no reflection, worked a byte at a time
  function automatic logic [15:0] reference_crc_from(input logic [15:0] start, input logic [15:0] words[$]);
    logic [15:0] crc;
    crc = start;
    foreach (words[i]) begin
      for (int half = 1; half >= 0; half--) begin
        crc = crc ^ {words[i][half*8 +: 8], 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  // With header 0, the frame's CRC from 0xFFFF over that header and the hits; without it, the hits' CRC
  // from a zero state. Header 1's CRC covers that header alone.
  function automatic logic [15:0] expected_part();
    logic [15:0] words[$];
    logic [15:0] start;
    start = 16'h0000;
    if (xfer_header_valid[0]) begin
      start = 16'hFFFF;
      words.push_back(xfer_time[0]);
      words.push_back({xfer_count[0], xfer_overflow[0]});
    end
    for (int h = 0; h < 2; h++) begin
      if (xfer_hit_valid[h]) begin
        words.push_back(xfer_hit[h][47:32]);
        words.push_back(xfer_hit[h][31:16]);
        words.push_back(xfer_hit[h][15:0]);
      end
    end
    return reference_crc_from(start, words);
  endfunction

  function automatic logic [15:0] expected_second();
    logic [15:0] words[$];
    words.push_back(xfer_time[1]);
    words.push_back({xfer_count[1], xfer_overflow[1]});
    return reference_crc_from(16'hFFFF, words);
  endfunction

  // TRANSFER CHECK
  // Case index {header, hit 1, hit 0}. The part is defined only with a header or hit 0, and never for a
  // second hit without the first, which the drain does not send.
  int seen[8];
  bit defined[8] = '{3'b100: 1, 3'b101: 1, 3'b111: 1, 3'b001: 1, 3'b011: 1, default: 0};
  int seen_second[8];   // header 1, by the rest of the transfer
  int second_mismatches = 0;

  initial begin
    foreach (seen[i]) seen[i] = 0;
    foreach (seen_second[i]) seen_second[i] = 0;
  end

  int feeds_forced = -1;   // layer of stage inputs forced with random contents, see FORCED FEEDS
  bit stage_forced = 1'b0; // the D1 registers are forced

  always @(negedge clock) begin
    int kind;
    logic [15:0] expected;
    kind = {xfer_header_valid[0], xfer_hit_valid};
    if (reset_n && xfer_header_valid[1] && feeds_forced != 0) begin
      seen_second[kind]++;
      expected = expected_second();
      if (xfer_second_crc !== expected) begin
        second_mismatches++;
        if (second_mismatches <= 10) begin
          $display("ERROR %0t: header 1 CRC %h, expected %h (time %h, count %0d, overflow %0d)", $time,
                   xfer_second_crc, expected, xfer_time[1], xfer_count[1], xfer_overflow[1]);
        end
      end
    end
    if (reset_n && defined[kind] && feeds_forced != 0) begin
      seen[kind]++;
      expected = expected_part();
      if (xfer_crc_part !== expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("ERROR %0t: part %h, expected %h (header %b, hits %b, time %h, count %0d, overflow %0d)",
                   $time, xfer_crc_part, expected, xfer_header_valid, xfer_hit_valid, xfer_time[0], xfer_count[0],
                   xfer_overflow[0]);
        end
      end
    end
  end

  // FRAMER CREDITS
  // Credits come back a set number of cycles after their transfer; a long delay throttles the drain.
  int credit_delay = 2;
  bit forcing = 0;                       // forced transfers spend no credit
  logic [1:0] hit_return[CREDIT_DELAY_MAX];
  logic [1:0] header_return[CREDIT_DELAY_MAX];

  always @(posedge clock) begin
    if (!reset_n) begin
      foreach (hit_return[i]) hit_return[i] = '0;
      foreach (header_return[i]) header_return[i] = '0;
      framer_hit_credit <= '0;
      framer_header_credit <= '0;
    end else begin
      framer_hit_credit <= hit_return[0];
      framer_header_credit <= header_return[0];
      for (int i = 0; i < CREDIT_DELAY_MAX - 1; i++) begin
        hit_return[i] = hit_return[i + 1];
        header_return[i] = header_return[i + 1];
      end
      hit_return[CREDIT_DELAY_MAX - 1] = '0;
      header_return[CREDIT_DELAY_MAX - 1] = '0;
      if (!forcing) begin
        hit_return[credit_delay - 1] = 2'(xfer_hit_valid[0]) + 2'(xfer_hit_valid[1]);
        header_return[credit_delay - 1] = 2'(xfer_header_valid[0]) + 2'(xfer_header_valid[1]);
      end
    end
  end

  // GATED REGISTERS
  // At every edge each register group behind a clock gate must show what the edge before left in it: its
  // input where its stage loaded, its old value where the stage before it held no read or header.
  localparam int HOLD = 0;
  localparam int LOAD = 1;

  typedef logic [79:0] field_t;

  typedef struct {
    string  group;
    int     index;
    field_t held;
    field_t loaded;
    int     kind;
  } expectation_t;

  expectation_t expectations [$];
  string        gate_groups [$];
  int           gate_loads [string];
  int           gate_holds [string];
  int           gate_errors [string];
  int           gate_open_loads [string];   // loads where the stage should hold, with every gate open
  bit           check_holds = 1'b1;

  function automatic field_t gate_value(input string group, input int index);
    case (group)
      "read word": return field_t'(dut.read_word[index]);
      "issue header": return field_t'({dut.issue_time[index], dut.issue_count[index], dut.issue_overflow[index]});
      "D0 bank": return field_t'(dut.stage_bank[0]);
      "D0 header": return field_t'({dut.stage_time[0][index], dut.stage_count[0][index], dut.stage_overflow[0][index]});
      "D1 bank": return field_t'(dut.stage_bank[1]);
      "D1 header": return field_t'({dut.stage_time[1][index], dut.stage_count[1][index], dut.stage_overflow[1][index]});
      "D2 hit": return field_t'(dut.drain_hit[index]);
      "D2 header": return field_t'({dut.drain_time[index], dut.drain_count[index], dut.drain_overflow[index],
                                    dut.drain_header_crc[index]});
      "D3 hit": return field_t'(xfer_hit[index]);
      "D3 header": return field_t'({xfer_time[index], xfer_count[index], xfer_overflow[index],
                                    index == 1 ? xfer_second_crc : 16'h0000});
      default: return '0;
    endcase
  endfunction

  function automatic void gate_expect(input string group, input int index, input field_t loaded, input bit loads);
    expectation_t item;
    if (!gate_errors.exists(group)) begin
      gate_groups.push_back(group);
      gate_loads[group] = 0;
      gate_holds[group] = 0;
      gate_errors[group] = 0;
      gate_open_loads[group] = 0;
    end
    item.group = group;
    item.index = index;
    item.held = gate_value(group, index);
    item.loaded = loaded;
    item.kind = loads ? LOAD : HOLD;
    expectations.push_back(item);
  endfunction

  function automatic void gate_compare(input expectation_t item);
    field_t value;
    bit ok;
    value = gate_value(item.group, item.index);
    ok = item.kind == LOAD ? value === item.loaded : value === item.held;
    if (!ok && item.kind == HOLD && !check_holds) begin
      gate_open_loads[item.group]++;
    end else if (!ok) begin
      gate_errors[item.group]++;
      if (gate_errors[item.group] <= 5) begin
        $display("FAIL %0t: %s %0d %s (%0h, held %0h, input %0h)", $time, item.group, item.index,
                 item.kind == LOAD ? "did not load" : "reloaded while empty", value, item.held, item.loaded);
      end
    end else if (item.held !== item.loaded) begin
      if (item.kind == LOAD) gate_loads[item.group]++;
      else if (check_holds) gate_holds[item.group]++;
    end
  endfunction

  // The forced phases drive some registers from outside, so their own checks pause.
  always @(posedge clock) begin
    if (!reset_n) begin
      expectations.delete();
    end else begin
      foreach (expectations[i]) begin
        string group;
        group = expectations[i].group;
        if (!(stage_forced && group == "D1 header") && !(feeds_forced == 0 && (group == "issue header" || group == "D2 hit"
            || group == "D2 header")) && !(feeds_forced == 1 && (group == "D0 bank" || group == "D0 header"))) begin
          gate_compare(expectations[i]);
        end
      end
      expectations.delete();

      // read words: the slot or slots issued to each bank
      for (int bank = 0; bank < BANKS; bank++) begin
        bit first;
        bit second;
        first = dut.hits_now != 2'd0 && dut.first_bank == 4'(bank);
        second = dut.hits_now == 2'd2 && dut.second_bank == 4'(bank);
        gate_expect("read word", bank, field_t'({dut.issue_bucket, first ? dut.first_row : dut.second_row}),
                    first || second);
      end

      // header issue, then each stage from the one before it; header 1 takes the head behind a closure
      // still being read and the closure after the head otherwise
      gate_expect("issue header", 0, field_t'({closure_time[0], closure_count[0], closure_overflow[0]}), dut.start);
      if (dut.start_behind) begin
        gate_expect("issue header", 1, field_t'({closure_time[0], closure_count[0], closure_overflow[0]}), 1'b1);
      end else begin
        gate_expect("issue header", 1, field_t'({closure_time[1], closure_count[1], closure_overflow[1]}),
                    dut.start_second);
      end
      gate_expect("D0 bank", 0, field_t'(dut.issue_bank), dut.issue_valid[0]);
      gate_expect("D1 bank", 0, field_t'(dut.stage_bank[0]), dut.stage_valid[0][0]);
      for (int slot = 0; slot < 2; slot++) begin
        gate_expect("D0 header", slot, field_t'({dut.issue_time[slot], dut.issue_count[slot], dut.issue_overflow[slot]}),
                    dut.issue_header[slot]);
        gate_expect("D1 header", slot, field_t'({dut.stage_time[0][slot], dut.stage_count[0][slot],
                                                 dut.stage_overflow[0][slot]}), dut.stage_header[0][slot]);
        gate_expect("D2 hit", slot, field_t'(read_data[dut.stage_bank[1][slot]]), dut.stage_valid[1][slot]);
        gate_expect("D2 header", slot, field_t'({dut.stage_time[1][slot], dut.stage_count[1][slot],
                                                 dut.stage_overflow[1][slot], dut.header_crc_next[slot]}),
                    dut.stage_header[1][slot]);
        gate_expect("D3 hit", slot, field_t'(dut.drain_hit[slot]), dut.drain_valid[slot]);
        gate_expect("D3 header", slot, field_t'({dut.drain_time[slot], dut.drain_count[slot], dut.drain_overflow[slot],
                                                 slot == 1 ? dut.drain_header_crc[1] : 16'h0000}),
                    dut.drain_header[slot]);
      end
    end
  end

  // every group must have loaded and held with a different input
  task automatic check_gates();
    foreach (gate_groups[i]) begin
      string group;
      group = gate_groups[i];
      if (check_holds) begin
        $display("GATE %-12s %6d loads, %6d holds, %0d errors", group, gate_loads[group], gate_holds[group],
                 gate_errors[group]);
      end else begin
        $display("GATE %-12s %6d loads, %0d errors, %0d loads in place of a hold with every gate open", group,
                 gate_loads[group], gate_errors[group], gate_open_loads[group]);
      end
      check(gate_errors[group] == 0, $sformatf("%s: %0d wrong loads or holds", group, gate_errors[group]));
      check(gate_loads[group] > 0, $sformatf("%s never loaded a new value", group));
      if (check_holds) begin
        check(gate_holds[group] > 0, $sformatf("%s never held against a new input", group));
      end
    end
  endtask

  // CLOSURES AND BANK DATA
  // Every bank returns new random data each cycle, so the D2 registers hold random hits. The head and
  // the closure after it are offered, in consecutive buckets as slot allocation offers them.
  int closures_left = 0;
  int closures_taken = 0;
  logic [5:0] next_bucket = '0;

  always @(posedge clock) begin
    logic [11:0][47:0] data;
    logic [1:0] valid;
    for (int b = 0; b < BANKS; b++) begin
      data[b] = {16'($urandom()), $urandom()};
    end
    read_data <= data;
    valid = closure_valid;
    closures_taken += int'(closure_take[0]) + int'(closure_take[1]);
    if (closure_take[1]) begin
      valid = 2'b00;
    end else if (closure_take[0]) begin
      valid = {1'b0, valid[1]};
      closure_bucket[0] <= closure_bucket[1];
      closure_time[0] <= closure_time[1];
      closure_count[0] <= closure_count[1];
      closure_overflow[0] <= closure_overflow[1];
    end
    for (int k = 0; k < 2; k++) begin
      if (!valid[k] && closures_left > 0 && (k == 1 || !valid[1])) begin
        closures_left--;
        valid[k] = 1'b1;
        closure_bucket[k] <= next_bucket;
        closure_time[k] <= 16'($urandom());
        closure_count[k] <= ($urandom_range(3) == 0) ? 6'($urandom_range(48)) : 6'($urandom_range(4));
        closure_overflow[k] <= 10'($urandom());
        next_bucket = next_bucket + 6'd1;
      end
    end
    closure_valid <= valid;
  end

  task automatic run_closures(input int count, input int delay);
    int first_taken;
    int waited;
    credit_delay = delay;
    first_taken = closures_taken;
    closures_left = count;
    waited = 0;
    while ((closures_left != 0 || closure_valid != 2'b00) && waited < 100 * count) begin
      @(posedge clock);
      waited++;
    end
    repeat (CREDIT_DELAY_MAX + 60) @(posedge clock);
    check(closures_taken == first_taken + count,
          $sformatf("%0d closures taken with credits back after %0d cycles (%0d taken)", count, delay,
                    closures_taken - first_taken));
  endtask

  // FORCED D1 CONTENTS
  // A header with two hits never comes from the drain's pacing, so every case is also forced with random
  // contents. The D1 registers are forced, a cycle ahead of D2, so that the header's CRC at D2 is formed
  // from the same words as the header beside it. The hits come from the random bank data.
  task automatic force_stage(input int cycles);
    forcing = 1;
    stage_forced = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      force dut.stage_header[1] = 2'($urandom());
      force dut.stage_valid[1] = 2'($urandom());
      force dut.stage_time[1] = 32'($urandom());
      force dut.stage_count[1] = 12'($urandom());
      force dut.stage_overflow[1] = 20'($urandom());
    end
    @(negedge clock);
    release dut.stage_header[1];
    release dut.stage_valid[1];
    release dut.stage_time[1];
    release dut.stage_count[1];
    release dut.stage_overflow[1];
    repeat (2) @(negedge clock);
    stage_forced = 1'b0;
  endtask

  // FORCED FEEDS
  // In a pipeline gated on valid bits, a stage's inputs while the stage before it is empty equal what it
  // already holds, so a reload would not be seen. Here the registers that feed D0 and D3 (layer 0), or D1
  // (layer 1), are forced with random contents and valid bits, and each stage behind them must load
  // exactly on a valid bit and hold otherwise. The checks of the forced registers, and in layer 0 the
  // CRC part, pause until the forced contents have left.
  task automatic force_feeds(input int layer, input int cycles);
    forcing = 1;
    feeds_forced = layer;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      if (layer == 0) begin
        force dut.issue_valid = 2'($urandom());
        force dut.issue_header = 2'($urandom());
        force dut.issue_bank = 8'($urandom());
        force dut.issue_time = 32'($urandom());
        force dut.issue_count = 12'($urandom());
        force dut.issue_overflow = 20'($urandom());
        force dut.drain_valid = 2'($urandom());
        force dut.drain_header = 2'($urandom());
        force dut.drain_hit = {$urandom(), $urandom(), $urandom()};
        force dut.drain_time = 32'($urandom());
        force dut.drain_count = 12'($urandom());
        force dut.drain_overflow = 20'($urandom());
      end else begin
        force dut.stage_valid[0] = 2'($urandom());
        force dut.stage_header[0] = 2'($urandom());
        force dut.stage_bank[0] = 8'($urandom());
        force dut.stage_time[0] = 32'($urandom());
        force dut.stage_count[0] = 12'($urandom());
        force dut.stage_overflow[0] = 20'($urandom());
      end
    end
    @(negedge clock);
    if (layer == 0) begin
      release dut.issue_valid;
      release dut.issue_header;
      release dut.issue_bank;
      release dut.issue_time;
      release dut.issue_count;
      release dut.issue_overflow;
      release dut.drain_valid;
      release dut.drain_header;
      release dut.drain_hit;
      release dut.drain_time;
      release dut.drain_count;
      release dut.drain_overflow;
    end else begin
      release dut.stage_valid[0];
      release dut.stage_header[0];
      release dut.stage_bank[0];
      release dut.stage_time[0];
      release dut.stage_count[0];
      release dut.stage_overflow[0];
    end
    repeat (8) @(negedge clock);
    feeds_forced = -1;
  endtask

  // SCENARIOS
  int unsigned seed = 1;
  string case_name[8];
  int defined_kinds[5] = '{3'b100, 3'b101, 3'b111, 3'b001, 3'b011};

  initial begin
    int natural[8];
    int first_mismatches;
    int kind;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
      check_holds = 1'b0;
    end
    case_name[3'b100] = "header alone";
    case_name[3'b101] = "header and one hit";
    case_name[3'b111] = "header and two hits";
    case_name[3'b001] = "one hit";
    case_name[3'b011] = "two hits";

    repeat (4) @(posedge clock);
    reset_n <= 1'b1;
    repeat (4) @(posedge clock);

    // closures from the drain's own ports
    run_closures(300, 2);
    run_closures(150, 12);
    run_closures(150, CREDIT_DELAY_MAX);
    foreach (natural[i]) natural[i] = seen[i];
    foreach (defined_kinds[i]) begin
      if (defined_kinds[i] != 3'b111) begin
        check(natural[defined_kinds[i]] != 0, $sformatf("%s reached through the ports (%0d)",
                                                         case_name[defined_kinds[i]], natural[defined_kinds[i]]));
      end
    end
    check(mismatches == 0, $sformatf("part of every transfer through the ports (%0d wrong)", mismatches));
    // header 1 behind an empty header 0, and behind the last hit of a closure
    check(seen_second[3'b100] != 0, $sformatf("header 1 behind an empty header reached through the ports (%0d)",
                                               seen_second[3'b100]));
    check(seen_second[3'b001] != 0, $sformatf("header 1 behind a last hit reached through the ports (%0d)",
                                               seen_second[3'b001]));
    check(second_mismatches == 0, $sformatf("CRC of every header 1 through the ports (%0d wrong)", second_mismatches));

    // every case with forced D1 contents
    first_mismatches = mismatches;
    force_stage(2000);
    foreach (defined_kinds[i]) begin
      kind = defined_kinds[i];
      check(seen[kind] - natural[kind] >= 100,
            $sformatf("%s forced (%0d)", case_name[kind], seen[kind] - natural[kind]));
    end
    check(mismatches == first_mismatches,
          $sformatf("part of every forced transfer (%0d wrong)", mismatches - first_mismatches));

    foreach (defined_kinds[i]) begin
      kind = defined_kinds[i];
      $display("%-20s %5d through the ports, %4d forced", case_name[kind], natural[kind], seen[kind] - natural[kind]);
    end
    // forced stage inputs for the gated registers
    force_feeds(0, 1000);
    force_feeds(1, 1000);
    check(mismatches == first_mismatches,
          $sformatf("part of every transfer with forced stage inputs (%0d wrong)", mismatches - first_mismatches));
    check(second_mismatches == 0, $sformatf("CRC of every header 1 (%0d wrong)", second_mismatches));
    check_gates();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "drain CRC part test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "drain CRC part test timed out");
  end

endmodule
