// Frame builder that packs drain transfers into CRC-protected frames on the four links.
module eoc_framer
  import eoc_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic [1:0]       xfer_header_valid,   // header 0 comes before the hits, header 1 after them
  input  logic [1:0][15:0] xfer_time,
  input  logic [1:0][5:0]  xfer_count,
  input  logic [1:0][9:0]  xfer_overflow,
  input  logic [1:0]       xfer_hit_valid,
  input  logic [1:0][47:0] xfer_hit,
  input  logic [15:0]      xfer_crc_part,
  input  logic [15:0]      xfer_second_crc,     // CRC of header 1
  output logic [1:0]       framer_hit_credit,
  output logic [1:0]       framer_header_credit,
  output logic [3:0][15:0] link_data,
  output logic [3:0]       link_frame,
  output logic [1:0]       frame_event          // frames started
);

  localparam int HIT_DEPTH = FRAMER_HIT_CREDITS;
  localparam int HEADER_DEPTH = FRAMER_HEADER_CREDITS;
  localparam int HIT_INDEX_BITS = $clog2(HIT_DEPTH);
  localparam int HIT_FILL_BITS = $clog2(HIT_DEPTH + 1);
  localparam int HEADER_FILL_BITS = $clog2(HEADER_DEPTH + 1);

  // Drain read edge (D0) to the edge that writes the hit buffer (D4), and the limit to the link registers
  localparam int READ_TO_BUFFER = 4;
  localparam int READ_TO_LINK = 7;

  typedef logic [HIT_INDEX_BITS-1:0] hit_index_t;
  typedef logic [HEADER_DEPTH-1:0] header_entry_t;   // one-hot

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

  function automatic header_entry_t header_next(input header_entry_t entry);
    return {entry[HEADER_DEPTH-2:0], entry[HEADER_DEPTH-1]};
  endfunction

  function automatic header_entry_t header_before(input header_entry_t entry);
    return {entry[0], entry[HEADER_DEPTH-1:1]};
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
  header_entry_t                 header_write;
  header_entry_t                 header_read;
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
  logic                second_received;
  header_entry_t       receive_slot;   // entry of the frame that the transfer's hits belong to
  header_entry_t       second_slot;    // entry of header 1
  logic [1:0]          headers_in;

  assign hits_in = {1'b0, xfer_hit_valid[0]} + {1'b0, xfer_hit_valid[1]};
  assign headers_in = {1'b0, xfer_header_valid[0]} + {1'b0, xfer_header_valid[1]};
  assign receive_base = xfer_header_valid[0] ? xfer_count[0] : receive_left;
  assign receive_next = receive_base - {4'd0, hits_in};

  // The drain gives the CRC part of each transfer one cycle ahead (D3): with header 0, the whole CRC of
  // that header and the transfer's hits; without it, the CRC of its hits from a zero state. The CRC is
  // linear, so the running CRC only advances over the transfer's hits and takes the part in. Header 1
  // comes with its own CRC and restarts the running CRC.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc_advance_one[j] = ^(receive_crc & ADVANCE_ONE[j]);
      crc_advance_two[j] = ^(receive_crc & ADVANCE_TWO[j]);
    end
    case ({xfer_header_valid[0], xfer_hit_valid[1], xfer_hit_valid[0]})
      3'b111, 3'b101, 3'b100: crc_next = xfer_crc_part;
      3'b011: crc_next = crc_advance_two ^ xfer_crc_part;
      3'b001: crc_next = crc_advance_one ^ xfer_crc_part;
      default: crc_next = receive_crc;
    endcase
  end

  assign frame_received = (xfer_header_valid[0] || hits_in != 2'd0) && receive_next == 6'd0;
  assign second_received = xfer_header_valid[1] && xfer_count[1] == 6'd0;
  assign receive_slot = xfer_header_valid[0] ? header_write : header_before(header_write);
  assign second_slot = xfer_header_valid[0] ? header_next(header_write) : header_write;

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
  // Header 0 goes to the write entry and header 1 to the entry after the one that header 0 takes. The
  // write pointer is one-hot, and an entry's gate opens exactly for its write.
  logic                    header_any;
  logic                    header_both;
  logic [HEADER_DEPTH-1:0] header_here;

  assign header_any = xfer_header_valid != 2'b00;
  assign header_both = xfer_header_valid == 2'b11;

  for (genvar e = 0; e < HEADER_DEPTH; e++) begin : g_header_entry
    logic        header_entry_clock;
    logic        first_here;
    logic [15:0] bucket_time;
    logic [15:0] counts;

    assign first_here = xfer_header_valid[0] && header_write[e];
    assign header_here[e] = (header_any && header_write[e]) || (header_both && header_write[(e + HEADER_DEPTH - 1) % HEADER_DEPTH]);

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (header_here[e]),
      .test_enable(scan_enable),
      .gated_clock(header_entry_clock)
    );

    always_ff @(posedge header_entry_clock) begin
      bucket_time <= first_here ? xfer_time[0] : xfer_time[1];
      counts <= first_here ? {xfer_count[0], xfer_overflow[0]} : {xfer_count[1], xfer_overflow[1]};
    end

    assign header_time[e] = bucket_time;
    assign header_word[e] = counts;
  end

  // A frame's CRC is written when its last hit arrives, which is too deep a condition for the gate. So an
  // entry's gate opens for its header and until the entry is complete, and the write stays exact. An
  // empty frame behind header 1 takes that header's CRC.
  for (genvar e = 0; e < HEADER_DEPTH; e++) begin : g_header_crc
    logic        header_crc_clock;
    logic [15:0] crc;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (header_here[e] || !header_complete[e]),
      .test_enable(scan_enable),
      .gated_clock(header_crc_clock)
    );

    always_ff @(posedge header_crc_clock) begin
      if (frame_received && receive_slot[e]) begin
        crc <= crc_next;
      end else if (second_received && second_slot[e]) begin
        crc <= xfer_second_crc;
      end
    end

    assign header_crc[e] = crc;
  end

  // LINK SEQUENCER (D5)
  // The four positions are filled in order, and a frame starts at the first free position once its
  // header is buffered. The drain's pacing places every header in the cycle in which it arrives or the
  // next, so the header never waits for a position that the drain counted, and brings each hit and
  // CRC by the position that it takes. Two frames can start in a cycle, the first of them empty.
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
        if ((f == 0) ? header_read[e] : header_read[(e + HEADER_DEPTH - 1) % HEADER_DEPTH]) begin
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
  logic [1:0]       frames_started;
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
    frames_started = 2'd0;
    word_missing = 1'b0;
    link_data_next = '0;
    link_frame_next = '0;
    for (int p = 0; p < 4; p++) begin
      frame_select = frames_closed != 2'd0;
      hit_select = hits_sent != 2'd0;
      start = !frame_open_next && frame_view_present[frame_select];
      if (start) begin
        link_data_next[p] = frame_view_time[frame_select];
        link_frame_next[p] = 1'b1;
        frames_started = frames_started + 2'd1;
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

  // CONTROL REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_write <= HIT_DEPTH'(1);
      hit_read <= '0;
      hit_fill <= '0;
      header_write <= HEADER_DEPTH'(1);
      header_read <= HEADER_DEPTH'(1);
      header_fill <= '0;
      header_complete <= '0;
      receive_left <= '0;
      frame_open <= 1'b0;
      count_sent <= 1'b0;
      hit_phase <= 2'd0;
      hits_left <= '0;
      framer_hit_credit <= 2'd0;
      framer_header_credit <= 2'd0;
      frame_event <= 2'd0;
    end else begin
      if (hits_in == 2'd1) begin
        hit_write <= {hit_write[HIT_DEPTH-2:0], hit_write[HIT_DEPTH-1]};
      end else if (hits_in == 2'd2) begin
        hit_write <= {hit_write[HIT_DEPTH-3:0], hit_write[HIT_DEPTH-1:HIT_DEPTH-2]};
      end
      hit_read <= hit_step(hit_read, hits_sent);
      hit_fill <= hit_fill + HIT_FILL_BITS'(hits_in) - HIT_FILL_BITS'(hits_sent);
      if (headers_in == 2'd1) begin
        header_write <= header_next(header_write);
      end else if (headers_in == 2'd2) begin
        header_write <= header_next(header_next(header_write));
      end
      for (int e = 0; e < HEADER_DEPTH; e++) begin
        if ((frame_received && receive_slot[e]) || (second_received && second_slot[e])) begin
          header_complete[e] <= 1'b1;
        end else if (header_here[e]) begin
          header_complete[e] <= 1'b0;
        end
      end
      if (frames_closed == 2'd1) begin
        header_read <= header_next(header_read);
      end else if (frames_closed == 2'd2) begin
        header_read <= header_next(header_next(header_read));
      end
      header_fill <= header_fill + HEADER_FILL_BITS'(headers_in) - HEADER_FILL_BITS'(frames_closed);
      receive_left <= xfer_header_valid[1] ? xfer_count[1] : receive_next;
      frame_open <= frame_open_next;
      count_sent <= count_sent_next;
      hit_phase <= hit_phase_next;
      hits_left <= hits_left_next;
      framer_hit_credit <= hits_sent;
      framer_header_credit <= frames_closed;
      frame_event <= frames_started;
    end
  end

  // RUNNING CRC
  // Without a header or a first hit the next CRC is the running one, so the gate follows those.
  logic receive_crc_clock;

  eoc_clock_gate u_gate_receive_crc (
    .clock      (clock),
    .enable     (xfer_header_valid != 2'b00 || xfer_hit_valid[0]),
    .test_enable(scan_enable),
    .gated_clock(receive_crc_clock)
  );

  always_ff @(posedge receive_crc_clock or negedge reset_n) begin
    if (!reset_n) begin
      receive_crc <= '0;
    end else begin
      receive_crc <= xfer_header_valid[1] ? xfer_second_crc : crc_next;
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
    !(xfer_header_valid[0] && receive_left != 6'd0) && !(xfer_header_valid[1] && receive_next != 6'd0))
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
    32'(header_fill) + 32'(headers_in) - 32'(frames_closed) <= HEADER_DEPTH)
    else $error("header buffer overflow");

  header_pointers_one_hot: assert property (@(posedge clock) disable iff (!checks_armed)
    $onehot(header_write) && $onehot(header_read))
    else $error("header pointer is not one-hot");
`endif

endmodule
