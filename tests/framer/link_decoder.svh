// Link decoder and frame checker shared by the store testbenches.

  // EXPECTED FRAMES, pushed as the drain model issues them
  logic [15:0] expect_time[$];
  logic [5:0]  expect_count[$];
  logic [9:0]  expect_overflow[$];
  logic [47:0] expect_hits[$];
  int          expect_read[$];     // D0 edge of each hit

  // Reference CRC-16/CCITT-FALSE, written bytewise to be independent of the design's bitwise form
  function automatic logic [15:0] reference_crc_from(input logic [15:0] start, input logic [15:0] words[$]);
    logic [15:0] crc;
    logic [7:0]  value;
    crc = start;
    foreach (words[i]) begin
      for (int half = 1; half >= 0; half--) begin
        value = words[i][half*8 +: 8];
        crc = crc ^ {value, 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (crc[15]) begin
            crc = {crc[14:0], 1'b0} ^ 16'h1021;
          end else begin
            crc = {crc[14:0], 1'b0};
          end
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] reference_crc(input logic [15:0] words[$]);
    return reference_crc_from(16'hFFFF, words);
  endfunction

  // LINK DECODER
  bit          in_frame = 0;
  logic [15:0] frame_words[$];
  int          frame_length = 0;
  int          frames_decoded = 0;
  int          frames_good = 0;
  int          frame_events = 0;
  int          idle_positions = 0;
  int          busy_positions = 0;
  int          worst_latency = 0;

  task automatic finish_frame();
    bit ok;
    logic [15:0] body[$];
    logic [47:0] hit;
    int count;
    ok = 1;
    frames_decoded++;
    if (expect_time.size() == 0) begin
      error("frame without an issued closure");
      return;
    end
    count = int'(frame_words[1][15:10]);
    if (frame_words[0] != expect_time[0]) ok = 0;
    if (frame_words[1] != {expect_count[0], expect_overflow[0]}) ok = 0;
    for (int n = 0; n < count; n++) begin
      hit = expect_hits.pop_front();
      if (frame_words[2 + 3*n] != hit[47:32] || frame_words[3 + 3*n] != hit[31:16] || frame_words[4 + 3*n] != hit[15:0]) begin
        ok = 0;
      end
    end
    for (int w = 0; w < frame_length - 1; w++) begin
      body.push_back(frame_words[w]);
    end
    if (frame_words[frame_length - 1] != reference_crc(body)) begin
      ok = 0;
      $display("       CRC %h, expected %h", frame_words[frame_length - 1], reference_crc(body));
    end
    if (!ok) begin
      error($sformatf("frame %0d (time %h, %0d hits) differs", frames_decoded, expect_time[0], expect_count[0]));
    end else begin
      frames_good++;
    end
    void'(expect_time.pop_front());
    void'(expect_count.pop_front());
    void'(expect_overflow.pop_front());
  endtask

  always @(negedge clock) begin
    int latency;
    if (reset_n) begin
      frame_events += int'(frame_event);
      for (int p = 0; p < 4; p++) begin
        if (!in_frame) begin
          if (link_frame[p]) begin
            in_frame = 1;
            frame_words.delete();
            frame_words.push_back(link_data[p]);
            frame_length = 0;
            busy_positions++;
          end else begin
            idle_positions++;
            if (link_data[p] != 16'h0000) error($sformatf("idle position on link %0d carries %h", p, link_data[p]));
          end
        end else begin
          busy_positions++;
          if (link_frame[p]) error($sformatf("strobe inside a frame on link %0d", p));
          frame_words.push_back(link_data[p]);
          if (frame_words.size() == 2) begin
            frame_length = 3 * int'(link_data[p][15:10]) + 3;
          end
          if (frame_words.size() >= 5 && frame_words.size() < frame_length && (frame_words.size() - 5) % 3 == 0) begin
            // cycle has already stepped past the edge that loaded the link registers
            latency = cycle - 1 - expect_read.pop_front();
            if (latency > worst_latency) worst_latency = latency;
            if (latency > READ_TO_LINK) error($sformatf("hit took %0d cycles from its read to the links", latency));
          end
          if (frame_words.size() == frame_length) begin
            finish_frame();
            in_frame = 0;
          end
        end
      end
    end
  end
