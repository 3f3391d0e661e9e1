// Frame builder that packs drain transfers into CRC-protected frames on the four links.
module eoc_framer
  import eoc_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             xfer_header_valid,
  input  logic [15:0]      xfer_time,
  input  logic [5:0]       xfer_count,
  input  logic [9:0]       xfer_overflow,
  input  logic [1:0]       xfer_hit_valid,
  input  logic [1:0][47:0] xfer_hit,
  input  logic [15:0]      xfer_crc_part,
  output logic [1:0]       framer_hit_credit,
  output logic             framer_header_credit,
  output logic [3:0][15:0] link_data,
  output logic [3:0]       link_frame,
  output logic             frame_event
);

  localparam int HIT_DEPTH = FRAMER_HIT_CREDITS;
  localparam int HEADER_DEPTH = FRAMER_HEADER_CREDITS;
  localparam int HIT_INDEX_BITS = $clog2(HIT_DEPTH);
  localparam int HIT_FILL_BITS = $clog2(HIT_DEPTH + 1);
  localparam int HEADER_INDEX_BITS = (HEADER_DEPTH > 1) ? $clog2(HEADER_DEPTH) : 1;
  localparam int HEADER_FILL_BITS = $clog2(HEADER_DEPTH + 1);

  // Drain read edge (D0) to the edge that writes the hit buffer (D4), and the limit to the link registers
  localparam int READ_TO_BUFFER = 4;
  localparam int READ_TO_LINK = 7;

  typedef logic [HIT_INDEX_BITS-1:0] hit_index_t;
  typedef logic [HEADER_INDEX_BITS-1:0] header_index_t;

  // CRC-16 0x1021, most significant bit first
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_hit(input logic [15:0] crc, input logic [47:0] hit);
    return crc_word(crc_word(crc_word(crc, hit[47:32]), hit[31:16]), hit[15:0]);
  endfunction

  // The running CRC's advance over one or two hits of zeros, as masks computed from the CRC at
  // elaboration: bit j of the advance is the XOR of the state bits under mask j.
  function automatic logic [15:0][15:0] advance_masks(input int hits);
    logic [15:0][15:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = 16'(1) << i;
      for (int h = 0; h < hits; h++) begin
        column = crc_hit(column, 48'd0);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][15:0] ADVANCE_ONE = advance_masks(1);
  localparam logic [15:0][15:0] ADVANCE_TWO = advance_masks(2);

  function automatic hit_index_t hit_step(input hit_index_t base, input logic [1:0] step);
    logic [HIT_INDEX_BITS:0] sum;
    sum = {1'b0, base} + {{(HIT_INDEX_BITS - 1){1'b0}}, step};
    if (sum >= (HIT_INDEX_BITS + 1)'(HIT_DEPTH)) begin
      sum = sum - (HIT_INDEX_BITS + 1)'(HIT_DEPTH);
    end
    return sum[HIT_INDEX_BITS-1:0];
  endfunction

  function automatic header_index_t header_step(input header_index_t base, input logic [1:0] step);
    logic [HEADER_INDEX_BITS+1:0] sum;
    sum = {2'b00, base} + {{HEADER_INDEX_BITS{1'b0}}, step};
    if (sum >= (HEADER_INDEX_BITS + 2)'(HEADER_DEPTH)) begin
      sum = sum - (HEADER_INDEX_BITS + 2)'(HEADER_DEPTH);
    end
    return sum[HEADER_INDEX_BITS-1:0];
  endfunction

  // BUFFERS
  logic [HIT_DEPTH-1:0][47:0]    hit_store;
  logic [HIT_DEPTH-1:0]          hit_write;      // one-hot
  hit_index_t                    hit_read;
  logic [HIT_FILL_BITS-1:0]      hit_fill;
  logic [HEADER_DEPTH-1:0][15:0] header_time;
  logic [HEADER_DEPTH-1:0][15:0] header_word;    // hit count and overflow count as sent
  logic [HEADER_DEPTH-1:0][15:0] header_crc;
  logic [HEADER_DEPTH-1:0]       header_complete; // every hit received, CRC known
  header_index_t                 header_write;
  header_index_t                 header_read;
  logic [HEADER_FILL_BITS-1:0]   header_fill;

  // RECEIVE AND CRC (D4)
  logic [5:0]          receive_left;   // hits still to come for the newest header
  logic [15:0]         receive_crc;
  logic [1:0]          hits_in;
  logic [5:0]          receive_base;
  logic [5:0]          receive_next;
  logic [15:0]         crc_advance_one;
  logic [15:0]         crc_advance_two;
  logic [15:0]         crc_next;
  logic                frame_received;
  header_index_t       receive_slot;

  assign hits_in = {1'b0, xfer_hit_valid[0]} + {1'b0, xfer_hit_valid[1]};
  assign receive_base = xfer_header_valid ? xfer_count : receive_left;
  assign receive_next = receive_base - {4'd0, hits_in};

  // The drain gives the CRC part of each transfer one cycle ahead (D3): with a header, the whole CRC of
  // the header and the transfer's hits; without one, the CRC of its hits from a zero state. The CRC is
  // linear, so the running CRC only advances over the transfer's hits and takes the part in.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc_advance_one[j] = ^(receive_crc & ADVANCE_ONE[j]);
      crc_advance_two[j] = ^(receive_crc & ADVANCE_TWO[j]);
    end
    case ({xfer_header_valid, xfer_hit_valid[1], xfer_hit_valid[0]})
      3'b111, 3'b101, 3'b100: crc_next = xfer_crc_part;
      3'b011: crc_next = crc_advance_two ^ xfer_crc_part;
      3'b001: crc_next = crc_advance_one ^ xfer_crc_part;
      default: crc_next = receive_crc;
    endcase
  end

  assign frame_received = (xfer_header_valid || hits_in != 2'd0) && receive_next == 6'd0;
  assign receive_slot = xfer_header_valid ? header_write : header_step(header_write, 2'(HEADER_DEPTH - 1));

  // HIT STORE
  // One gate per entry, opened by the transfer that writes it, so the entries need no hold mux. The
  // write pointer is one-hot to keep the gate enables one gate deep.
  for (genvar e = 0; e < HIT_DEPTH; e++) begin : g_hit_entry
    logic        hit_entry_clock;
    logic        first_here;
    logic        second_here;
    logic [47:0] content;

    assign first_here = hit_write[e];
    assign second_here = hit_write[(e + HIT_DEPTH - 1) % HIT_DEPTH];

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     ((xfer_hit_valid[0] && first_here) || (xfer_hit_valid[1] && second_here)),
      .test_enable(scan_enable),
      .gated_clock(hit_entry_clock)
    );

    always_ff @(posedge hit_entry_clock) begin
      content <= first_here ? xfer_hit[0] : xfer_hit[1];
    end

    assign hit_store[e] = content;
  end

  // HEADER STORE
  for (genvar e = 0; e < HEADER_DEPTH; e++) begin : g_header_entry
    logic        header_entry_clock;
    logic [15:0] bucket_time;
    logic [15:0] counts;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (xfer_header_valid && header_write == header_index_t'(e)),
      .test_enable(scan_enable),
      .gated_clock(header_entry_clock)
    );

    always_ff @(posedge header_entry_clock) begin
      bucket_time <= xfer_time;
      counts <= {xfer_count, xfer_overflow};
    end

    assign header_time[e] = bucket_time;
    assign header_word[e] = counts;
  end

  // A frame's CRC is written when its last hit arrives, which is too deep a condition for the gate. So an
  // entry's gate opens for its header and until the entry is complete, and the write stays exact.
  for (genvar e = 0; e < HEADER_DEPTH; e++) begin : g_header_crc
    logic        header_crc_clock;
    logic [15:0] crc;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     ((xfer_header_valid && header_write == header_index_t'(e)) || !header_complete[e]),
      .test_enable(scan_enable),
      .gated_clock(header_crc_clock)
    );

    always_ff @(posedge header_crc_clock) begin
      if (frame_received && receive_slot == header_index_t'(e)) begin
        crc <= crc_next;
      end
    end

    assign header_crc[e] = crc;
  end

  // LINK SEQUENCER (D5)
  // The four positions are filled in order. A frame starts once its header and first hit are
  // buffered (an empty frame once its CRC is known); the drain's pacing keeps it supplied from then on.
  logic [1:0][47:0]  hit_view;
  logic [1:0]        frame_view_present;
  logic [1:0][15:0]  frame_view_time;
  logic [1:0][15:0]  frame_view_word;
  logic [1:0][15:0]  frame_view_crc;
  logic [1:0]        frame_view_complete;

  // Read muxes as AND-OR over the entries, so an index past the end reads 0
  always_comb begin
    hit_view = '0;
    for (int e = 0; e < HIT_DEPTH; e++) begin
      if (hit_read == hit_index_t'(e)) begin
        hit_view[0] = hit_view[0] | hit_store[e];
      end
      if (hit_step(hit_read, 2'd1) == hit_index_t'(e)) begin
        hit_view[1] = hit_view[1] | hit_store[e];
      end
    end
  end

  always_comb begin
    frame_view_time = '0;
    frame_view_word = '0;
    frame_view_crc = '0;
    frame_view_complete = '0;
    for (int e = 0; e < HEADER_DEPTH; e++) begin
      for (int f = 0; f < 2; f++) begin
        if (header_step(header_read, 2'(f)) == header_index_t'(e)) begin
          frame_view_time[f] = frame_view_time[f] | header_time[e];
          frame_view_word[f] = frame_view_word[f] | header_word[e];
          frame_view_crc[f] = frame_view_crc[f] | header_crc[e];
          frame_view_complete[f] = frame_view_complete[f] | header_complete[e];
        end
      end
    end
  end

  assign frame_view_present[0] = header_fill != '0;
  assign frame_view_present[1] = header_fill > HEADER_FILL_BITS'(1);

  logic             frame_open;      // a frame is on the links
  logic             count_sent;      // its count word has gone out
  logic [1:0]       hit_phase;       // next word of the current hit
  logic [5:0]       hits_left;       // hits of the open frame not yet finished
  logic             frame_open_next;
  logic             count_sent_next;
  logic [1:0]       hit_phase_next;
  logic [5:0]       hits_left_next;
  logic [1:0]       hits_sent;
  logic [1:0]       frames_closed;
  logic             frame_started;
  logic             word_missing;
  logic [3:0][15:0] link_data_next;
  logic [3:0]       link_frame_next;

  always_comb begin
    logic start;
    logic frame_select;
    logic hit_select;
    frame_open_next = frame_open;
    count_sent_next = count_sent;
    hit_phase_next = hit_phase;
    hits_left_next = hits_left;
    hits_sent = 2'd0;
    frames_closed = 2'd0;
    frame_started = 1'b0;
    word_missing = 1'b0;
    link_data_next = '0;
    link_frame_next = '0;
    for (int p = 0; p < 4; p++) begin
      frame_select = frames_closed != 2'd0;
      hit_select = hits_sent != 2'd0;
      start = !frame_open_next && !frame_started && frame_view_present[frame_select]
              && (frame_view_complete[frame_select] || hit_fill > HIT_FILL_BITS'(hits_sent));
      if (start) begin
        link_data_next[p] = frame_view_time[frame_select];
        link_frame_next[p] = 1'b1;
        frame_started = 1'b1;
        frame_open_next = 1'b1;
        count_sent_next = 1'b0;
        hit_phase_next = 2'd0;
        hits_left_next = frame_view_word[frame_select][15:10];
      end else if (frame_open_next && !count_sent_next) begin
        link_data_next[p] = frame_view_word[frame_select];
        count_sent_next = 1'b1;
      end else if (frame_open_next && hits_left_next != 6'd0) begin
        if (hit_fill <= HIT_FILL_BITS'(hits_sent)) begin
          word_missing = 1'b1;
        end
        case (hit_phase_next)
          2'd0: link_data_next[p] = hit_view[hit_select][47:32];
          2'd1: link_data_next[p] = hit_view[hit_select][31:16];
          default: link_data_next[p] = hit_view[hit_select][15:0];
        endcase
        if (hit_phase_next == 2'd2) begin
          hit_phase_next = 2'd0;
          hits_left_next = hits_left_next - 6'd1;
          hits_sent = hits_sent + 2'd1;
        end else begin
          hit_phase_next = hit_phase_next + 2'd1;
        end
      end else if (frame_open_next) begin
        if (!frame_view_complete[frame_select]) begin
          word_missing = 1'b1;
        end
        link_data_next[p] = frame_view_crc[frame_select];
        frame_open_next = 1'b0;
        frames_closed = frames_closed + 2'd1;
      end
    end
  end

  // Two frames can close in one cycle (the second one empty), so one header credit may wait a cycle.
  logic       header_credit_pending;
  logic [1:0] header_credit_total;

  assign header_credit_total = frames_closed + {1'b0, header_credit_pending};

  // CONTROL REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_write <= HIT_DEPTH'(1);
      hit_read <= '0;
      hit_fill <= '0;
      header_write <= '0;
      header_read <= '0;
      header_fill <= '0;
      header_complete <= '0;
      receive_left <= '0;
      frame_open <= 1'b0;
      count_sent <= 1'b0;
      hit_phase <= 2'd0;
      hits_left <= '0;
      header_credit_pending <= 1'b0;
      framer_hit_credit <= 2'd0;
      framer_header_credit <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      if (hits_in == 2'd1) begin
        hit_write <= {hit_write[HIT_DEPTH-2:0], hit_write[HIT_DEPTH-1]};
      end else if (hits_in == 2'd2) begin
        hit_write <= {hit_write[HIT_DEPTH-3:0], hit_write[HIT_DEPTH-1:HIT_DEPTH-2]};
      end
      hit_read <= hit_step(hit_read, hits_sent);
      hit_fill <= hit_fill + HIT_FILL_BITS'(hits_in) - HIT_FILL_BITS'(hits_sent);
      if (xfer_header_valid) begin
        header_write <= header_step(header_write, 2'd1);
        header_complete[header_write] <= 1'b0;
      end
      if (frame_received) begin
        header_complete[receive_slot] <= 1'b1;
      end
      header_read <= header_step(header_read, frames_closed);
      header_fill <= header_fill + HEADER_FILL_BITS'(xfer_header_valid) - HEADER_FILL_BITS'(frames_closed);
      receive_left <= receive_next;
      frame_open <= frame_open_next;
      count_sent <= count_sent_next;
      hit_phase <= hit_phase_next;
      hits_left <= hits_left_next;
      header_credit_pending <= header_credit_total > 2'd1;
      framer_hit_credit <= hits_sent;
      framer_header_credit <= header_credit_total != 2'd0;
      frame_event <= frame_started;
    end
  end

  // RUNNING CRC
  // Without a header or a first hit the next CRC is the running one, so the gate follows those two.
  logic receive_crc_clock;

  eoc_clock_gate u_gate_receive_crc (
    .clock      (clock),
    .enable     (xfer_header_valid || xfer_hit_valid[0]),
    .test_enable(scan_enable),
    .gated_clock(receive_crc_clock)
  );

  always_ff @(posedge receive_crc_clock or negedge reset_n) begin
    if (!reset_n) begin
      receive_crc <= '0;
    end else begin
      receive_crc <= crc_next;
    end
  end

  // LINK OUTPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_data <= '0;
      link_frame <= '0;
    end else begin
      link_data <= link_data_next;
      link_frame <= link_frame_next;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // Edges each buffered hit has waited; the drain read was READ_TO_BUFFER edges before its write.
  logic [HIT_DEPTH-1:0]      hit_held;
  logic [HIT_DEPTH-1:0][2:0] hit_wait;
  logic [HIT_DEPTH-1:0]      hit_loaded;
  logic [HIT_DEPTH-1:0]      hit_finished;
  logic                      checks_armed;   // keeps reset_n off the assertions' sampled inputs

  always_comb begin
    for (int e = 0; e < HIT_DEPTH; e++) begin
      hit_loaded[e] = (xfer_hit_valid[0] && hit_write[e])
                      || (xfer_hit_valid[1] && hit_write[(e + HIT_DEPTH - 1) % HIT_DEPTH]);
      hit_finished[e] = (hits_sent != 2'd0 && hit_read == hit_index_t'(e))
                        || (hits_sent == 2'd2 && hit_step(hit_read, 2'd1) == hit_index_t'(e));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checks_armed <= 1'b0;
      hit_held <= '0;
      hit_wait <= '0;
    end else begin
      checks_armed <= 1'b1;
      for (int e = 0; e < HIT_DEPTH; e++) begin
        if (hit_loaded[e]) begin
          hit_held[e] <= 1'b1;
          hit_wait[e] <= 3'd1;
        end else if (hit_finished[e]) begin
          hit_held[e] <= 1'b0;
        end else if (hit_held[e] && hit_wait[e] != 3'd7) begin
          hit_wait[e] <= hit_wait[e] + 3'd1;
        end
      end
    end
  end

  for (genvar e = 0; e < HIT_DEPTH; e++) begin : g_read_to_link
    read_to_link: assert property (@(posedge clock) disable iff (!checks_armed)
      !(hit_held[e] && 32'(hit_wait[e]) > READ_TO_LINK - READ_TO_BUFFER))
      else $error("hit in buffer entry %0d more than %0d cycles from its drain read", e, READ_TO_LINK);
  end

  frame_has_every_word: assert property (@(posedge clock) disable iff (!checks_armed) !word_missing)
    else $error("started frame lacks a word");

  header_after_frame: assert property (@(posedge clock) disable iff (!checks_armed)
    !(xfer_header_valid && receive_left != 6'd0))
    else $error("header before the previous frame's last hit");

  hits_expected: assert property (@(posedge clock) disable iff (!checks_armed)
    !(hits_in != 2'd0 && receive_base < 6'(hits_in)))
    else $error("hit beyond the frame's count");

  write_one_hot: assert property (@(posedge clock) disable iff (!checks_armed) $onehot(hit_write))
    else $error("hit write pointer is not one-hot");

  hits_in_order: assert property (@(posedge clock) disable iff (!checks_armed) xfer_hit_valid != 2'b10)
    else $error("second hit without the first");

  hit_buffer_room: assert property (@(posedge clock) disable iff (!checks_armed)
    32'(hit_fill) + 32'(hits_in) - 32'(hits_sent) <= HIT_DEPTH)
    else $error("hit buffer overflow");

  header_buffer_room: assert property (@(posedge clock) disable iff (!checks_armed)
    32'(header_fill) + 32'(xfer_header_valid) - 32'(frames_closed) <= HEADER_DEPTH)
    else $error("header buffer overflow");

  header_credit_bound: assert property (@(posedge clock) disable iff (!checks_armed) header_credit_total != 2'd3)
    else $error("header credits pile up");
`endif

endmodule
