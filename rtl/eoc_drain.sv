// Drain: reads closed buckets two slots a cycle, paced to the link rate, into the framer.
module eoc_drain
  import eoc_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic [1:0]        closure_valid,      // the head closure and the one after it
  input  logic [1:0][5:0]   closure_bucket,
  input  logic [1:0][15:0]  closure_time,
  input  logic [1:0][5:0]   closure_count,
  input  logic [1:0][9:0]   closure_overflow,
  input  logic [1:0]        closure_empty,      // set only for a closure of no hit
  output logic [1:0]        closure_take,       // bit 1 only with bit 0
  output logic [1:0]        bucket_release,     // bit 1 only with bit 0
  output logic [11:0]       read_enable,
  output logic [11:0][7:0]  read_word,
  input  logic [11:0][47:0] read_data,
  output logic [1:0]        xfer_header_valid,  // header 0 comes before the hits, header 1 after them
  output logic [1:0][15:0]  xfer_time,
  output logic [1:0][5:0]   xfer_count,
  output logic [1:0][9:0]   xfer_overflow,
  output logic [1:0]        xfer_hit_valid,
  output logic [1:0][47:0]  xfer_hit,
  output logic [15:0]       xfer_crc_part,
  output logic [15:0]       xfer_second_crc,    // CRC of header 1
  input  logic [1:0]        framer_hit_credit,
  input  logic [1:0]        framer_header_credit
);

  // The links take four words a cycle; a hit costs three and a header three (its two words and the CRC).
  // Pacing to that rate, with eight words in hand at most, keeps each hit within seven cycles of its read.
  localparam int WORD_ALLOWANCE = 8;
  localparam int WORDS_PER_CYCLE = 4;
  localparam int WORDS_PER_HIT = 3;
  localparam int HEADER_CREDIT_BITS = $clog2(FRAMER_HEADER_CREDITS + 1);

  typedef logic [HEADER_CREDIT_BITS-1:0] header_credit_t;

  // PACING STATE
  logic [3:0]     words_in_hand;
  logic [3:0]     hit_credits;
  header_credit_t header_credits;

  // CLOSURE BEING READ
  logic [5:0] remaining;       // hits still to issue
  logic [3:0] next_bank;       // bank of the next slot
  logic [3:0] next_column;     // slot mod 12
  logic [1:0] next_row;        // slot div 12
  logic [5:0] bucket;

  // DECISION
  // A transfer holds at most two of the three-word items (headers and hits) within the allowance:
  // a header with up to one of its hits, one or two hits, the last hit of a closure and the next
  // closure's header, or an empty closure's header and the next closure's header. A header that
  // follows the transfer's hits goes in header slot 1, and its closure's reads start in the next cycle.
  logic [3:0]     words_now;
  logic [3:0]     hit_available;
  header_credit_t header_available;
  logic           start;             // the head starts and its reads may start with it
  logic           start_behind;      // the head starts beside the last read of the closure before it
  logic           start_second;      // the closure after an empty head starts too
  logic [1:0]     starts;
  logic [3:0]     words_after_header;
  logic [5:0]     to_issue;
  logic [1:0]     hits_now;
  logic [5:0]     issue_bucket;

  always_comb begin
    words_now = (words_in_hand + 4'(WORDS_PER_CYCLE) > 4'(WORD_ALLOWANCE)) ? 4'(WORD_ALLOWANCE) : words_in_hand + 4'(WORDS_PER_CYCLE);
    hit_available = hit_credits + 4'(framer_hit_credit);
    header_available = header_credits + header_credit_t'(framer_header_credit);

    start = (remaining == 6'd0) && closure_valid[0] && (header_available != '0) && (words_now >= 4'(WORDS_PER_HIT));
    start_behind = (remaining == 6'd1) && closure_valid[0] && (header_available != '0) && (hit_available != 4'd0)
                   && (words_now >= 4'(2 * WORDS_PER_HIT));
    start_second = start && closure_empty[0] && closure_valid[1] && (header_available >= header_credit_t'(2))
                   && (words_now >= 4'(2 * WORDS_PER_HIT));
    starts = 2'(start || start_behind) + 2'(start_second);
    words_after_header = start ? words_now - 4'(WORDS_PER_HIT) : words_now;
    to_issue = start ? closure_count[0] : remaining;
    issue_bucket = start ? closure_bucket[0] : bucket;

    hits_now = 2'd2;
    if (to_issue < 6'd2) begin
      hits_now = 2'(to_issue);
    end
    if (hit_available < 4'(hits_now)) begin
      hits_now = 2'(hit_available);
    end
    if (words_after_header < 4'd3) begin
      hits_now = 2'd0;
    end else if (words_after_header < 4'd6 && hits_now == 2'd2) begin
      hits_now = 2'd1;
    end
  end

  assign closure_take = {start_second, start || start_behind};

  // SLOT ADDRESSES
  logic [3:0] first_bank;
  logic [3:0] first_column;
  logic [1:0] first_row;
  logic [3:0] second_bank;
  logic [3:0] second_column;
  logic [1:0] second_row;
  logic [3:0] start_bank;
  logic [3:0] second_start_bank;

  always_comb begin
    // slot 0 of bucket b is in bank b mod 12
    start_bank = 4'(closure_bucket[0] % 6'd12);
    second_start_bank = 4'(closure_bucket[1] % 6'd12);
    first_bank = start ? start_bank : next_bank;
    first_column = start ? 4'd0 : next_column;
    first_row = start ? 2'd0 : next_row;
    second_bank = (first_bank == 4'd11) ? 4'd0 : first_bank + 4'd1;
    second_column = (first_column == 4'd11) ? 4'd0 : first_column + 4'd1;
    second_row = (first_column == 4'd11) ? first_row + 2'd1 : first_row;
  end

  // CLOSURE AND PACING UPDATE
  logic       last_issue;
  logic [1:0] release_next;
  logic [5:0] remaining_next;
  logic [5:0] bucket_next;

  assign last_issue = (start || remaining != 6'd0) && (to_issue == 6'(hits_now));
  assign release_next = {(start_behind && closure_count[0] == 6'd0) || (start_second && closure_count[1] == 6'd0), last_issue};

  always_comb begin
    if (start_behind) begin
      remaining_next = closure_count[0];
      bucket_next = closure_bucket[0];
    end else if (start_second) begin
      remaining_next = closure_count[1];
      bucket_next = closure_bucket[1];
    end else begin
      remaining_next = to_issue - 6'(hits_now);
      bucket_next = issue_bucket;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      words_in_hand <= 4'(WORD_ALLOWANCE);
      hit_credits <= 4'(FRAMER_HIT_CREDITS);
      header_credits <= header_credit_t'(FRAMER_HEADER_CREDITS);
      remaining <= '0;
      next_bank <= '0;
      next_column <= '0;
      next_row <= '0;
      bucket <= '0;
      bucket_release <= '0;
    end else begin
      words_in_hand <= words_now - 4'(WORDS_PER_HIT) * (4'(starts) + 4'(hits_now));
      hit_credits <= hit_available - 4'(hits_now);
      header_credits <= header_available - header_credit_t'(starts);
      remaining <= remaining_next;
      bucket <= bucket_next;
      bucket_release <= release_next;
      if (start_behind || start_second) begin
        next_bank <= start_behind ? start_bank : second_start_bank;
        next_column <= 4'd0;
        next_row <= 2'd0;
      end else if (hits_now == 2'd0) begin
        next_bank <= first_bank;
        next_column <= first_column;
        next_row <= first_row;
      end else if (hits_now == 2'd1) begin
        next_bank <= second_bank;
        next_column <= second_column;
        next_row <= second_row;
      end else if (hits_now == 2'd2) begin
        next_bank <= (second_bank == 4'd11) ? 4'd0 : second_bank + 4'd1;
        next_column <= (second_column == 4'd11) ? 4'd0 : second_column + 4'd1;
        next_row <= (second_column == 4'd11) ? second_row + 2'd1 : second_row;
      end
    end
  end

  // READ WORD LOAD FLAGS
  // The exact read decision is too deep for a gate enable. Each bank's read word gate opens instead on a
  // flag registered a cycle ahead, set while the closure being read has its next slot in this bank or
  // the one before it. A new closure can start in any bank, so every read word gate also opens while a
  // closure is offered to an idle drain.
  logic [3:0]       bank_after;
  logic [3:0]       bank_after_next;
  logic [BANKS-1:0] read_banks;        // banks that the closure being read can use next
  logic             issuing;           // a closure is being read
  logic             last_read;         // it has one read left
  logic             start_possible;
  logic             behind_possible;

  always_comb begin
    if (start_behind) begin
      bank_after = start_bank;
    end else if (start_second) begin
      bank_after = second_start_bank;
    end else if (hits_now == 2'd0) begin
      bank_after = first_bank;
    end else if (hits_now == 2'd1) begin
      bank_after = second_bank;
    end else begin
      bank_after = (second_bank == 4'd11) ? 4'd0 : second_bank + 4'd1;
    end
    bank_after_next = (bank_after == 4'd11) ? 4'd0 : bank_after + 4'd1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_banks <= '0;
      issuing <= 1'b0;
      last_read <= 1'b0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        read_banks[index] <= remaining_next != 6'd0 && (bank_after == 4'(index) || bank_after_next == 4'(index));
      end
      issuing <= remaining_next != 6'd0;
      last_read <= remaining_next == 6'd1;
    end
  end

  assign start_possible = closure_valid[0] && !issuing;
  assign behind_possible = (closure_valid[0] && last_read) || (closure_valid[1] && !issuing);

  // READ ISSUE REGISTER
  logic [1:0]       issue_valid;
  logic [1:0][3:0]  issue_bank;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= '0;
      issue_valid <= '0;
      issue_bank <= '0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        read_enable[index] <= (hits_now != 2'd0 && first_bank == 4'(index)) || (hits_now == 2'd2 && second_bank == 4'(index));
      end
      issue_valid <= {hits_now == 2'd2, hits_now != 2'd0};
      issue_bank <= {second_bank, first_bank};
    end
  end

  // READ WORDS
  for (genvar index = 0; index < BANKS; index++) begin : g_read_word
    logic       read_word_clock;
    logic [7:0] word;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (read_banks[index] || start_possible),
      .test_enable(scan_enable),
      .gated_clock(read_word_clock)
    );

    always_ff @(posedge read_word_clock or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else if (hits_now != 2'd0 && first_bank == 4'(index)) begin
        word <= {issue_bucket, first_row};
      end else if (hits_now == 2'd2 && second_bank == 4'(index)) begin
        word <= {issue_bucket, second_row};
      end
    end

    assign read_word[index] = word;
  end

  // HEADER ISSUE REGISTERS
  // Header 1 takes the head when it starts behind a closure that is still being read, and the closure
  // after the head when that starts as a second header.
  logic [1:0]       issue_header;
  logic [1:0][15:0] issue_time;
  logic [1:0][5:0]  issue_count;
  logic [1:0][9:0]  issue_overflow;
  logic [1:0]       issue_load;
  logic [1:0]       issue_open;
  logic [1:0]       issue_source;

  assign issue_load = {start_behind || start_second, start};
  assign issue_open = {behind_possible, start_possible};
  assign issue_source = {!issuing, 1'b0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_header <= '0;
    end else begin
      issue_header <= issue_load;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_header_issue
    logic        header_issue_clock;
    logic [15:0] bucket_time;
    logic [5:0]  count;
    logic [9:0]  overflow;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (issue_open[slot]),
      .test_enable(scan_enable),
      .gated_clock(header_issue_clock)
    );

    always_ff @(posedge header_issue_clock or negedge reset_n) begin
      if (!reset_n) begin
        bucket_time <= '0;
        count <= '0;
        overflow <= '0;
      end else if (issue_load[slot]) begin
        bucket_time <= closure_time[issue_source[slot]];
        count <= closure_count[issue_source[slot]];
        overflow <= closure_overflow[issue_source[slot]];
      end
    end

    assign issue_time[slot] = bucket_time;
    assign issue_count[slot] = count;
    assign issue_overflow[slot] = overflow;
  end

  // READ PIPELINE (D0 AND D1 BESIDE THE BANKS)
  // The SRAM samples the address at D0 and the bank's read register takes the data at D1, so the slot
  // order and the headers wait two stages here before the read muxes.
  logic [1:0][1:0]            stage_valid;
  logic [1:0][1:0][3:0]       stage_bank;
  logic [1:0][1:0]            stage_header;     // [stage][header slot]
  logic [1:0][1:0][15:0]      stage_time;
  logic [1:0][1:0][5:0]       stage_count;
  logic [1:0][1:0][9:0]       stage_overflow;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_header <= '0;
    end else begin
      stage_valid <= {stage_valid[0], issue_valid};
      stage_header <= {stage_header[0], issue_header};
    end
  end

  // Each stage's fields load only when the stage before it holds a read or a header.
  logic [1:0]                 feed_valid;
  logic [1:0][1:0]            feed_header;
  logic [1:0][1:0][3:0]       feed_bank;
  logic [1:0][1:0][15:0]      feed_time;
  logic [1:0][1:0][5:0]       feed_count;
  logic [1:0][1:0][9:0]       feed_overflow;

  assign feed_valid = {stage_valid[0][0], issue_valid[0]};
  assign feed_header = {stage_header[0], issue_header};
  assign feed_bank = {stage_bank[0], issue_bank};
  assign feed_time = {stage_time[0], issue_time};
  assign feed_count = {stage_count[0], issue_count};
  assign feed_overflow = {stage_overflow[0], issue_overflow};

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    logic            bank_clock;
    logic [1:0][3:0] bank;

    eoc_clock_gate u_gate_bank (
      .clock      (clock),
      .enable     (feed_valid[stage]),
      .test_enable(scan_enable),
      .gated_clock(bank_clock)
    );

    always_ff @(posedge bank_clock or negedge reset_n) begin
      if (!reset_n) begin
        bank <= '0;
      end else begin
        bank <= feed_bank[stage];
      end
    end

    assign stage_bank[stage] = bank;

    for (genvar slot = 0; slot < 2; slot++) begin : g_header
      logic        header_clock;
      logic [15:0] bucket_time;
      logic [5:0]  count;
      logic [9:0]  overflow;

      eoc_clock_gate u_gate (
        .clock      (clock),
        .enable     (feed_header[stage][slot]),
        .test_enable(scan_enable),
        .gated_clock(header_clock)
      );

      always_ff @(posedge header_clock or negedge reset_n) begin
        if (!reset_n) begin
          bucket_time <= '0;
          count <= '0;
          overflow <= '0;
        end else begin
          bucket_time <= feed_time[stage][slot];
          count <= feed_count[stage][slot];
          overflow <= feed_overflow[stage][slot];
        end
      end

      assign stage_time[stage][slot] = bucket_time;
      assign stage_count[stage][slot] = count;
      assign stage_overflow[stage][slot] = overflow;
    end
  end

  // D2: TWO 12 TO 1 READ MUXES
  logic [1:0]       drain_valid;
  logic [1:0][47:0] drain_hit;
  logic [1:0]       drain_header;
  logic [1:0][15:0] drain_time;
  logic [1:0][5:0]  drain_count;
  logic [1:0][9:0]  drain_overflow;
  logic [1:0][15:0] drain_header_crc;
  logic [1:0][15:0] header_crc_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_valid <= '0;
      drain_header <= '0;
    end else begin
      drain_valid <= stage_valid[1];
      drain_header <= stage_header[1];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_drain_hit
    logic        hit_clock;
    logic [47:0] hit;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (stage_valid[1][slot]),
      .test_enable(scan_enable),
      .gated_clock(hit_clock)
    );

    always_ff @(posedge hit_clock or negedge reset_n) begin
      if (!reset_n) begin
        hit <= '0;
      end else begin
        hit <= read_data[stage_bank[1][slot]];
      end
    end

    assign drain_hit[slot] = hit;
  end

  // Each header's CRC (below) shares its gate.
  for (genvar slot = 0; slot < 2; slot++) begin : g_drain_header
    logic        drain_header_clock;
    logic [15:0] bucket_time;
    logic [5:0]  count;
    logic [9:0]  overflow;
    logic [15:0] crc;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (stage_header[1][slot]),
      .test_enable(scan_enable),
      .gated_clock(drain_header_clock)
    );

    always_ff @(posedge drain_header_clock or negedge reset_n) begin
      if (!reset_n) begin
        bucket_time <= '0;
        count <= '0;
        overflow <= '0;
        crc <= '0;
      end else begin
        bucket_time <= stage_time[1][slot];
        count <= stage_count[1][slot];
        overflow <= stage_overflow[1][slot];
        crc <= header_crc_next[slot];
      end
    end

    assign drain_time[slot] = bucket_time;
    assign drain_count[slot] = count;
    assign drain_overflow[slot] = overflow;
    assign drain_header_crc[slot] = crc;
  end

  // CRC PARTS
  // The frame CRC (CRC-16 0x1021, most significant bit first, from 0xFFFF over the time word, the count
  // word and each hit's three words) is linear: the state after a hit is M times the state before it,
  // plus L of the hit. So what a transfer's hits add does not depend on the state before them, and the
  // framer only advances its running CRC by the hit count and joins the part that the drain forms here.
  // The header's CRC is formed a stage early, from D1, since the header registers lie far from the hits.
  // Each bit is an XOR under a mask that is computed from the CRC at elaboration, so that synthesis
  // builds balanced trees rather than the sixteen chained steps of each word.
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

  // Masks of the linear maps: L and M times L of a hit, M and M squared of a state, and the header.
  function automatic logic [15:0][47:0] hit_masks(input int advances);
    logic [15:0][47:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 48; i++) begin
      column = crc_hit(16'h0000, 48'(1) << i);
      for (int a = 0; a < advances; a++) begin
        column = crc_hit(column, 48'd0);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] state_masks(input int advances);
    logic [15:0][15:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = 16'(1) << i;
      for (int a = 0; a < advances; a++) begin
        column = crc_hit(column, 48'd0);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][31:0] header_masks();
    logic [15:0][31:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc_word(crc_word(16'h0000, 16'((32'(1) << i) >> 16)), 16'(32'(1) << i));
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][47:0] HIT_L = hit_masks(0);
  localparam logic [15:0][47:0] HIT_ML = hit_masks(1);
  localparam logic [15:0][15:0] STATE_M = state_masks(1);
  localparam logic [15:0][15:0] STATE_MM = state_masks(2);
  localparam logic [15:0][31:0] HEADER_WORDS = header_masks();
  localparam logic [15:0] HEADER_START = crc_word(crc_word(16'hFFFF, 16'h0000), 16'h0000);

  // D2: HEADER CRCS
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int j = 0; j < 16; j++) begin
        header_crc_next[slot][j] = ^({stage_time[1][slot], stage_count[1][slot], stage_overflow[1][slot]} & HEADER_WORDS[j])
                                   ^ HEADER_START[j];
      end
    end
  end

  // D3: PART OF THE TRANSFER
  // With header 0, the part is the whole CRC of that header and the transfer's hits; without it, the CRC
  // of its hits from a zero state. A second hit without the first carries no part. Header 1 has no hits
  // in the transfer, so its CRC goes beside the part as it is.
  logic [15:0] hit_one;          // L of hit 0
  logic [15:0] hit_two;          // M L of hit 0 and L of hit 1
  logic [15:0] header_one;       // M of the header CRC
  logic [15:0] header_two;       // M squared of the header CRC
  logic [15:0] crc_part;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      hit_one[j] = ^(drain_hit[0] & HIT_L[j]);
      hit_two[j] = ^(drain_hit[0] & HIT_ML[j]) ^ ^(drain_hit[1] & HIT_L[j]);
      header_one[j] = ^(drain_header_crc[0] & STATE_M[j]);
      header_two[j] = ^(drain_header_crc[0] & STATE_MM[j]);
    end
    case ({drain_header[0], drain_valid})
      3'b111:  crc_part = header_two ^ hit_two;
      3'b101:  crc_part = header_one ^ hit_one;
      3'b100:  crc_part = drain_header_crc[0];
      3'b011:  crc_part = hit_two;
      3'b001:  crc_part = hit_one;
      default: crc_part = 16'h0000;
    endcase
  end

  // D3: TRANSFER REGISTER BESIDE THE FRAMER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      xfer_header_valid <= '0;
      xfer_hit_valid <= '0;
      xfer_crc_part <= '0;
    end else begin
      xfer_header_valid <= drain_header;
      xfer_hit_valid <= drain_valid;
      xfer_crc_part <= crc_part;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_xfer_hit
    logic        hit_clock;
    logic [47:0] hit;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (drain_valid[slot]),
      .test_enable(scan_enable),
      .gated_clock(hit_clock)
    );

    always_ff @(posedge hit_clock or negedge reset_n) begin
      if (!reset_n) begin
        hit <= '0;
      end else begin
        hit <= drain_hit[slot];
      end
    end

    assign xfer_hit[slot] = hit;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_xfer_header
    logic        xfer_header_clock;
    logic [15:0] bucket_time;
    logic [5:0]  count;
    logic [9:0]  overflow;

    eoc_clock_gate u_gate (
      .clock      (clock),
      .enable     (drain_header[slot]),
      .test_enable(scan_enable),
      .gated_clock(xfer_header_clock)
    );

    always_ff @(posedge xfer_header_clock or negedge reset_n) begin
      if (!reset_n) begin
        bucket_time <= '0;
        count <= '0;
        overflow <= '0;
      end else begin
        bucket_time <= drain_time[slot];
        count <= drain_count[slot];
        overflow <= drain_overflow[slot];
      end
    end

    assign xfer_time[slot] = bucket_time;
    assign xfer_count[slot] = count;
    assign xfer_overflow[slot] = overflow;

    if (slot == 1) begin : g_crc
      logic [15:0] crc;

      always_ff @(posedge xfer_header_clock or negedge reset_n) begin
        if (!reset_n) begin
          crc <= '0;
        end else begin
          crc <= drain_header_crc[slot];
        end
      end

      assign xfer_second_crc = crc;
    end
  end

  // CHECKS
  a_take_offered : assert property (@(posedge clock) disable iff (!reset_n) closure_take[0] |-> closure_valid[0]);
  a_second_offered : assert property (@(posedge clock) disable iff (!reset_n)
    closure_take[1] |-> closure_take[0] && closure_valid[1]);
  a_credit_bound : assert property (@(posedge clock) disable iff (!reset_n) hit_credits <= 4'(FRAMER_HIT_CREDITS));
  a_header_credit_bound : assert property (@(posedge clock) disable iff (!reset_n)
    header_credits <= header_credit_t'(FRAMER_HEADER_CREDITS));
  a_two_banks : assert property (@(posedge clock) disable iff (!reset_n) hits_now == 2'd2 |-> first_bank != second_bank);

endmodule
