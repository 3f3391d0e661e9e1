`timescale 1ns/1ps
module lane_fifo_case #(
  parameter int DEPTH = 4
) (
  input  int unsigned seed,
  input  logic        scan_enable,
  output logic        finished,
  output int          failures
);

  logic        clock_lane;
  logic        clock_core;
  logic        reset_lane_n;
  logic        reset_core_n;
  logic        write_valid;
  logic [47:0] write_hit;
  logic        align_error;
  logic        head_valid;
  logic [47:0] head_hit;
  logic        head_take;
  logic        take_enable;
  logic [3:0]  drop_count;
  logic [3:0]  align_count;

  int unsigned random_state;
  real         lane_half;
  real         core_half;
  int          written;
  int          read_count;
  int          last_read;
  int          drops;
  int          aligns_sent;
  int          aligns_seen;
  int          write_percent;
  int          take_percent;
  int          codes_seen;
  logic [3:0]  drop_previous;
  logic [3:0]  align_previous;
  logic [63:0] code_mask;
  bit          writer_on;
  bit          check_no_drop;
  int          write_interval;
  int          burst_left;
  int          lane_cycle;
  logic [3:0]  drop_gray_previous;
  logic [3:0]  align_gray_previous;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] tag_of(input int number);
    return 16'(number * 40503) ^ 16'(number >> 7);
  endfunction

  function automatic int popcount(input logic [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count = count + int'(value[bit_index]);
    end
    return count;
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("FAIL depth %0d: %s (time %0t)", DEPTH, message, $time);
  endtask

  eoc_lane_fifo #(
    .DEPTH(DEPTH)
  ) dut (
    .clock_lane   (clock_lane),
    .reset_lane_n (reset_lane_n),
    .reset_count_n(reset_lane_n),
    .scan_enable  (scan_enable),
    .write_valid  (write_valid),
    .write_hit    (write_hit),
    .align_error  (align_error),
    .clock_core   (clock_core),
    .reset_core_n (reset_core_n),
    .read_enable  (1'b1),
    .read_clear   (1'b0),
    .head_valid   (head_valid),
    .head_hit     (head_hit),
    .head_take    (head_take),
    .drop_count   (drop_count),
    .align_count  (align_count)
  );

  assign head_take = head_valid && take_enable;

  // CLOCKS
  initial begin
    random_state = seed * 2654435761 + DEPTH * 97 + 1;
    void'(next_random());
    lane_half = 3.0 + real'(next_random() % 17000) / 1000.0;
    core_half = 1.5 + real'(next_random() % 13500) / 1000.0;
    clock_lane = 1'b0;
    clock_core = 1'b0;
    $display("depth %0d: lane period %0.3f ns, core period %0.3f ns", DEPTH, 2.0 * lane_half, 2.0 * core_half);
    fork
      begin
        #(real'(next_random() % 10000) / 1000.0);
        forever begin
          #(lane_half) clock_lane = ~clock_lane;
        end
      end
      begin
        #(real'(next_random() % 10000) / 1000.0);
        forever begin
          #(core_half) clock_core = ~clock_core;
        end
      end
    join_none
  end

  // WRITER
  always @(posedge clock_lane or negedge reset_lane_n) begin
    if (!reset_lane_n) begin
      write_valid <= 1'b0;
      write_hit <= '0;
      align_error <= 1'b0;
      lane_cycle = 0;
    end else begin
      bit write_now;
      lane_cycle = lane_cycle + 1;
      write_valid <= 1'b0;
      align_error <= 1'b0;
      if (burst_left > 0) begin
        write_now = 1'b1;
        burst_left = burst_left - 1;
      end else if (!writer_on) begin
        write_now = 1'b0;
      end else if (write_interval > 0) begin
        write_now = lane_cycle % write_interval == 0;
      end else begin
        write_now = int'(next_random() % 100) < write_percent;
      end
      if (write_now) begin
        write_valid <= 1'b1;
        write_hit <= {tag_of(written), 32'(written)};
        written = written + 1;
      end
      if (writer_on && write_interval == 0 && next_random() % 23 == 0) begin
        align_error <= 1'b1;
        aligns_sent = aligns_sent + 1;
      end
    end
  end

  // READER
  always @(posedge clock_core) begin
    if (reset_core_n) begin
      take_enable <= int'(next_random() % 100) < take_percent;
      if (head_valid && head_take) begin
        if (head_hit[47:32] != tag_of(int'(head_hit[31:0]))) begin
          fail($sformatf("hit %0d carries a wrong tag", head_hit[31:0]));
        end
        if (int'(head_hit[31:0]) <= last_read || int'(head_hit[31:0]) >= written) begin
          fail($sformatf("hit %0d out of order after %0d", head_hit[31:0], last_read));
        end
        last_read = int'(head_hit[31:0]);
        read_count = read_count + 1;
      end
      drops = drops + int'(4'(drop_count - drop_previous));
      aligns_seen = aligns_seen + int'(4'(align_count - align_previous));
      if (check_no_drop && drop_count != drop_previous) begin
        fail("a hit was dropped while the reader kept up");
      end
      drop_previous <= drop_count;
      align_previous <= align_count;
    end else begin
      take_enable <= 1'b0;
      drop_previous <= '0;
      align_previous <= '0;
    end
  end

  // POINTER CODES
  // Every pointer and count step crosses a synchronizer, so it must change exactly one bit.
  logic [7:0] write_code_previous;
  logic [7:0] read_code_previous;

  always @(posedge clock_lane) begin
    if (reset_lane_n) begin
      if (popcount(8'(dut.write_code) ^ write_code_previous) > 1) begin
        fail($sformatf("write code %b follows %b", dut.write_code, write_code_previous));
      end
      if (popcount(8'(dut.drop_gray ^ drop_gray_previous)) > 1 || popcount(8'(dut.align_gray ^ align_gray_previous)) > 1) begin
        fail("a lane count changed more than one bit");
      end
      if (!code_mask[dut.write_code]) begin
        codes_seen = codes_seen + 1;
      end
      code_mask[dut.write_code] = 1'b1;
    end
    write_code_previous <= 8'(dut.write_code);
    drop_gray_previous <= dut.drop_gray;
    align_gray_previous <= dut.align_gray;
  end

  always @(posedge clock_core) begin
    if (reset_core_n && popcount(8'(dut.read_code) ^ read_code_previous) > 1) begin
      fail($sformatf("read code %b follows %b", dut.read_code, read_code_previous));
    end
    read_code_previous <= 8'(dut.read_code);
  end

  // GATED HEAD AND READ POINTER
  // At every core edge the head and the read pointer must show what the edge before left in them: the
  // next word and the next step where the head loaded, their old values otherwise.
  logic [47:0] head_held;
  logic [47:0] head_loaded;
  logic [5:0]  index_held;
  logic [5:0]  index_loaded;
  bit          head_loads_now;
  bit          gate_armed;
  int          head_loads;
  int          head_holds;
  int          index_loads;
  int          index_holds;

  initial begin
    gate_armed = 1'b0;
    head_loads = 0;
    head_holds = 0;
    index_loads = 0;
    index_holds = 0;
  end

  always @(posedge clock_core) begin
    if (!reset_core_n) begin
      gate_armed = 1'b0;
    end else begin
      if (gate_armed) begin
        if (head_loads_now ? head_hit !== head_loaded : head_hit !== head_held && !scan_enable) begin
          fail($sformatf("head %s (%h, held %h, input %h)", head_loads_now ? "did not load" : "reloaded while idle",
                         head_hit, head_held, head_loaded));
        end else if (head_held !== head_loaded) begin
          if (head_loads_now) head_loads = head_loads + 1;
          else head_holds = head_holds + 1;
        end
        if (head_loads_now ? 6'(dut.read_index) !== index_loaded : 6'(dut.read_index) !== index_held) begin
          fail($sformatf("read pointer %s (%0d, held %0d, input %0d)", head_loads_now ? "did not step" : "moved while idle",
                         dut.read_index, index_held, index_loaded));
        end else if (head_loads_now) begin
          index_loads = index_loads + 1;
        end else begin
          index_holds = index_holds + 1;
        end
      end
      head_loads_now = dut.load;
      head_held = head_hit;
      head_loaded = dut.storage[dut.read_address];
      index_held = 6'(dut.read_index);
      index_loaded = int'(dut.read_index) == 2 * DEPTH - 1 ? 6'd0 : 6'(dut.read_index) + 6'd1;
      gate_armed = 1'b1;
    end
  end

  // SEQUENCE
  // Controls change on falling edges, away from the edges that sample them.
  task automatic lane_step(input int cycles);
    repeat (cycles) @(posedge clock_lane);
    @(negedge clock_lane);
  endtask

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge clock_core);
    @(negedge clock_core);
  endtask

  task automatic drain();
    int previous;
    lane_step(1);
    writer_on = 1'b0;
    core_step(1);
    take_percent = 100;
    previous = -1;
    while (previous != read_count) begin
      previous = read_count;
      lane_step(8);
      core_step(8);
    end
  endtask

  initial begin
    int drops_start;
    failures = 0;
    finished = 1'b0;
    written = 0;
    read_count = 0;
    last_read = -1;
    drops = 0;
    aligns_sent = 0;
    aligns_seen = 0;
    codes_seen = 0;
    code_mask = '0;
    writer_on = 1'b0;
    check_no_drop = 1'b0;
    write_interval = 0;
    burst_left = 0;
    take_percent = 0;
    write_percent = 0;
    reset_lane_n = 1'b0;
    reset_core_n = 1'b0;
    write_code_previous = '0;
    read_code_previous = '0;
    drop_gray_previous = '0;
    align_gray_previous = '0;
    #1;
    lane_step(3);
    core_step(3);
    reset_lane_n = 1'b1;
    core_step(1);
    reset_core_n = 1'b1;

    // RANDOM TRAFFIC
    for (int round = 0; round < 6; round++) begin
      lane_step(1);
      write_percent = 20 + int'(next_random() % 81);
      writer_on = 1'b1;
      core_step(1);
      take_percent = 10 + int'(next_random() % 91);
      lane_step(150);
    end
    drain();

    // READER KEEPS UP
    // A write every two core periods or slower never fills the buffer.
    lane_step(1);
    write_interval = int'(4.0 * core_half / (2.0 * lane_half)) + 2;
    core_step(4);
    check_no_drop = 1'b1;
    lane_step(1);
    writer_on = 1'b1;
    lane_step(200);
    writer_on = 1'b0;
    core_step(10);
    lane_step(4);
    core_step(1);
    check_no_drop = 1'b0;
    drain();
    lane_step(1);
    write_interval = 0;

    // CAPACITY
    // With the reader stopped the buffer holds DEPTH words and the head register one more.
    core_step(1);
    take_percent = 0;
    core_step(4);
    drops_start = drops;
    for (int index = 0; index < 2 * DEPTH + 4; index++) begin
      lane_step(1);
      burst_left = 1;
      lane_step(2);
      core_step(4);
    end
    lane_step(6);
    core_step(12);
    if (drops - drops_start != DEPTH + 3) begin
      fail($sformatf("%0d of %0d hits dropped at a stopped reader, expected %0d", drops - drops_start, 2 * DEPTH + 4, DEPTH + 3));
    end
    drain();
    core_step(12);

    // TOTALS
    if (read_count + drops != written) begin
      fail($sformatf("%0d written, %0d read and %0d dropped", written, read_count, drops));
    end
    if (aligns_seen != aligns_sent) begin
      fail($sformatf("%0d alignment errors sent, %0d counted", aligns_sent, aligns_seen));
    end
    if (codes_seen != 2 * DEPTH) begin
      fail($sformatf("write pointer took %0d codes, expected %0d", codes_seen, 2 * DEPTH));
    end
    if (head_loads == 0 || index_loads == 0 || (!scan_enable && (head_holds == 0 || index_holds == 0))) begin
      fail("the head or the read pointer never loaded or never held against a new input");
    end
    $display("depth %0d: %0d written, %0d read, %0d dropped, %0d alignment errors, %0d pointer codes",
      DEPTH, written, read_count, drops, aligns_seen, codes_seen);
    $display("depth %0d: GATE head %0d loads, %0d holds; read pointer %0d steps, %0d holds", DEPTH, head_loads,
             head_holds, index_loads, index_holds);
    finished = 1'b1;
  end

endmodule
