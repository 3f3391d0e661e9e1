diff -ruN a/rtl/eoc_drain.sv b/rtl/eoc_drain.sv
--- a/rtl/eoc_drain.sv
+++ b/rtl/eoc_drain.sv
@@ -20,6 +20,7 @@
   output logic [9:0]        xfer_overflow,
   output logic [1:0]        xfer_hit_valid,
   output logic [1:0][47:0]  xfer_hit,
+  output logic [15:0]       xfer_crc_part,
   input  logic [1:0]        framer_hit_credit,
   input  logic              framer_header_credit
 );
@@ -238,6 +239,121 @@
     end
   end
 
+  // CRC PARTS
+  // The frame CRC (CRC-16 0x1021, most significant bit first, from 0xFFFF over the time word, the count
+  // word and each hit's three words) is linear: the state after a hit is M times the state before it,
+  // plus L of the hit. So what a transfer's hits add does not depend on the state before them, and the
+  // framer only advances its running CRC by the hit count and joins the part that the drain forms here.
+  // The header's CRC is formed a stage early, from D1, since the header registers lie far from the hits.
+  // Each bit is an XOR under a mask that is computed from the CRC at elaboration, so that synthesis
+  // builds balanced trees rather than the sixteen chained steps of each word.
+  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
+    logic [15:0] value;
+    value = crc;
+    for (int i = 15; i >= 0; i--) begin
+      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[i]) ? 16'h1021 : 16'h0000);
+    end
+    return value;
+  endfunction
+
+  function automatic logic [15:0] crc_hit(input logic [15:0] crc, input logic [47:0] hit);
+    return crc_word(crc_word(crc_word(crc, hit[47:32]), hit[31:16]), hit[15:0]);
+  endfunction
+
+  // Masks of the linear maps: L and M times L of a hit, M and M squared of a state, and the header.
+  function automatic logic [15:0][47:0] hit_masks(input int advances);
+    logic [15:0][47:0] masks;
+    logic [15:0] column;
+    for (int i = 0; i < 48; i++) begin
+      column = crc_hit(16'h0000, 48'(1) << i);
+      for (int a = 0; a < advances; a++) begin
+        column = crc_hit(column, 48'd0);
+      end
+      for (int j = 0; j < 16; j++) begin
+        masks[j][i] = column[j];
+      end
+    end
+    return masks;
+  endfunction
+
+  function automatic logic [15:0][15:0] state_masks(input int advances);
+    logic [15:0][15:0] masks;
+    logic [15:0] column;
+    for (int i = 0; i < 16; i++) begin
+      column = 16'(1) << i;
+      for (int a = 0; a < advances; a++) begin
+        column = crc_hit(column, 48'd0);
+      end
+      for (int j = 0; j < 16; j++) begin
+        masks[j][i] = column[j];
+      end
+    end
+    return masks;
+  endfunction
+
+  function automatic logic [15:0][31:0] header_masks();
+    logic [15:0][31:0] masks;
+    logic [15:0] column;
+    for (int i = 0; i < 32; i++) begin
+      column = crc_word(crc_word(16'h0000, 16'((32'(1) << i) >> 16)), 16'(32'(1) << i));
+      for (int j = 0; j < 16; j++) begin
+        masks[j][i] = column[j];
+      end
+    end
+    return masks;
+  endfunction
+
+  localparam logic [15:0][47:0] HIT_L = hit_masks(0);
+  localparam logic [15:0][47:0] HIT_ML = hit_masks(1);
+  localparam logic [15:0][15:0] STATE_M = state_masks(1);
+  localparam logic [15:0][15:0] STATE_MM = state_masks(2);
+  localparam logic [15:0][31:0] HEADER_WORDS = header_masks();
+  localparam logic [15:0] HEADER_START = crc_word(crc_word(16'hFFFF, 16'h0000), 16'h0000);
+
+  // D2: HEADER CRC
+  logic [15:0] header_crc_next;
+  logic [15:0] drain_header_crc;
+
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      header_crc_next[j] = ^({stage_time[1], stage_count[1], stage_overflow[1]} & HEADER_WORDS[j]) ^ HEADER_START[j];
+    end
+  end
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      drain_header_crc <= '0;
+    end else begin
+      drain_header_crc <= header_crc_next;
+    end
+  end
+
+  // D3: PART OF THE TRANSFER
+  // With a header, the part is the whole CRC of the header and the transfer's hits; without one, the CRC
+  // of its hits from a zero state. A second hit without the first carries no part.
+  logic [15:0] hit_one;          // L of hit 0
+  logic [15:0] hit_two;          // M L of hit 0 and L of hit 1
+  logic [15:0] header_one;       // M of the header CRC
+  logic [15:0] header_two;       // M squared of the header CRC
+  logic [15:0] crc_part;
+
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      hit_one[j] = ^(drain_hit[0] & HIT_L[j]);
+      hit_two[j] = ^(drain_hit[0] & HIT_ML[j]) ^ ^(drain_hit[1] & HIT_L[j]);
+      header_one[j] = ^(drain_header_crc & STATE_M[j]);
+      header_two[j] = ^(drain_header_crc & STATE_MM[j]);
+    end
+    case ({drain_header, drain_valid})
+      3'b111:  crc_part = header_two ^ hit_two;
+      3'b101:  crc_part = header_one ^ hit_one;
+      3'b100:  crc_part = drain_header_crc;
+      3'b011:  crc_part = hit_two;
+      3'b001:  crc_part = hit_one;
+      default: crc_part = 16'h0000;
+    endcase
+  end
+
   // D3: TRANSFER REGISTER BESIDE THE FRAMER
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -247,6 +363,7 @@
       xfer_overflow <= '0;
       xfer_hit_valid <= '0;
       xfer_hit <= '0;
+      xfer_crc_part <= '0;
     end else begin
       xfer_header_valid <= drain_header;
       xfer_time <= drain_time;
@@ -254,6 +371,7 @@
       xfer_overflow <= drain_overflow;
       xfer_hit_valid <= drain_valid;
       xfer_hit <= drain_hit;
+      xfer_crc_part <= crc_part;
     end
   end
 
diff -ruN a/rtl/eoc_framer.sv b/rtl/eoc_framer.sv
--- a/rtl/eoc_framer.sv
+++ b/rtl/eoc_framer.sv
@@ -10,6 +10,7 @@
   input  logic [9:0]       xfer_overflow,
   input  logic [1:0]       xfer_hit_valid,
   input  logic [1:0][47:0] xfer_hit,
+  input  logic [15:0]      xfer_crc_part,
   output logic [1:0]       framer_hit_credit,
   output logic             framer_header_credit,
   output logic [3:0][15:0] link_data,
@@ -45,6 +46,26 @@
     return crc_word(crc_word(crc_word(crc, hit[47:32]), hit[31:16]), hit[15:0]);
   endfunction
 
+  // The running CRC's advance over one or two hits of zeros, as masks computed from the CRC at
+  // elaboration: bit j of the advance is the XOR of the state bits under mask j.
+  function automatic logic [15:0][15:0] advance_masks(input int hits);
+    logic [15:0][15:0] masks;
+    logic [15:0] column;
+    for (int i = 0; i < 16; i++) begin
+      column = 16'(1) << i;
+      for (int h = 0; h < hits; h++) begin
+        column = crc_hit(column, 48'd0);
+      end
+      for (int j = 0; j < 16; j++) begin
+        masks[j][i] = column[j];
+      end
+    end
+    return masks;
+  endfunction
+
+  localparam logic [15:0][15:0] ADVANCE_ONE = advance_masks(1);
+  localparam logic [15:0][15:0] ADVANCE_TWO = advance_masks(2);
+
   function automatic hit_index_t hit_step(input hit_index_t base, input logic [1:0] step);
     logic [HIT_INDEX_BITS:0] sum;
     sum = {1'b0, base} + {{(HIT_INDEX_BITS - 1){1'b0}}, step};
@@ -82,13 +103,8 @@
   logic [1:0]          hits_in;
   logic [5:0]          receive_base;
   logic [5:0]          receive_next;
-  logic [15:0]         crc_header;
-  logic [15:0]         crc_header_one;
-  logic [15:0]         crc_header_two;
-  logic [15:0]         crc_held_one;
-  logic [15:0]         crc_held_two;
-  logic [15:0]         crc_data_one;
-  logic [15:0]         crc_data_two;
+  logic [15:0]         crc_advance_one;
+  logic [15:0]         crc_advance_two;
   logic [15:0]         crc_next;
   logic                frame_received;
   header_index_t       receive_slot;
@@ -97,23 +113,18 @@
   assign receive_base = xfer_header_valid ? xfer_count : receive_left;
   assign receive_next = receive_base - {4'd0, hits_in};
 
-  // The CRC is linear, so the state and data parts are formed apart and only joined at the end.
-  // This keeps the header, the held state and the two hits in separate XOR trees ahead of one mux.
-  assign crc_header = crc_word(crc_word(16'hFFFF, xfer_time), {xfer_count, xfer_overflow});
-  assign crc_header_one = crc_hit(crc_header, 48'd0);
-  assign crc_header_two = crc_hit(crc_header_one, 48'd0);
-  assign crc_held_one = crc_hit(receive_crc, 48'd0);
-  assign crc_held_two = crc_hit(crc_held_one, 48'd0);
-  assign crc_data_one = crc_hit(16'h0000, xfer_hit[0]);
-  assign crc_data_two = crc_hit(crc_data_one, xfer_hit[1]);
-
+  // The drain gives the CRC part of each transfer one cycle ahead (D3): with a header, the whole CRC of
+  // the header and the transfer's hits; without one, the CRC of its hits from a zero state. The CRC is
+  // linear, so the running CRC only advances over the transfer's hits and takes the part in.
   always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      crc_advance_one[j] = ^(receive_crc & ADVANCE_ONE[j]);
+      crc_advance_two[j] = ^(receive_crc & ADVANCE_TWO[j]);
+    end
     case ({xfer_header_valid, xfer_hit_valid[1], xfer_hit_valid[0]})
-      3'b111: crc_next = crc_header_two ^ crc_data_two;
-      3'b101: crc_next = crc_header_one ^ crc_data_one;
-      3'b100: crc_next = crc_header;
-      3'b011: crc_next = crc_held_two ^ crc_data_two;
-      3'b001: crc_next = crc_held_one ^ crc_data_one;
+      3'b111, 3'b101, 3'b100: crc_next = xfer_crc_part;
+      3'b011: crc_next = crc_advance_two ^ xfer_crc_part;
+      3'b001: crc_next = crc_advance_one ^ xfer_crc_part;
       default: crc_next = receive_crc;
     endcase
   end
diff -ruN a/rtl/solapur_eoc.sv b/rtl/solapur_eoc.sv
--- a/rtl/solapur_eoc.sv
+++ b/rtl/solapur_eoc.sv
@@ -318,6 +318,7 @@
   logic [9:0]        xfer_overflow;
   logic [1:0]        xfer_hit_valid;
   logic [1:0][47:0]  xfer_hit;
+  logic [15:0]       xfer_crc_part;
   logic [1:0]        framer_hit_credit;
   logic              framer_header_credit;
 
@@ -340,6 +341,7 @@
     .xfer_overflow       (xfer_overflow),
     .xfer_hit_valid      (xfer_hit_valid),
     .xfer_hit            (xfer_hit),
+    .xfer_crc_part       (xfer_crc_part),
     .framer_hit_credit   (framer_hit_credit),
     .framer_header_credit(framer_header_credit)
   );
@@ -358,6 +360,7 @@
     .xfer_overflow       (xfer_overflow),
     .xfer_hit_valid      (xfer_hit_valid),
     .xfer_hit            (xfer_hit),
+    .xfer_crc_part       (xfer_crc_part),
     .framer_hit_credit   (framer_hit_credit),
     .framer_header_credit(framer_header_credit),
     .link_data           (link_data),
