`timescale 1ns/1ps

// Cycles from each hit's bank read to the link register that sends its last word.
module read_to_link_check (
  input  logic              clock,
  input  logic              reset_n,
  input  logic [11:0]       read_enable,
  input  logic [11:0][47:0] read_data,
  input  logic [3:0][15:0]  link_data,
  input  logic [3:0]        link_frame,
  input  logic              barrier_active
);

  localparam int READ_TO_LINK = 7;   // requirement, with the links never stalled

  longint edge_count;
  logic [11:0] read_one_ago;
  logic [11:0] read_two_ago;
  longint read_edge[logic [47:0]];
  bit in_frame;
  int word_index;
  int frame_length;
  int part;
  int cycles;
  logic [47:0] hit;
  int hits_checked;
  int worst;
  int errors;
  int barriers;
  int barriers_held;
  int barrier_cycles;
  int barrier_longest;

  initial begin
    edge_count = 0;
    read_one_ago = '0;
    read_two_ago = '0;
    in_frame = 0;
    hits_checked = 0;
    worst = 0;
    errors = 0;
    barriers = 0;
    barriers_held = 0;
    barrier_cycles = 0;
    barrier_longest = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("READ TO LINK ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // Every sample below is the value before this edge. A read enable seen here is taken by the SRAM at this
  // edge, its word reaches the read register at the next one, and is seen here at the one after. A link
  // word seen here left its register at the edge before.
  always @(posedge clock) begin
    edge_count++;
    if (reset_n !== 1'b1) begin
      read_edge.delete();
      read_one_ago = '0;
      read_two_ago = '0;
      in_frame = 0;
    end else begin
      for (int bank = 0; bank < 12; bank++)
        if (read_two_ago[bank]) read_edge[read_data[bank]] = edge_count - 2;
      read_two_ago = read_one_ago;
      read_one_ago = read_enable;

      // Start guard: a barrier that lasts more than one cycle held its closures for queued writes
      if (barrier_active) begin
        barrier_cycles++;
      end else if (barrier_cycles > 0) begin
        barriers++;
        if (barrier_cycles > 1) barriers_held++;
        if (barrier_cycles > barrier_longest) barrier_longest = barrier_cycles;
        barrier_cycles = 0;
      end

      for (int link = 0; link < 4; link++) begin
        if (link_frame[link]) begin
          in_frame = 1;
          word_index = 0;
          frame_length = 3;
        end
        if (!in_frame) continue;
        if (word_index == 1) frame_length = 3 + 3 * int'(link_data[link][15:10]);
        if (word_index >= 2 && word_index < frame_length - 1) begin
          part = (word_index - 2) % 3;
          hit[47 - 16 * part -: 16] = link_data[link];
          if (part == 2) begin
            if (!read_edge.exists(hit)) begin
              fail($sformatf("hit %h on the links was never read from a bank", hit));
            end else begin
              cycles = int'(edge_count - 1 - read_edge[hit]);
              if (cycles > READ_TO_LINK) fail($sformatf("hit %h left %0d cycles after its read", hit, cycles));
              if (cycles > worst) worst = cycles;
              hits_checked++;
              read_edge.delete(hit);
            end
          end
        end
        word_index++;
        if (word_index == frame_length) in_frame = 0;
      end
    end
  end

  final begin
    $display("READ TO LINK %0d hits, at most %0d cycles from the read, %0d errors", hits_checked, worst, errors);
    $display("START GUARD %0d barriers, %0d held for queued writes, longest %0d cycles", barriers, barriers_held,
             barrier_longest);
    if (hits_checked == 0) $display("READ TO LINK ERROR: no hit was checked");
    if (barriers_held == 0) $display("START GUARD ERROR: no closure waited for a queued write");
  end

endmodule

bind solapur_eoc read_to_link_check u_read_to_link (
  .clock         (clock_core),
  .reset_n       (reset_core_n),
  .read_enable   (read_enable),
  .read_data     (read_data),
  .link_data     (link_data),
  .link_frame    (link_frame),
  .barrier_active(u_slot_alloc.barrier_active)
);
