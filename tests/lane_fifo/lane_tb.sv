`timescale 1ns/1ps
module lane_tb;

  localparam int LANE = 5;
  localparam real LANE_HALF = 6.4515;
  localparam real CORE_HALF = 3.2255;

  int unsigned seed;
  int unsigned random_state;
  int          failures;

  logic        clk_lane;
  logic        clock_core;
  logic [11:0] lane_data;
  logic        lane_valid;
  logic        rst_core_n;
  logic [1:0]  reset_stage;
  logic        reset_core_n;
  logic        lane_enable;
  logic        head_valid;
  logic [47:0] head_hit;
  logic        head_take;
  logic        take_enable;
  logic [3:0]  drop_count;
  logic [3:0]  align_count;

  // SENDER STATE
  int          next_number;       // sequence number of the next good hit
  int          send_left;         // good hits still to send
  int          gap_cycles;        // idle cycles to send before the next hit
  int          bad_percent;
  int          max_gap;
  int          aligns_sent;
  int          cycle_index;
  logic [47:0] current_hit;
  int          current_cut;       // words sent before valid falls, 4 for a whole hit
  bit          sending;
  bit          sender_idle;

  // RECEIVER STATE
  int          last_read;
  int          read_count;
  int          drops;
  int          aligns_seen;
  int          take_percent;
  logic [3:0]  drop_previous;
  logic [3:0]  align_previous;
  bit          counts_frozen;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [11:0] tag_of(input int number);
    return 12'(number * 2731) ^ 12'(number >> 5);
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("FAIL: %s (time %0t)", message, $time);
  endtask

  logic scan_enable = 1'b0;   // +scan_enable opens every clock gate

  initial begin
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
    end
  end

  eoc_lane #(
    .LANE(LANE)
  ) dut (
    .clk_lane    (clk_lane),
    .clk_capture (clk_lane),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .test_mode   (1'b0),
    .scan_enable (scan_enable),
    .rst_core_n  (rst_core_n),
    .clock_core  (clock_core),
    .reset_core_n(reset_core_n),
    .lane_enable (lane_enable),
    .head_valid  (head_valid),
    .head_hit    (head_hit),
    .head_take   (head_take),
    .drop_count  (drop_count),
    .align_count (align_count)
  );

  assign head_take = head_valid && take_enable;

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "lane_tb.svh"
`endif

  // CORE CLOCK AND RESET
  initial begin
    clock_core = 1'b0;
    #(real'(next_random() % 6451) / 1000.0);
    forever begin
      #(CORE_HALF) clock_core = ~clock_core;
    end
  end

  always @(posedge clock_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_stage <= '0;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  assign reset_core_n = reset_stage[1];

  // LANE WORDS
  // Each word is driven 1.2 ns after its edge and replaced by noise 1.2 ns before the next edge, so only
  // the eye carries data.
  function automatic logic [25:0] next_cycle();
    logic [12:0] rise_word;
    logic [12:0] fall_word;
    if (sending && current_cut > 2) begin
      rise_word = {1'b1, current_hit[23:12]};
      fall_word = {current_cut > 3, current_hit[11:0]};
      sending = 1'b0;
    end else if (sending) begin
      rise_word = {current_cut > 2, current_hit[23:12]};
      fall_word = {1'b0, current_hit[11:0]};
      sending = 1'b0;
    end else if (gap_cycles > 0 || send_left == 0) begin
      rise_word = {1'b0, 12'(next_random())};
      fall_word = {1'b0, 12'(next_random())};
      if (gap_cycles > 0) begin
        gap_cycles = gap_cycles - 1;
      end
    end else begin
      if (int'(next_random() % 100) < bad_percent) begin
        // A hit for another lane or one cut short, followed by a recovery gap.
        if (next_random() % 2 == 0) begin
          current_hit = {4'(LANE + 1 + next_random() % 15), 44'(next_random())};
          current_cut = 4;
        end else begin
          current_hit = {4'(LANE), 44'(next_random())};
          current_cut = 1 + int'(next_random() % 3);
        end
        aligns_sent = aligns_sent + 1;
        gap_cycles = 2;
      end else begin
        current_hit = {4'(LANE), tag_of(next_number), 32'(next_number)};
        current_cut = 4;
        next_number = next_number + 1;
        send_left = send_left - 1;
        gap_cycles = next_random() % 3 == 0 ? int'(next_random() % (max_gap + 1)) : 0;
      end
      rise_word = {1'b1, current_hit[47:36]};
      fall_word = {current_cut > 1, current_hit[35:24]};
      sending = current_cut > 1;
      if (current_cut == 1) begin
        gap_cycles = 2;
      end
    end
    sender_idle = !sending && send_left == 0;
    return {rise_word, fall_word};
  endfunction

  initial begin
    logic [25:0] words;
    clk_lane = 1'b0;
    lane_data = '0;
    lane_valid = 1'b0;
    #(real'(next_random() % 12903) / 1000.0);
    forever begin
      words = next_cycle();
      cycle_index = cycle_index + 1;
      {lane_valid, lane_data} = 13'(next_random());
      #1.2 clk_lane = 1'b1;
      #1.2 {lane_valid, lane_data} = words[25:13];
      #(LANE_HALF - 2.4 - 1.2) {lane_valid, lane_data} = 13'(next_random());
      #1.2 clk_lane = 1'b0;
      #1.2 {lane_valid, lane_data} = words[12:0];
      #(LANE_HALF - 2.4 - 1.2);
    end
  end

  // RECEIVER
  always @(posedge clock_core) begin
    if (reset_core_n) begin
      take_enable <= int'(next_random() % 100) < take_percent;
      if (head_valid && head_take) begin
        if (head_hit[47:44] != 4'(LANE) || head_hit[43:32] != tag_of(int'(head_hit[31:0]))) begin
          fail($sformatf("hit %h was never sent", head_hit));
        end else if (int'(head_hit[31:0]) <= last_read || int'(head_hit[31:0]) >= next_number) begin
          fail($sformatf("hit %0d out of order after %0d", head_hit[31:0], last_read));
        end
        last_read = int'(head_hit[31:0]);
        read_count = read_count + 1;
      end
      if (counts_frozen && (drop_count != drop_previous || align_count != align_previous)) begin
        fail("a disabled lane counted");
      end
      drops = drops + int'(4'(drop_count - drop_previous));
      aligns_seen = aligns_seen + int'(4'(align_count - align_previous));
      drop_previous <= drop_count;
      align_previous <= align_count;
    end else begin
      take_enable <= 1'b0;
      drop_previous <= '0;
      align_previous <= '0;
    end
  end

  // SEQUENCE
  task automatic lane_step(input int cycles);
    repeat (cycles) @(posedge clk_lane);
    @(negedge clk_lane);
  endtask

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge clock_core);
    @(negedge clock_core);
  endtask

  task automatic send(input int count);
    lane_step(1);
    send_left = count;
    sender_idle = 1'b0;
    while (!sender_idle) begin
      lane_step(1);
    end
  endtask

  task automatic settle();
    int previous;
    core_step(1);
    take_percent = 100;
    previous = -1;
    while (previous != read_count) begin
      previous = read_count;
      core_step(20);
    end
  endtask

  task automatic enable_lane();
    // The column group leaves a valid-low gap after the enable.
    core_step(1);
    lane_enable = 1'b1;
    lane_step(1);
    gap_cycles = 8;
    lane_step(10);
  endtask

  task automatic check_epoch(input string name, input int first, input int read_before, input int drops_before,
                             input int aligns_before);
    if (read_count - read_before != next_number - first || drops != drops_before || aligns_seen != aligns_before) begin
      fail($sformatf("%s: %0d sent, %0d read, %0d dropped, %0d alignment errors", name, next_number - first,
        read_count - read_before, drops - drops_before, aligns_seen - aligns_before));
    end
    $display("%s: %0d sent, %0d read", name, next_number - first, read_count - read_before);
  endtask

  initial begin
    int first;
    int read_before;
    int drops_before;
    int aligns_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 2654435761 + 12345;
    void'(next_random());
    failures = 0;
    next_number = 0;
    send_left = 0;
    gap_cycles = 0;
    bad_percent = 0;
    max_gap = 3;
    aligns_sent = 0;
    cycle_index = 0;
    sending = 1'b0;
    sender_idle = 1'b1;
    last_read = -1;
    read_count = 0;
    drops = 0;
    aligns_seen = 0;
    take_percent = 0;
    counts_frozen = 1'b0;
    lane_enable = 1'b0;
    rst_core_n = 1'b0;
    #(400.0 + real'(next_random() % 13000) / 1000.0);
    rst_core_n = 1'b1;
    core_step(4);

    // TRAFFIC WITH ERRORS AND A SLOW READER
    enable_lane();
    core_step(1);
    take_percent = 30 + int'(next_random() % 71);
    lane_step(1);
    bad_percent = 10;
    send(300);
    lane_step(1);
    bad_percent = 0;
    settle();
    if (read_count + drops != next_number) begin
      fail($sformatf("%0d hits sent, %0d read and %0d dropped", next_number, read_count, drops));
    end
    if (aligns_seen != aligns_sent) begin
      fail($sformatf("%0d alignment errors sent, %0d counted", aligns_sent, aligns_seen));
    end
    $display("traffic: %0d sent, %0d read, %0d dropped, %0d alignment errors", next_number, read_count, drops, aligns_seen);

    for (int round = 0; round < 4; round++) begin
      // DISABLE WHILE RECEIVING
      // Words keep coming and the buffer holds hits when the lane is disabled.
      core_step(1);
      take_percent = 0;
      lane_step(1);
      send_left = 1000;
      max_gap = 1;
      lane_step(20 + int'(next_random() % 8));
      #(real'(next_random() % 12903) / 1000.0);
      @(negedge clock_core);
      lane_enable = 1'b0;
      core_step(1);
      if (head_valid) begin
        fail("head still shown a cycle after the lane was disabled");
      end
      core_step(30);
      counts_frozen = 1'b1;
      take_percent = 100;
      lane_step(40);

      // ENABLE IN MID-BURST
      // Back-to-back hits leave no gap, so nothing may be taken until the column group pauses.
      lane_step(1);
      max_gap = 0;
      #(real'(next_random() % 12903) / 1000.0);
      @(negedge clock_core);
      lane_enable = 1'b1;
      read_before = read_count;
      lane_step(30);
      if (read_count != read_before) begin
        fail("hits taken before a valid-low gap");
      end
      counts_frozen = 1'b0;
      lane_step(1);
      gap_cycles = 1;
      max_gap = 3;
      first = next_number;
      read_before = read_count;
      drops_before = drops;
      aligns_before = aligns_seen;
      send(100);
      settle();
      check_epoch($sformatf("enabled in mid-burst %0d", round), first, read_before, drops_before, aligns_before);
    end

    // CORE RESET IN MID-TRAFFIC
    // The configuration clears with the core, so the lane comes back disabled.
    core_step(1);
    take_percent = 50;
    lane_step(1);
    send_left = 1000;
    lane_step(30 + int'(next_random() % 30));
    #(real'(next_random() % 6451) / 1000.0);
    rst_core_n = 1'b0;
    lane_enable = 1'b0;
    #(400.0 + real'(next_random() % 13000) / 1000.0);
    rst_core_n = 1'b1;
    lane_step(1);
    send_left = 0;
    core_step(4);
    if (head_valid || drop_count != 0 || align_count != 0) begin
      fail("lane not cleared by the core reset");
    end
    first = next_number;
    read_before = read_count;
    drops_before = drops;
    aligns_before = aligns_seen;
    enable_lane();
    core_step(1);
    take_percent = 100;
    send(200);
    settle();
    check_epoch("after the core reset", first, read_before, drops_before, aligns_before);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
