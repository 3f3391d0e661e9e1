`timescale 1ns / 1ps

module group_select_tb;

  // CLOCK
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int seed = 1;

  always #3.2255 clock = !clock;

  // DESIGN
  logic [3:0]       head_valid = '0;
  logic [3:0][47:0] head_hit = '0;
  logic [3:0]       head_take;
  logic [15:0]      window_next = '0;
  logic [63:0]      bucket_busy_next = '1;
  logic             group_valid;
  logic [47:0]      group_hit;
  logic             group_in_window;
  logic             group_ready = 1'b1;
  logic             scan_enable = 1'b0;   // +scan_enable opens the clock gate

  eoc_group_select dut (.*);

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "group_select_tb.svh"
`endif

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // LANE HEADS
  // Each lane has a queue behind its head register. A head stays shown in the cycle of its take, and the
  // next one appears in the cycle after.
  logic [47:0] lane_queue [4][$];
  int          lane_serial [4];
  int          delivered_serial [4];
  int          sent;
  int          delivered;

  function automatic logic [47:0] make_hit(input int lane, input int serial, input logic [15:0] coarse);
    return {4'(lane), 12'(serial), coarse, 16'(serial)};
  endfunction

  // CYCLE MODEL OF C1
  // A head is eligible unless it was taken in the cycle before or waits on a busy bucket inside the window,
  // judged on copies of the window and busy flags that are one cycle old. C1 hands on with valid and ready,
  // so it loads when it is empty or when C2 takes its hit, and an empty C1 fills during a stall.
  logic [15:0]      model_window;
  logic [63:0]      model_busy;
  logic             model_valid;
  logic [47:0]      model_hit;
  logic             model_in_window;  // the window test of the chosen head, carried with it
  logic [3:0]       model_take;
  logic [1:0]       model_first;
  int               fills_in_stall;
  int               holds_in_stall;
  int               skips;
  int               contested;
  logic             seen_valid;    // C1 as the design shows it in this cycle
  logic [47:0]      seen_hit;

  function automatic bit in_window(input logic [47:0] hit, input logic [15:0] now);
    logic [15:0] age;
    age = now - hit[31:16];
    return age < 16'd64;
  endfunction

  task automatic model_edge();
    logic [3:0] eligible;
    logic [3:0] grant;
    logic       load;
    int         chosen;
    for (int lane = 0; lane < 4; lane++) begin
      eligible[lane] = head_valid[lane] && !model_take[lane]
                       && !(in_window(head_hit[lane], model_window) && model_busy[head_hit[lane][21:16]]);
      if (head_valid[lane] && !model_take[lane] && !eligible[lane]) skips++;
    end
    grant = '0;
    chosen = -1;
    for (int offset = 0; offset < 4; offset++) begin
      int lane;
      lane = (int'(model_first) + offset) % 4;
      if (chosen < 0 && eligible[lane]) chosen = lane;
    end
    if ($countones(eligible) > 1) contested++;
    if (chosen >= 0) grant[chosen] = 1'b1;
    load = !model_valid || group_ready;
    if (!model_valid && !group_ready && chosen >= 0) fills_in_stall++;
    if (model_valid && !group_ready) holds_in_stall++;

    // C2 takes the hit in C1 at this edge
    if (seen_valid && group_ready) begin
      int lane;
      int serial;
      lane = int'(seen_hit[47:44]);
      serial = int'(seen_hit[43:32]);
      check(serial == delivered_serial[lane] + 1,
            $sformatf("lane %0d hit %0d delivered after hit %0d", lane, serial, delivered_serial[lane]));
      delivered_serial[lane] = serial;
      delivered++;
    end

    model_take = load ? grant : 4'b0000;
    if (load) begin
      model_valid = chosen >= 0;
      model_hit = chosen >= 0 ? head_hit[chosen] : model_hit;
      model_in_window = chosen >= 0 ? in_window(head_hit[chosen], model_window) : model_in_window;
      if (chosen >= 0) model_first = 2'(chosen + 1);
    end
    model_window = window_next;
    model_busy = bucket_busy_next;
  endtask

  task automatic compare();
    seen_valid = group_valid;
    seen_hit = group_hit;
    check(group_valid == model_valid, $sformatf("group_valid %0b, expected %0b", group_valid, model_valid));
    if (model_valid) check(group_hit == model_hit, $sformatf("group_hit %h, expected %h", group_hit, model_hit));
    if (model_valid) begin
      check(group_in_window == model_in_window, $sformatf("group_in_window %0b, expected %0b", group_in_window,
                                                          model_in_window));
    end
    check(head_take == model_take, $sformatf("head_take %b, expected %b", head_take, model_take));
  endtask

  // GATED HIT REGISTER
  // At every edge group_hit and group_in_window must show what the edge before left in them: the chosen
  // head where C1 loaded one, their old value where C1 was stalled or no lane had a head. Where heads
  // wait on busy buckets and none is chosen, C1 empties and may keep or clear its hit.
  logic [48:0] hit_value;
  logic [48:0] hit_held;
  logic [48:0] hit_loaded;
  int          hit_kind;          // 0 hold, 1 load, 2 either
  bit          hit_empty;
  bit          hit_armed = 1'b0;
  bit          check_holds = 1'b1;
  int          gate_loads = 0;
  int          gate_holds = 0;
  int          gate_empty_holds = 0;
  int          gate_errors = 0;
  int          gate_open_loads = 0;
  int          gate_waiting_clears = 0;   // C1 cleared while its heads waited on busy buckets

  always @(posedge clock) begin
    if (!reset_n) begin
      hit_armed = 1'b0;
    end else begin
      bit load;
      bit heads;
      hit_value = {group_in_window, group_hit};
      if (hit_armed) begin
        bit ok;
        ok = hit_kind == 0 ? hit_value === hit_held : hit_kind == 1 ? hit_value === hit_loaded
             : hit_value === hit_held || hit_value === hit_loaded;
        if (!ok && hit_kind == 0 && !check_holds) begin
          gate_open_loads++;
        end else if (!ok) begin
          gate_errors++;
          if (gate_errors <= 5) begin
            $display("FAIL %0t: group_hit %s (%h, held %h, input %h)", $time,
                     hit_kind == 1 ? "did not load" : hit_empty ? "reloaded while empty" : "reloaded while stalled",
                     hit_value, hit_held, hit_loaded);
          end
        end else if (hit_held !== hit_loaded) begin
          if (hit_kind == 2 && hit_value === hit_loaded) gate_waiting_clears++;
          if (hit_kind == 1) gate_loads++;
          if (hit_kind == 0 && check_holds) gate_holds++;
          if (hit_kind == 0 && check_holds && hit_empty) gate_empty_holds++;
        end
      end
      load = !group_valid || group_ready;
      heads = (head_valid & ~head_take) != 4'b0000;
      hit_held = hit_value;
      hit_loaded = {dut.chosen_in_window, dut.chosen_hit};
      hit_kind = !load ? 0 : dut.grant != 4'b0000 ? 1 : heads ? 2 : 0;
      hit_empty = load && !heads;
      hit_armed = 1'b1;
    end
  end

  // STIMULUS
  // Each cycle: a hit arrives on a lane with arrival_percent, C2 stalls in bursts, now steps every fourth
  // cycle, and busy flags change on a few buckets around the hits' times.
  int arrival_percent;
  int stall_percent;
  int stall_left;
  int late_percent;
  int early_percent;
  int cycle;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic drive_inputs();
    // lane queues
    for (int lane = 0; lane < 4; lane++) begin
      if (random_range(0, 99) < arrival_percent && lane_queue[lane].size() < 24) begin
        int choice;
        int age;
        choice = random_range(0, 99);
        if (choice < late_percent) age = random_range(64, 400);
        else if (choice < late_percent + early_percent) age = -random_range(1, 400);
        else age = random_range(0, 63);
        lane_serial[lane]++;
        lane_queue[lane].push_back(make_hit(lane, lane_serial[lane], 16'(int'(window_next) - age)));
        sent++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      head_valid[lane] <= lane_queue[lane].size() > 0;
      head_hit[lane] <= lane_queue[lane].size() > 0 ? lane_queue[lane][0] : 48'h0;
    end

    // stalls of C2
    if (stall_left > 0) begin
      stall_left--;
    end else if (random_range(0, 99) < stall_percent) begin
      stall_left = random_range(1, 8);
    end
    group_ready <= stall_left == 0;

    // time and busy flags
    if (cycle % 4 == 0) window_next <= window_next + 16'd1;
    for (int flip = 0; flip < 2; flip++) begin
      int bucket;
      bucket = int'(window_next[5:0]) - random_range(0, 63);
      bucket_busy_next[6'(bucket)] <= random_range(0, 99) < 30;
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      logic [3:0] taken;
      @(posedge clock);
      taken = head_take;
      model_edge();
      @(negedge clock);
      compare();
      for (int lane = 0; lane < 4; lane++) begin
        if (taken[lane]) void'(lane_queue[lane].pop_front());
      end
      cycle++;
      drive_inputs();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
      check_holds = 1'b0;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_serial[lane] = 0;
      delivered_serial[lane] = 0;
    end
    sent = 0;
    delivered = 0;
    cycle = 0;
    stall_left = 0;
    model_window = '0;
    model_busy = '1;
    model_valid = 1'b0;
    model_hit = '0;
    model_in_window = 1'b0;
    model_take = '0;
    model_first = '0;
    fills_in_stall = 0;
    holds_in_stall = 0;
    skips = 0;
    contested = 0;
    seen_valid = 1'b0;
    seen_hit = '0;
    window_next = 16'(random_range(0, 65535));

    // reset, with every bucket busy as in allocation's restart hold
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    bucket_busy_next <= '0;

    // sparse traffic with long stalls, so that C1 is often empty when a head appears
    arrival_percent = 8;
    stall_percent = 20;
    late_percent = 10;
    early_percent = 10;
    run_cycles(3000);

    // dense traffic and short stalls, every lane contending
    arrival_percent = 45;
    stall_percent = 10;
    late_percent = 5;
    early_percent = 5;
    run_cycles(3000);

    // busy buckets hold in-window heads while late and early heads go on
    arrival_percent = 25;
    stall_percent = 15;
    late_percent = 25;
    early_percent = 25;
    run_cycles(3000);

    // drain: no new hits, nothing busy, no stalls
    arrival_percent = 0;
    stall_percent = 0;
    bucket_busy_next <= '0;
    run_cycles(400);
    check(delivered == sent, $sformatf("%0d hits sent, %0d delivered", sent, delivered));

    // the runs must have reached the cases that they are for
    check(fills_in_stall >= 50, $sformatf("only %0d empty C1 loads during a stall", fills_in_stall));
    check(holds_in_stall >= 50, $sformatf("only %0d held hits during a stall", holds_in_stall));
    check(skips >= 50, $sformatf("only %0d heads skipped", skips));
    check(contested >= 50, $sformatf("only %0d cycles with more than one eligible head", contested));
    if (check_holds) begin
      $display("GATE group_hit %0d loads, %0d holds (%0d empty), %0d clears while heads waited, %0d errors",
               gate_loads, gate_holds, gate_empty_holds, gate_waiting_clears, gate_errors);
    end else begin
      $display("GATE group_hit %0d loads, %0d errors, %0d loads in place of a hold with the gate open", gate_loads,
               gate_errors, gate_open_loads);
    end
    check(gate_errors == 0, $sformatf("group_hit: %0d wrong loads or holds", gate_errors));
    check(gate_loads > 0, "group_hit never loaded a new value");
    if (check_holds) begin
      check(gate_holds > 0, "group_hit never held against a new input");
      check(gate_empty_holds > 0, "group_hit never held while empty");
    end
    $display("%0d hits, %0d empty C1 loads and %0d holds during stalls, %0d skips, %0d contested cycles",
             delivered, fills_in_stall, holds_in_stall, skips, contested);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
