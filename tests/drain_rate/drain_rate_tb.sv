// Link rate of the drain and framer behind a model of slot allocation's closure offer and the banks.
`timescale 1ns / 1ps

module drain_rate_tb;
  import eoc_pkg::*;

  localparam real PERIOD = 6.451;
  localparam int READ_TO_LINK = 7;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_enable = 1'b0;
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
  logic [1:0]        framer_hit_credit;
  logic [1:0]        framer_header_credit;
  logic [3:0][15:0]  link_data;
  logic [3:0]        link_frame;
  logic [1:0]        frame_event;

  eoc_drain u_drain (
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

  eoc_framer u_framer (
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

  // RESULTS
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(input bit ok, input string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  always @(posedge clock) cycle <= cycle + 1;

  `include "link_decoder.svh"

  // BANKS
  // Slot s of bucket b lies in bank (s + b) mod 12 at word 4b + s div 12. The SRAM takes the address at
  // the edge that ends its read cycle and the read register takes the data at the next edge.
  logic [47:0] memory [12][256];
  logic [11:0][47:0] sram_out = '0;

  always @(posedge clock) begin
    for (int bank = 0; bank < 12; bank++) begin
      if (read_enable[bank]) begin
        sram_out[bank] <= memory[bank][read_word[bank]];
        expect_read.push_back(cycle);
      end
    end
    read_data <= sram_out;
  end

  // CLOSURE SOURCE
  // Closures wait in time order, each from its own ready cycle on, as behind the start guard. The head
  // and the closure after it are offered from registers, as slot allocation does. A closure's hits are
  // written to the banks when it comes within those two, which its bucket's earlier closure has left.
  typedef struct {
    int          ready;
    logic [15:0] bucket_time;
    logic [5:0]  count;
    logic [9:0]  overflow;
    logic [47:0] hits[$];
    bit          stored;
  } closure_t;

  closure_t   waiting[$];
  logic [15:0] next_time = 16'd100;
  int          taken = 0;
  int          released = 0;

  task automatic add_closure(input int count, input int ready);
    closure_t item;
    item.ready = ready;
    item.bucket_time = next_time;
    item.count = 6'(count);
    item.overflow = 10'($urandom());
    item.stored = 0;
    for (int n = 0; n < count; n++) begin
      item.hits.push_back({$urandom(), $urandom()});
    end
    waiting.push_back(item);
    next_time++;
  endtask

  function automatic void store_hits(inout closure_t item);
    int bucket;
    bucket = int'(item.bucket_time[5:0]);
    foreach (item.hits[s]) begin
      memory[(s + bucket) % 12][4 * bucket + s / 12] = item.hits[s];
    end
    item.stored = 1;
  endfunction

  function automatic void take_closure();
    closure_t item;
    item = waiting.pop_front();
    expect_time.push_back(item.bucket_time);
    expect_count.push_back(item.count);
    expect_overflow.push_back(item.overflow);
    foreach (item.hits[n]) expect_hits.push_back(item.hits[n]);
    taken++;
  endfunction

  always @(posedge clock) begin
    logic offer;
    if (!reset_n) begin
      closure_valid <= '0;
    end else begin
      if (closure_take[0] && !closure_valid[0]) error("take without an offer");
      if (closure_take[1] && !(closure_take[0] && closure_valid[1])) error("second take without the first or an offer");
      if (bucket_release[1] && !bucket_release[0]) error("second release without the first");
      if (closure_take[0]) take_closure();
      if (closure_take[1]) take_closure();
      released += int'(bucket_release[0]) + int'(bucket_release[1]);
      if (released > taken) error("release of a closure not taken");
      for (int k = 0; k < 2 && k < waiting.size(); k++) begin
        if (!waiting[k].stored) store_hits(waiting[k]);
      end
      offer = 1'b1;
      for (int k = 0; k < 2; k++) begin
        offer = offer && waiting.size() > k && waiting[k].ready <= cycle + 1;
        closure_valid[k] <= offer;
        if (waiting.size() > k) begin
          closure_bucket[k] <= waiting[k].bucket_time[5:0];
          closure_time[k] <= waiting[k].bucket_time;
          closure_count[k] <= waiting[k].count;
          closure_overflow[k] <= waiting[k].overflow;
        end
      end
    end
  end

  // LINK POSITIONS
  // Counts the positions of the links, from the first frame of a scenario to the end of its last one,
  // that carry no frame word.
  bit track = 0;
  bit tracking = 0;
  int track_frames = 0;
  int span_frames = 0;
  int span_idle = 0;
  int span_positions = 0;
  int span_first_idle = -1;
  bit word_open = 0;
  int word_index = 0;
  int word_length = 0;

  always @(negedge clock) begin
    if (reset_n) begin
      for (int p = 0; p < 4; p++) begin
        if (link_frame[p]) begin
          word_open = 1;
          word_index = 0;
          word_length = 3;
          if (track && !tracking) begin
            tracking = 1;
            span_frames = 0;
            span_idle = 0;
            span_positions = 0;
            span_first_idle = -1;
          end
        end
        if (tracking) begin
          span_positions++;
          if (!word_open) begin
            span_idle++;
            if (span_first_idle < 0) span_first_idle = cycle;
          end
        end
        if (word_open) begin
          if (word_index == 1) word_length = 3 * int'(link_data[p][15:10]) + 3;
          word_index++;
          if (word_index == word_length) begin
            word_open = 0;
            if (tracking) span_frames++;
            if (tracking && span_frames == track_frames) begin
              tracking = 0;
              track = 0;
            end
          end
        end
      end
    end
  end

  // SCENARIOS
  // Closures of the given sizes, ready at the given cycles from now. The scenario ends with its last
  // frame, and the idle positions between its first frame and that are counted.
  task automatic scenario(input string name, input int sizes[$], input int ready[$], input bit expect_full,
                          output int idle, output int positions);
    int first_frame;
    int first_good;
    int first_events;
    int first_errors;
    int words;
    int waited;
    first_frame = frames_decoded;
    first_good = frames_good;
    first_events = frame_events;
    first_errors = errors;
    words = 0;
    track_frames = sizes.size();
    track = 1;
    foreach (sizes[i]) begin
      add_closure(sizes[i], cycle + ready[i]);
      words += 3 * sizes[i] + 3;
    end
    waited = 0;
    while ((frames_decoded < first_frame + sizes.size() || track) && waited < 200 * sizes.size() + 1000) begin
      @(posedge clock);
      waited++;
    end
    repeat (20) @(posedge clock);
    idle = span_idle;
    positions = span_positions;
    check(frames_decoded == first_frame + sizes.size(), $sformatf("%s: %0d of %0d frames seen", name,
                                                                  frames_decoded - first_frame, sizes.size()));
    check(frames_good == first_good + sizes.size(), $sformatf("%s: frames and CRCs correct", name));
    check(frame_events == first_events + sizes.size(), $sformatf("%s: %0d frames counted by frame_event", name,
                                                                 frame_events - first_events));
    check(errors == first_errors, $sformatf("%s: no errors", name));
    check(released == taken && waiting.size() == 0, $sformatf("%s: every closure taken and released", name));
    if (expect_full) begin
      check(idle == 0 && positions == words, $sformatf("%s: %0d idle link positions between the frames (first in cycle %0d)",
                                                       name, idle, span_first_idle));
    end
  endtask

  // A backlog of equal closures: the links must carry their words at four a cycle.
  task automatic backlog(input int size, input int frames);
    int sizes[$];
    int ready[$];
    int idle;
    int positions;
    for (int i = 0; i < frames; i++) begin
      sizes.push_back(size);
      ready.push_back(0);
    end
    scenario($sformatf("backlog of %0d-hit closures", size), sizes, ready, 1, idle, positions);
    $display("RATE backlog of %0d-hit closures: %0d frames in %0d positions, %0d idle, %.3f link cycles a frame (table %.2f)",
             size, frames, positions, idle, real'(positions) / 4.0 / real'(frames), real'(3 * size + 3) / 4.0);
  endtask

  // Short closures ready one bunch period apart while long frames are on the links.
  task automatic burst(input string name, input int long_frames, input int short_sizes[$]);
    int sizes[$];
    int ready[$];
    int idle;
    int positions;
    for (int i = 0; i < long_frames; i++) begin
      sizes.push_back(48);
      ready.push_back(0);
    end
    foreach (short_sizes[i]) begin
      sizes.push_back(short_sizes[i]);
      ready.push_back(4 + (i * 31) / 8);
    end
    scenario(name, sizes, ready, 1, idle, positions);
    $display("RATE %s: %0d frames in %0d positions, %0d idle", name, sizes.size(), positions, idle);
  endtask

  initial begin
    int sizes[$];
    int ready[$];
    int idle;
    int positions;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);

    // short closures behind long frames
    burst("0 to 2 hits behind two 48-hit frames", 2, '{0, 1, 2, 0, 1, 2, 2, 1, 0, 0, 1, 2});
    burst("empty closures behind a 48-hit frame", 1, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    burst("1-hit closures behind a 48-hit frame", 1, '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1});
    burst("2-hit closures behind a 48-hit frame", 1, '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2});
    sizes.delete();
    for (int i = 0; i < 16; i++) sizes.push_back($urandom_range(2));
    burst("random 0 to 2 hits behind two 48-hit frames", 2, sizes);

    // backlogs of each size
    backlog(0, 40);
    backlog(1, 40);
    backlog(2, 40);
    backlog(3, 40);
    backlog(4, 40);
    backlog(12, 20);
    backlog(47, 8);
    backlog(48, 8);

    // a backlog of mixed sizes, and of every size from 0 to 48 in turn
    sizes.delete();
    ready.delete();
    for (int i = 0; i < 200; i++) begin
      sizes.push_back(($urandom_range(3) == 0) ? $urandom_range(48) : $urandom_range(5));
      ready.push_back(0);
    end
    scenario("backlog of mixed sizes", sizes, ready, 1, idle, positions);
    $display("RATE backlog of mixed sizes: 200 frames in %0d positions, %0d idle", positions, idle);
    sizes.delete();
    ready.delete();
    for (int i = 0; i <= 48; i++) begin
      sizes.push_back(i);
      sizes.push_back(48 - i);
      ready.push_back(0);
      ready.push_back(0);
    end
    scenario("backlog of every size", sizes, ready, 1, idle, positions);
    $display("RATE backlog of every size: 98 frames in %0d positions, %0d idle", positions, idle);

    // closures arriving at random, for the frame contents only
    sizes.delete();
    ready.delete();
    for (int i = 0; i < 300; i++) begin
      sizes.push_back(($urandom_range(3) == 0) ? $urandom_range(48) : $urandom_range(4));
      ready.push_back(i * 4 + $urandom_range(12));
    end
    scenario("random sizes and arrivals", sizes, ready, 0, idle, positions);

    $display("longest drain read to link register: %0d cycles", worst_latency);
    check(worst_latency <= READ_TO_LINK, "read to link bound");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "drain rate test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "drain rate test timed out");
  end

endmodule
