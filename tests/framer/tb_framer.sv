// Self-checking testbench of the framer, fed by a model of the drain's credits, pacing and pipeline.
`timescale 1ns / 1ps

module tb_framer;
  import eoc_pkg::*;

  localparam real PERIOD = 6.451;
  localparam int READ_TO_XFER = 4;      // issue register edge to transfer register edge
  localparam int READ_TO_LINK = 7;      // drain read (D0) to link output register
  localparam int WORD_ALLOWANCE = 8;    // drain pacing, words in hand
  localparam int WORDS_PER_CYCLE = 4;

  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic [1:0]       xfer_header_valid = '0;
  logic [1:0][15:0] xfer_time = '0;
  logic [1:0][5:0]  xfer_count = '0;
  logic [1:0][9:0]  xfer_overflow = '0;
  logic [1:0]       xfer_hit_valid = '0;
  logic [1:0][47:0] xfer_hit = '0;
  logic [15:0]      xfer_crc_part = '0;
  logic [15:0]      xfer_second_crc = '0;
  logic [1:0]       framer_hit_credit;
  logic [1:0]       framer_header_credit;
  logic [3:0][15:0] link_data;
  logic [3:0]       link_frame;
  logic [1:0]       frame_event;
  logic             scan_enable = 1'b0;   // +scan_enable opens every clock gate

  eoc_framer dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_enable         (scan_enable),
    .xfer_header_valid   (xfer_header_valid),
    .xfer_time           (xfer_time),
    .xfer_count          (xfer_count),
    .xfer_overflow       (xfer_overflow),
    .xfer_hit_valid      (xfer_hit_valid),
    .xfer_hit            (xfer_hit),
    .xfer_crc_part       (xfer_crc_part),
    .xfer_second_crc     (xfer_second_crc),
    .framer_hit_credit   (framer_hit_credit),
    .framer_header_credit(framer_header_credit),
    .link_data           (link_data),
    .link_frame          (link_frame),
    .frame_event         (frame_event)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "tb_framer.svh"
`endif

  // RESULTS
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string fault = "";

  function automatic void error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(input bit ok, input string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  // CLOSURES OFFERED TO THE DRAIN MODEL
  int          closure_ready[$];   // cycle from which the closure may be taken
  logic [15:0] closure_time[$];
  logic [5:0]  closure_count[$];
  logic [9:0]  closure_overflow[$];
  logic [47:0] closure_hits[$];    // every closure's hits in order

  `include "link_decoder.svh"

  // CRC PART OF A TRANSFER
  // With a header, the frame's CRC so far; otherwise what the transfer's hits add to a zero state.
  // With neither, the part is undefined, so it is driven at random to show that the framer ignores it.
  int idle_part_seed = 7;

  function automatic logic [15:0] transfer_part(input logic header, input logic [15:0] time_word,
                                                input logic [5:0] count, input logic [9:0] overflow,
                                                input logic [1:0] valid, input logic [1:0][47:0] hits);
    logic [15:0] words[$];
    logic [15:0] start;
    if (!header && !valid[0]) begin
      return 16'($random(idle_part_seed));
    end

    start = 16'h0000;
    if (header) begin
      start = 16'hFFFF;
      words.push_back(time_word);
      words.push_back({count, overflow});
    end
    for (int h = 0; h < 2; h++) begin
      if (valid[h]) begin
        words.push_back(hits[h][47:32]);
        words.push_back(hits[h][31:16]);
        words.push_back(hits[h][15:0]);
      end
    end
    return reference_crc_from(start, words);
  endfunction

  // DRAIN MODEL
  // A transfer holds at most two three-word items: a header with up to one of its hits, one or two hits,
  // the last hit of a closure and the next header (header 1), or an empty closure's header and the next
  // header (header 1). A second header without a waiting closure is not taken.
  int hit_credits;
  int header_credits;
  int words_in_hand;
  int hits_to_issue = 0;
  int hits_issued_total = 0;
  int shapes [string];
  logic [1:0]       pend_header[8];
  logic [1:0][15:0] pend_time[8];
  logic [1:0][5:0]  pend_count[8];
  logic [1:0][9:0]  pend_overflow[8];
  logic [1:0]       pend_hit_valid[8];
  logic [1:0][47:0] pend_hit[8];
  logic [15:0]      pend_crc_part[8];
  logic [15:0]      pend_second_crc[8];
  int               parts_sent = 0;
  int               fault_part = 40;   // transfer whose part +fault=crc_part flips

  initial begin
    for (int i = 0; i < 8; i++) begin
      pend_header[i] = 2'b00;
      pend_hit_valid[i] = 2'b00;
    end
  end

  function automatic bit closure_offered(input int index);
    return closure_ready.size() > index && closure_ready[index] <= cycle
           && (index == 0 || closure_ready[0] <= cycle);
  endfunction

  function automatic void take_header(input int slot, input int header);
    void'(closure_ready.pop_front());
    pend_header[slot][header] = 1'b1;
    pend_time[slot][header] = closure_time.pop_front();
    pend_count[slot][header] = closure_count.pop_front();
    pend_overflow[slot][header] = closure_overflow.pop_front();
    expect_time.push_back(pend_time[slot][header]);
    expect_count.push_back(pend_count[slot][header]);
    expect_overflow.push_back(pend_overflow[slot][header]);
  endfunction

  always @(posedge clock) begin
    int slot;
    int available;
    int header_available;
    int hits_now;
    bit behind;
    bit second;
    string shape;
    cycle <= cycle + 1;
    if (reset_n) begin
      slot = (cycle + READ_TO_XFER) % 8;
      available = hit_credits + int'(framer_hit_credit);
      header_available = header_credits + int'(framer_header_credit);
      words_in_hand = (words_in_hand + WORDS_PER_CYCLE > WORD_ALLOWANCE) ? WORD_ALLOWANCE : words_in_hand + WORDS_PER_CYCLE;
      if (fault == "burst") begin
        words_in_hand = 1000;
      end
      if (fault == "slow" && words_in_hand > 6) begin
        words_in_hand = 6;
      end
      pend_header[slot] = 2'b00;
      pend_hit_valid[slot] = 2'b00;
      behind = 0;
      second = 0;
      if (hits_to_issue == 0 && closure_offered(0) && header_available >= 1 && words_in_hand >= 3) begin
        take_header(slot, 0);
        hits_to_issue = int'(pend_count[slot][0]);
        header_available--;
        words_in_hand -= 3;
        if (hits_to_issue == 0 && closure_offered(0) && header_available >= 1 && words_in_hand >= 3) begin
          second = 1;
        end
      end else if (hits_to_issue == 1 && closure_offered(0) && header_available >= 1 && available >= 1
                   && words_in_hand >= 6) begin
        behind = 1;
      end
      hits_now = hits_to_issue;
      if (hits_now > 2) hits_now = 2;
      if (hits_now > available) hits_now = available;
      if (hits_now > words_in_hand / 3) hits_now = words_in_hand / 3;
      for (int h = 0; h < hits_now; h++) begin
        pend_hit[slot][h] = closure_hits.pop_front();
        pend_hit_valid[slot][h] = 1'b1;
        expect_hits.push_back(pend_hit[slot][h]);
        expect_read.push_back(cycle + 1);
        hits_issued_total++;
        if (fault == "wrong_hit" && hits_issued_total == 5) begin
          pend_hit[slot][h][20] = ~pend_hit[slot][h][20];
        end
      end
      hits_to_issue -= hits_now;
      available -= hits_now;
      words_in_hand -= 3 * hits_now;
      if (behind || second) begin
        take_header(slot, 1);
        hits_to_issue = int'(pend_count[slot][1]);
        header_available--;
        words_in_hand -= 3;
      end
      pend_crc_part[slot] = transfer_part(pend_header[slot][0], pend_time[slot][0], pend_count[slot][0],
                                          pend_overflow[slot][0], pend_hit_valid[slot], pend_hit[slot]);
      pend_second_crc[slot] = pend_header[slot][1]
                              ? transfer_part(1'b1, pend_time[slot][1], pend_count[slot][1], pend_overflow[slot][1], 2'b00, '0)
                              : 16'($random(idle_part_seed));
      if (pend_header[slot][0] || pend_hit_valid[slot][0]) begin
        parts_sent++;
        if (fault == "crc_part" && parts_sent == fault_part) begin
          pend_crc_part[slot][parts_sent % 16] = ~pend_crc_part[slot][parts_sent % 16];
        end
      end
      shape = $sformatf("%0d hits", hits_now);
      if (pend_header[slot][0]) shape = {"header, ", shape};
      if (pend_header[slot][1]) shape = {shape, ", header"};
      if (pend_header[slot] != 2'b00 || hits_now != 0) begin
        shapes[shape] = shapes.exists(shape) ? shapes[shape] + 1 : 1;
      end
      if (available > FRAMER_HIT_CREDITS) error("hit credits returned beyond the initial count");
      if (header_available > FRAMER_HEADER_CREDITS) error("header credits returned beyond the initial count");
      hit_credits = available;
      header_credits = header_available;
      slot = cycle % 8;
      xfer_header_valid <= pend_header[slot];
      xfer_time <= pend_time[slot];
      xfer_count <= pend_count[slot];
      xfer_overflow <= pend_overflow[slot];
      xfer_hit_valid <= pend_hit_valid[slot];
      xfer_hit <= pend_hit[slot];
      xfer_crc_part <= pend_crc_part[slot];
      xfer_second_crc <= pend_second_crc[slot];
    end else begin
      hit_credits = FRAMER_HIT_CREDITS;
      header_credits = FRAMER_HEADER_CREDITS;
      words_in_hand = WORD_ALLOWANCE;
      xfer_header_valid <= 2'b00;
      xfer_hit_valid <= 2'b00;
    end
  end

  // GATED STORES
  // At every edge each buffer entry and the running CRC must show what the edge before left in them: the
  // transfer written into that entry, or its old contents. The write positions follow the hits and
  // headers received since reset, in order around each buffer.
  int          hit_position;
  int          header_position;
  logic [47:0] hit_held [FRAMER_HIT_CREDITS];
  logic [47:0] hit_loaded [FRAMER_HIT_CREDITS];
  bit          hit_loads [FRAMER_HIT_CREDITS];
  logic [31:0] header_held [FRAMER_HEADER_CREDITS];
  logic [31:0] header_loaded [FRAMER_HEADER_CREDITS];
  bit          header_loads [FRAMER_HEADER_CREDITS];
  logic [15:0] crc_held [FRAMER_HEADER_CREDITS];
  logic [15:0] crc_loaded [FRAMER_HEADER_CREDITS];
  bit          crc_loads [FRAMER_HEADER_CREDITS];
  logic [15:0] running_held;
  logic [15:0] running_loaded;
  bit          running_loads;
  bit          store_armed = 1'b0;
  bit          check_holds = 1'b1;
  int          store_loads [string];
  int          store_holds [string];
  int          store_errors = 0;
  int          store_open_loads = 0;

  function automatic void store_compare(input string group, input int index, input logic [47:0] value,
                                        input logic [47:0] held, input logic [47:0] loaded, input bit loads);
    if (!store_loads.exists(group)) begin
      store_loads[group] = 0;
      store_holds[group] = 0;
    end
    if (loads ? value !== loaded : value !== held) begin
      if (!loads && !check_holds) begin
        store_open_loads++;
      end else begin
        store_errors++;
        if (store_errors <= 5) begin
          $display("FAIL cycle %0d: %s %0d %s (%h, held %h, input %h)", cycle, group, index,
                   loads ? "did not load" : "changed without a write", value, held, loaded);
        end
      end
    end else if (held !== loaded) begin
      if (loads) store_loads[group]++;
      else if (check_holds) store_holds[group]++;
    end
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      store_armed = 1'b0;
      hit_position = 0;
      header_position = 0;
    end else begin
      if (store_armed) begin
        for (int e = 0; e < FRAMER_HIT_CREDITS; e++) begin
          store_compare("hit entry", e, dut.hit_store[e], hit_held[e], hit_loaded[e], hit_loads[e]);
        end
        for (int e = 0; e < FRAMER_HEADER_CREDITS; e++) begin
          store_compare("header entry", e, 48'({dut.header_time[e], dut.header_word[e]}), 48'(header_held[e]),
                        48'(header_loaded[e]), header_loads[e]);
          store_compare("header CRC", e, 48'(dut.header_crc[e]), 48'(crc_held[e]), 48'(crc_loaded[e]), crc_loads[e]);
        end
        store_compare("running CRC", 0, 48'(dut.receive_crc), 48'(running_held), 48'(running_loaded), running_loads);
      end

      // an entry that no write selects is compared against this cycle's first hit, which it must not take
      for (int e = 0; e < FRAMER_HIT_CREDITS; e++) begin
        hit_held[e] = dut.hit_store[e];
        hit_loaded[e] = xfer_hit_valid[0] ? xfer_hit[0] : hit_held[e];
        hit_loads[e] = 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (xfer_hit_valid[h]) begin
          hit_loaded[hit_position] = xfer_hit[h];
          hit_loads[hit_position] = 1'b1;
          hit_position = (hit_position + 1) % FRAMER_HIT_CREDITS;
        end
      end
      // header 0 takes the write position, header 1 the one after any header 0, and the transfer's hits
      // belong to header 0's frame or to the newest frame before the transfer
      begin
        int first_entry;
        int second_entry;
        int receive_entry;
        first_entry = header_position;
        second_entry = (header_position + int'(xfer_header_valid[0])) % FRAMER_HEADER_CREDITS;
        receive_entry = xfer_header_valid[0] ? header_position
                                             : (header_position + FRAMER_HEADER_CREDITS - 1) % FRAMER_HEADER_CREDITS;
        for (int e = 0; e < FRAMER_HEADER_CREDITS; e++) begin
          header_held[e] = {dut.header_time[e], dut.header_word[e]};
          header_loaded[e] = xfer_header_valid[0] ? {xfer_time[0], xfer_count[0], xfer_overflow[0]}
                             : xfer_header_valid[1] ? {xfer_time[1], xfer_count[1], xfer_overflow[1]} : header_held[e];
          header_loads[e] = 1'b0;
          crc_held[e] = dut.header_crc[e];
          crc_loaded[e] = dut.frame_received ? dut.crc_next : dut.second_received ? xfer_second_crc : crc_held[e];
          crc_loads[e] = 1'b0;
        end
        if (xfer_header_valid[0]) begin
          header_loaded[first_entry] = {xfer_time[0], xfer_count[0], xfer_overflow[0]};
          header_loads[first_entry] = 1'b1;
        end
        if (xfer_header_valid[1]) begin
          header_loaded[second_entry] = {xfer_time[1], xfer_count[1], xfer_overflow[1]};
          header_loads[second_entry] = 1'b1;
        end
        if (dut.frame_received) begin
          crc_loaded[receive_entry] = dut.crc_next;
          crc_loads[receive_entry] = 1'b1;
        end
        if (dut.second_received) begin
          crc_loaded[second_entry] = xfer_second_crc;
          crc_loads[second_entry] = 1'b1;
        end
        header_position = (header_position + int'(xfer_header_valid[0]) + int'(xfer_header_valid[1]))
                          % FRAMER_HEADER_CREDITS;
      end
      running_held = dut.receive_crc;
      running_loaded = xfer_header_valid[1] ? xfer_second_crc : dut.crc_next;
      running_loads = xfer_header_valid != 2'b00 || xfer_hit_valid[0];
      store_armed = 1'b1;
    end
  end

  task automatic check_stores();
    foreach (store_loads[group]) begin
      if (check_holds) begin
        $display("GATE %-12s %6d loads, %6d holds", group, store_loads[group], store_holds[group]);
      end else begin
        $display("GATE %-12s %6d loads", group, store_loads[group]);
      end
      check(store_loads[group] > 0, $sformatf("%s never loaded a new value", group));
      // the running CRC's input equals its value while it holds
      if (check_holds && group != "running CRC") begin
        check(store_holds[group] > 0, $sformatf("%s never held against a new input", group));
      end
    end
    if (!check_holds) begin
      $display("GATE %0d loads in place of a hold with every gate open", store_open_loads);
    end
    check(store_errors == 0, $sformatf("%0d wrong loads or holds of the stores", store_errors));
  endtask

  // SCENARIOS
  int unsigned seed = 1;

  function automatic logic [47:0] random_hit();
    return {$urandom(), $urandom()};
  endfunction

  task automatic offer(input int count, input int delay);
    closure_ready.push_back(cycle + delay);
    closure_time.push_back(16'($urandom()));
    closure_count.push_back(6'(count));
    closure_overflow.push_back(10'($urandom()));
    for (int n = 0; n < count; n++) begin
      closure_hits.push_back(random_hit());
    end
  endtask

  // Offers a list of closures, waits for their frames and checks the scenario's totals.
  task automatic scenario(input string name, input int sizes[$], input int gaps[$], input int limit);
    int first_frame;
    int first_good;
    int first_events;
    int first_errors;
    int delay;
    int waited;
    first_frame = frames_decoded;
    first_good = frames_good;
    first_events = frame_events;
    first_errors = errors;
    delay = 0;
    foreach (sizes[i]) begin
      delay += gaps[i];
      offer(sizes[i], delay);
    end
    waited = 0;
    while (frames_decoded < first_frame + sizes.size() && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    repeat (12) @(posedge clock);
    check(frames_decoded == first_frame + sizes.size(), $sformatf("%s: %0d of %0d frames seen", name, frames_decoded - first_frame, sizes.size()));
    check(frames_good == first_good + sizes.size(), $sformatf("%s: frames correct", name));
    check(frame_events == first_events + sizes.size(), $sformatf("%s: frame_event pulses", name));
    check(!in_frame && hit_credits == FRAMER_HIT_CREDITS && header_credits == FRAMER_HEADER_CREDITS, $sformatf("%s: credits back", name));
    check(errors == first_errors, $sformatf("%s: no errors", name));
  endtask

  // Throughput of a backlog of equal frames, in hits per cycle, measured between two frame starts.
  task automatic backlog(input int size, input int frames, input real hit_goal, input real frame_goal);
    int sizes[$];
    int gaps[$];
    int start_cycle;
    int end_cycle;
    int first_frame;
    real rate;
    real frame_rate;
    for (int i = 0; i < frames; i++) begin
      sizes.push_back(size);
      gaps.push_back(0);
    end
    first_frame = frames_decoded;
    fork
      scenario($sformatf("backlog of %0d-hit frames", size), sizes, gaps, 200 * frames);
      begin
        wait (frames_decoded == first_frame + 4);
        start_cycle = cycle;
        wait (frames_decoded == first_frame + frames - 4);
        end_cycle = cycle;
      end
    join
    frame_rate = real'(frames - 8) / real'(end_cycle - start_cycle);
    rate = frame_rate * size;
    $display("backlog of %0d-hit frames: %.3f hits and %.3f frames a cycle", size, rate, frame_rate);
    check(rate >= hit_goal && frame_rate >= frame_goal, $sformatf("backlog of %0d-hit frames below %.3f hits or %.3f frames a cycle", size, hit_goal, frame_goal));
    // the table's rate, four words a cycle, within the cycle that the measurement can miss
    check(frame_rate >= 0.99 * 4.0 / real'(3 * size + 3),
          $sformatf("backlog of %0d-hit frames below %.3f frames a cycle", size, 4.0 / real'(3 * size + 3)));
  endtask

  initial begin
    int sizes[$];
    int gaps[$];
    int set[$];
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_part=%d", fault_part));
    if ($test$plusargs("scan_enable")) begin
      scan_enable = 1'b1;
      check_holds = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set = '{0, 1, 2, 3, 12, 48};
    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);

    // back to back, both orders
    sizes = set;
    gaps = '{0, 0, 0, 0, 0, 0};
    scenario("sizes 0 1 2 3 12 48 back to back", sizes, gaps, 2000);
    sizes = '{48, 12, 3, 2, 1, 0};
    scenario("sizes 48 12 3 2 1 0 back to back", sizes, gaps, 2000);

    // one at a time with idle links between
    gaps = '{0, 30, 30, 30, 30, 30};
    sizes = set;
    scenario("sizes 0 1 2 3 12 48 with idle gaps", sizes, gaps, 2000);

    // closures arriving while the previous frame is on the links
    for (int gap = 1; gap <= 12; gap++) begin
      sizes.delete();
      gaps.delete();
      foreach (set[i]) begin
        foreach (set[j]) begin
          sizes.push_back(set[i]);
          gaps.push_back(gap);
          sizes.push_back(set[j]);
          gaps.push_back(0);
        end
      end
      scenario($sformatf("pairs with gap %0d", gap), sizes, gaps, 20000);
    end

    // random sizes and gaps
    sizes.delete();
    gaps.delete();
    for (int i = 0; i < 300; i++) begin
      sizes.push_back(($urandom() % 4 == 0) ? set[$urandom() % 6] : int'($urandom() % 49));
      gaps.push_back(($urandom() % 3 == 0) ? 0 : int'($urandom() % 16));
    end
    scenario("random sizes and gaps", sizes, gaps, 40000);

    // throughput with the drain backlogged
    // One hit a cycle is the specification's 155 Mhit/s, and a bucket closes every 3.875 cycles.
    backlog(3, 40, 1.0, 0.258);
    backlog(4, 40, 1.06, 0.258);
    backlog(48, 16, 1.30, 0.0);
    backlog(0, 40, 0.0, 0.258);
    backlog(1, 40, 0.0, 0.258);
    backlog(2, 40, 0.0, 0.258);
    backlog(12, 20, 1.0, 0.0);
    foreach (shapes[shape]) begin
      $display("transfer with %s: %0d", shape, shapes[shape]);
    end
    check(shapes.exists("1 hits, header") && shapes.exists("header, 0 hits, header"), "every transfer shape sent");

    check_stores();
    $display("longest drain read to link register: %0d cycles", worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "framer bench failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "framer bench timed out");
  end

endmodule
