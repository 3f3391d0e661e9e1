// Lane elastic buffer from the lane clock into the core, with its counters.
module eoc_lane_fifo #(
  parameter int DEPTH = eoc_pkg::LANE_FIFO_DEPTH
) (
  // LANE SIDE
  input  logic        clock_lane,
  input  logic        reset_lane_n,    // lane reset, also asserted while the lane is disabled
  input  logic        reset_count_n,   // lane-domain copy of the core reset alone
  input  logic        scan_enable,
  input  logic        write_valid,
  input  logic [47:0] write_hit,
  input  logic        align_error,

  // CORE SIDE
  input  logic        clock_core,
  input  logic        reset_core_n,
  input  logic        read_enable,     // head may be shown
  input  logic        read_clear,      // lane side is in reset, return the read pointer to its start
  output logic        head_valid,
  output logic [47:0] head_hit,
  input  logic        head_take,
  output logic [3:0]  drop_count,
  output logic [3:0]  align_count
);

  // POINTER CODES
  // A pointer runs over 2 x DEPTH steps and is sent as the middle 2 x DEPTH codes of the reflected Gray
  // code of the next power of two. The codes at the two ends of that range differ only in the top bit,
  // so every step changes one bit, the wrap too. Each code is XORed with the code of step 0, which keeps
  // one-bit steps and makes step 0 the all-zero code that the synchronizers reset to.
  function automatic int bits_for(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int SPAN = 2 * DEPTH;
  localparam int CODE_BITS = bits_for(SPAN);
  localparam int ADDRESS_BITS = bits_for(DEPTH);
  localparam int BASE = (1 << (CODE_BITS - 1)) - DEPTH;
  localparam int BASE_GRAY = BASE ^ (BASE >> 1);

  typedef logic [CODE_BITS-1:0] code_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  function automatic code_t code_of(input code_t index);
    logic [CODE_BITS:0] shifted;
    shifted = {1'b0, index} + (CODE_BITS + 1)'(BASE);
    return code_t'((shifted ^ (shifted >> 1)) ^ (CODE_BITS + 1)'(BASE_GRAY));
  endfunction

  function automatic code_t index_of(input code_t code);
    code_t binary;
    binary = code ^ code_t'(BASE_GRAY);
    for (int bit_index = CODE_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index] ^ binary[bit_index + 1];
    end
    return code_t'(binary - code_t'(BASE));
  endfunction

  function automatic code_t step(input code_t index);
    return (index == code_t'(SPAN - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic code_t opposite(input code_t index);
    return (index >= code_t'(DEPTH)) ? index - code_t'(DEPTH) : index + code_t'(DEPTH);
  endfunction

  function automatic address_t next_address(input address_t address);
    return (address == address_t'(DEPTH - 1)) ? '0 : address + 1'b1;
  endfunction

  function automatic int distance(input code_t ahead, input code_t behind);
    return (int'(ahead) - int'(behind) + SPAN) % SPAN;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  localparam code_t FULL_CODE_START = code_of(code_t'(DEPTH));

  logic [47:0] storage [DEPTH];
  logic [DEPTH-1:0] word_clock;
  code_t       write_index;
  address_t    write_address;
  code_t       write_code;
  code_t       write_full_code;
  code_t       read_code_lane;
  logic        full;
  logic        write_enable;
  logic [3:0]  drop_gray;
  logic [3:0]  align_gray;
  code_t       read_index;
  address_t    read_address;
  code_t       read_code;
  code_t       write_code_core;
  logic        empty;
  logic        load;
  logic        pointer_load;
  logic        head_load;
  logic        pointer_clock;
  logic        head_clock;
  logic [3:0]  drop_gray_core;
  logic [3:0]  align_gray_core;

  // WRITE POINTER
  assign full = read_code_lane == write_full_code;
  assign write_enable = write_valid && !full;

  always_ff @(posedge clock_lane or negedge reset_lane_n) begin
    if (!reset_lane_n) begin
      write_index <= '0;
      write_address <= '0;
      write_code <= '0;
      write_full_code <= FULL_CODE_START;
    end else if (write_enable) begin
      write_index <= step(write_index);
      write_address <= next_address(write_address);
      write_code <= code_of(step(write_index));
      write_full_code <= code_of(opposite(step(write_index)));
    end
  end

  // STORAGE
  // One clock gate per word replaces a hold mux on each of its 48 flops.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    eoc_clock_gate u_gate (
      .clock      (clock_lane),
      .enable     (write_enable && write_address == address_t'(word)),
      .test_enable(scan_enable),
      .gated_clock(word_clock[word])
    );

    logic [47:0] content;

    always_ff @(posedge word_clock[word]) begin
      content <= write_hit;
    end

    assign storage[word] = content;
  end

  // LANE COUNTERS
  always_ff @(posedge clock_lane or negedge reset_count_n) begin
    if (!reset_count_n) begin
      drop_gray <= '0;
      align_gray <= '0;
    end else begin
      if (write_valid && full) begin
        drop_gray <= gray_increment(drop_gray);
      end
      if (align_error) begin
        align_gray <= gray_increment(align_gray);
      end
    end
  end

  // CROSSINGS
  eoc_sync #(
    .WIDTH(CODE_BITS)
  ) u_read_sync (
    .clock   (clock_lane),
    .reset_n (reset_lane_n),
    .data_in (read_code),
    .data_out(read_code_lane)
  );

  eoc_sync #(
    .WIDTH(CODE_BITS)
  ) u_write_sync (
    .clock   (clock_core),
    .reset_n (reset_core_n),
    .data_in (write_code),
    .data_out(write_code_core)
  );

  eoc_sync #(
    .WIDTH(8)
  ) u_count_sync (
    .clock   (clock_core),
    .reset_n (reset_core_n),
    .data_in ({align_gray, drop_gray}),
    .data_out({align_gray_core, drop_gray_core})
  );

  // READ POINTER AND HEAD
  // The pointer gate opens exactly on a step or a clear, so the read code that the lane side samples still
  // comes straight from its flops and changes one bit at a time. Both gates also open in reset, so that a
  // reset that was low from the start, without an edge, still clears the flops at the first clock edge.
  assign empty = write_code_core == read_code;
  assign load = read_enable && !empty && (!head_valid || head_take);
  assign pointer_load = load || read_clear || !reset_core_n;
  assign head_load = load || !reset_core_n;

  eoc_clock_gate u_gate_pointer (
    .clock      (clock_core),
    .enable     (pointer_load),
    .test_enable(scan_enable),
    .gated_clock(pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
      read_index <= '0;
      read_address <= '0;
      read_code <= '0;
    end else if (read_clear) begin
      read_index <= '0;
      read_address <= '0;
      read_code <= '0;
    end else begin
      read_index <= step(read_index);
      read_address <= next_address(read_address);
      read_code <= code_of(step(read_index));
    end
  end

  eoc_clock_gate u_gate_head (
    .clock      (clock_core),
    .enable     (head_load),
    .test_enable(scan_enable),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
      head_hit <= '0;
    end else begin
      head_hit <= storage[read_address];
    end
  end

  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_enable && (load || (head_valid && !head_take));
    end
  end

  // CORE COUNTERS
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      drop_count <= '0;
      align_count <= '0;
    end else begin
      drop_count <= gray_to_binary(drop_gray_core);
      align_count <= gray_to_binary(align_gray_core);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clock_lane) disable iff (!reset_lane_n)
    distance(write_index, index_of(read_code_lane)) <= DEPTH);

  assert property (@(posedge clock_lane) disable iff (!reset_lane_n)
    write_code == code_of(write_index));

  assert property (@(posedge clock_lane) disable iff (!reset_lane_n)
    $countones(write_code ^ $past(write_code)) <= 1);

  assert property (@(posedge clock_lane) disable iff (!reset_count_n)
    $countones(drop_gray ^ $past(drop_gray)) <= 1 && $countones(align_gray ^ $past(align_gray)) <= 1);

  assert property (@(posedge clock_core) disable iff (!reset_core_n)
    !read_clear |=> $countones(read_code ^ $past(read_code)) <= 1);

  assert property (@(posedge clock_core) disable iff (!reset_core_n)
    read_code == code_of(read_index));

  assert property (@(posedge clock_core) disable iff (!reset_core_n || !read_enable)
    distance(index_of(write_code_core), read_index) <= DEPTH);

  // A take comes one cycle after the head was chosen, when a disable may already have hidden it.
  assert property (@(posedge clock_core) disable iff (!reset_core_n)
    head_take |-> head_valid || !$past(read_enable));

  assert property (@(posedge clock_core) disable iff (!reset_core_n)
    !read_enable |=> !head_valid);

endmodule
