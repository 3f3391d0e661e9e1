// Sizes shared by the Solapur-EOC units.
package eoc_pkg;

  // DATA FLOW
  localparam int LANES = 16;
  localparam int GROUPS = 4;
  localparam int LANES_PER_GROUP = 4;
  localparam int LINKS = 4;

  // LANE BUFFER
  localparam int LANE_FIFO_DEPTH = 24;

  // BUCKET STORE
  localparam int BANKS = 12;
  localparam int BUCKETS = 64;
  localparam int SLOTS = 48;
  localparam int BANK_QUEUE_DEPTH = 4;

  // DRAIN TO FRAMER
  localparam int FRAMER_HIT_CREDITS = 10;
  localparam int FRAMER_HEADER_CREDITS = 11;

  // HIT FIELDS
  localparam int HIT_BITS = 48;

endpackage
