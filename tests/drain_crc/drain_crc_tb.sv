`timescale 1ns / 1ps

module drain_crc_tb;
  import eoc_pkg::*;

  localparam real PERIOD = 6.451;
  localparam int CREDIT_DELAY_MAX = 16;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              closure_valid = 1'b0;
  logic [5:0]        closure_bucket = '0;
  logic [15:0]       closure_time = '0;
  logic [5:0]        closure_count = '0;
  logic [9:0]        closure_overflow = '0;
  logic              closure_take;
  logic              bucket_release;
  logic [11:0]       read_enable;
  logic [11:0][7:0]  read_word;
  logic [11:0][47:0] read_data = '0;
  logic              xfer_header_valid;
  logic [15:0]       xfer_time;
  logic [5:0]        xfer_count;
  logic [9:0]        xfer_overflow;
  logic [1:0]        xfer_hit_valid;
  logic [1:0][47:0]  xfer_hit;
  logic [15:0]       xfer_crc_part;
  logic [1:0]        framer_hit_credit = '0;
  logic              framer_header_credit = 1'b0;

  eoc_drain dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .closure_valid       (closure_valid),
    .closure_bucket      (closure_bucket),
    .closure_time        (closure_time),
    .closure_count       (closure_count),
    .closure_overflow    (closure_overflow),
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
    .framer_hit_credit   (framer_hit_credit),
    .framer_header_credit(framer_header_credit)
  );

  always #(PERIOD / 2.0) clock = ~clock;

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

  // With a header, the frame's CRC from 0xFFFF over the header and the hits; without one, the hits' CRC
  // from a zero state.
  function automatic logic [15:0] expected_part();
    logic [15:0] words[$];
    logic [15:0] start;
    start = 16'h0000;
    if (xfer_header_valid) begin
      start = 16'hFFFF;
      words.push_back(xfer_time);
      words.push_back({xfer_count, xfer_overflow});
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

  // TRANSFER CHECK
  // Case index {header, hit 1, hit 0}. The part is defined only with a header or hit 0, and never for a
  // second hit without the first, which the drain does not send.
  int seen[8];
  bit defined[8] = '{3'b100: 1, 3'b101: 1, 3'b111: 1, 3'b001: 1, 3'b011: 1, default: 0};

  initial begin
    foreach (seen[i]) seen[i] = 0;
  end

  always @(negedge clock) begin
    int kind;
    logic [15:0] expected;
    kind = {xfer_header_valid, xfer_hit_valid};
    if (reset_n && defined[kind]) begin
      seen[kind]++;
      expected = expected_part();
      if (xfer_crc_part !== expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("ERROR %0t: part %h, expected %h (header %b, hits %b, time %h, count %0d, overflow %0d)",
                   $time, xfer_crc_part, expected, xfer_header_valid, xfer_hit_valid, xfer_time, xfer_count,
                   xfer_overflow);
        end
      end
    end
  end

  // FRAMER CREDITS
  // Credits come back a set number of cycles after their transfer; a long delay throttles the drain.
  int credit_delay = 2;
  bit forcing = 0;                       // forced transfers spend no credit
  logic [1:0] hit_return[CREDIT_DELAY_MAX];
  logic       header_return[CREDIT_DELAY_MAX];

  always @(posedge clock) begin
    if (!reset_n) begin
      foreach (hit_return[i]) hit_return[i] = '0;
      foreach (header_return[i]) header_return[i] = 1'b0;
      framer_hit_credit <= '0;
      framer_header_credit <= 1'b0;
    end else begin
      framer_hit_credit <= hit_return[0];
      framer_header_credit <= header_return[0];
      for (int i = 0; i < CREDIT_DELAY_MAX - 1; i++) begin
        hit_return[i] = hit_return[i + 1];
        header_return[i] = header_return[i + 1];
      end
      hit_return[CREDIT_DELAY_MAX - 1] = '0;
      header_return[CREDIT_DELAY_MAX - 1] = 1'b0;
      if (!forcing) begin
        hit_return[credit_delay - 1] = 2'(xfer_hit_valid[0]) + 2'(xfer_hit_valid[1]);
        header_return[credit_delay - 1] = xfer_header_valid;
      end
    end
  end

  // CLOSURES AND BANK DATA
  // Every bank returns new random data each cycle, so the D2 registers hold random hits.
  int closures_left = 0;
  int closures_taken = 0;

  always @(posedge clock) begin
    logic [11:0][47:0] data;
    for (int b = 0; b < BANKS; b++) begin
      data[b] = {16'($urandom()), $urandom()};
    end
    read_data <= data;
    if (closure_take) begin
      closures_taken++;
    end
    if (closure_take || !closure_valid) begin
      if (closures_left > 0) begin
        closures_left--;
        closure_valid <= 1'b1;
        closure_bucket <= 6'($urandom_range(63));
        closure_time <= 16'($urandom());
        closure_count <= ($urandom_range(3) == 0) ? 6'($urandom_range(48)) : 6'($urandom_range(4));
        closure_overflow <= 10'($urandom());
      end else begin
        closure_valid <= 1'b0;
      end
    end
  end

  task automatic run_closures(input int count, input int delay);
    int first_taken;
    int waited;
    credit_delay = delay;
    first_taken = closures_taken;
    closures_left = count;
    waited = 0;
    while ((closures_left != 0 || closure_valid) && waited < 100 * count) begin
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
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      force dut.stage_header[1] = 1'($urandom());
      force dut.stage_valid[1] = 2'($urandom());
      force dut.stage_time[1] = 16'($urandom());
      force dut.stage_count[1] = 6'($urandom());
      force dut.stage_overflow[1] = 10'($urandom());
    end
    @(negedge clock);
    release dut.stage_header[1];
    release dut.stage_valid[1];
    release dut.stage_time[1];
    release dut.stage_count[1];
    release dut.stage_overflow[1];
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
