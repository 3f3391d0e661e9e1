// Solapur-EOC end-of-column block: sixteen lanes sorted by coarse time onto four links.
module solapur_eoc (
  // CORE AND SLOW CLOCKS
  input  logic        clk_core,
  input  logic        clk_bunch,
  input  logic        clk_reg,
  input  logic        clk_scan,

  // RESETS AND TEST
  input  logic        rst_core_n,
  input  logic        rst_bunch_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // LANES
  input  logic        clk_lane0,
  input  logic [11:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        clk_lane1,
  input  logic [11:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        clk_lane2,
  input  logic [11:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        clk_lane3,
  input  logic [11:0] lane3_data,
  input  logic        lane3_valid,
  input  logic        clk_lane4,
  input  logic [11:0] lane4_data,
  input  logic        lane4_valid,
  input  logic        clk_lane5,
  input  logic [11:0] lane5_data,
  input  logic        lane5_valid,
  input  logic        clk_lane6,
  input  logic [11:0] lane6_data,
  input  logic        lane6_valid,
  input  logic        clk_lane7,
  input  logic [11:0] lane7_data,
  input  logic        lane7_valid,
  input  logic        clk_lane8,
  input  logic [11:0] lane8_data,
  input  logic        lane8_valid,
  input  logic        clk_lane9,
  input  logic [11:0] lane9_data,
  input  logic        lane9_valid,
  input  logic        clk_lane10,
  input  logic [11:0] lane10_data,
  input  logic        lane10_valid,
  input  logic        clk_lane11,
  input  logic [11:0] lane11_data,
  input  logic        lane11_valid,
  input  logic        clk_lane12,
  input  logic [11:0] lane12_data,
  input  logic        lane12_valid,
  input  logic        clk_lane13,
  input  logic [11:0] lane13_data,
  input  logic        lane13_valid,
  input  logic        clk_lane14,
  input  logic [11:0] lane14_data,
  input  logic        lane14_valid,
  input  logic        clk_lane15,
  input  logic [11:0] lane15_data,
  input  logic        lane15_valid,

  // TIMESTAMP
  output logic [15:0] ts_gray,

  // LINKS
  output logic [15:0] link0_data,
  output logic        link0_frame,
  output logic [15:0] link1_data,
  output logic        link1_frame,
  output logic [15:0] link2_data,
  output logic        link2_frame,
  output logic [15:0] link3_data,
  output logic        link3_frame,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  import eoc_pkg::*;

  // CLOCK ROOTS
  logic clock_core;
  logic clock_bunch;
  logic clock_reg;

  eoc_clock_mux u_core_clock_mux (
    .clock_func(clk_core),
    .clock_scan(clk_scan),
    .select    (test_mode),
    .clock_out (clock_core)
  );

  eoc_clock_mux u_bunch_clock_mux (
    .clock_func(clk_bunch),
    .clock_scan(clk_scan),
    .select    (test_mode),
    .clock_out (clock_bunch)
  );

  eoc_clock_mux u_reg_clock_mux (
    .clock_func(clk_reg),
    .clock_scan(clk_scan),
    .select    (test_mode),
    .clock_out (clock_reg)
  );

  // DOMAIN RESETS
  logic reset_core_n;
  logic reset_bunch_n;

  eoc_reset_sync u_core_reset_sync (
    .clock      (clock_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_core_n)
  );

  eoc_reset_sync u_bunch_reset_sync (
    .clock      (clock_bunch),
    .reset_in_n (rst_bunch_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_bunch_n)
  );

  // LANE PINS
  logic [LANES-1:0]       lane_clock_pin;
  logic [LANES-1:0][11:0] lane_data_pin;
  logic [LANES-1:0]       lane_valid_pin;

  assign lane_clock_pin = {clk_lane15, clk_lane14, clk_lane13, clk_lane12, clk_lane11, clk_lane10, clk_lane9, clk_lane8,
                           clk_lane7, clk_lane6, clk_lane5, clk_lane4, clk_lane3, clk_lane2, clk_lane1, clk_lane0};
  assign lane_data_pin = {lane15_data, lane14_data, lane13_data, lane12_data, lane11_data, lane10_data, lane9_data, lane8_data,
                          lane7_data, lane6_data, lane5_data, lane4_data, lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid_pin = {lane15_valid, lane14_valid, lane13_valid, lane12_valid, lane11_valid, lane10_valid, lane9_valid, lane8_valid,
                           lane7_valid, lane6_valid, lane5_valid, lane4_valid, lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // LANE SLICES
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][47:0] head_hit;
  logic [LANES-1:0]       head_take;
  logic [LANES-1:0][3:0]  lane_drop_count;
  logic [LANES-1:0][3:0]  lane_align_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;
    logic capture_clock;

    eoc_clock_mux u_clock_mux (
      .clock_func(lane_clock_pin[lane]),
      .clock_scan(clk_scan),
      .select    (test_mode),
      .clock_out (lane_clock)
    );

    // The delay line has a clock mux of its own, so that no clock tree stands in front of it and its
    // delay is the same in every lane.
    eoc_clock_mux u_capture_mux (
      .clock_func(lane_clock_pin[lane]),
      .clock_scan(clk_scan),
      .select    (test_mode),
      .clock_out (capture_clock)
    );

    eoc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk_lane    (lane_clock),
      .clk_capture (capture_clock),
      .lane_data   (lane_data_pin[lane]),
      .lane_valid  (lane_valid_pin[lane]),
      .test_mode   (test_mode),
      .scan_enable (scan_en),
      .rst_core_n  (rst_core_n),
      .clock_core  (clock_core),
      .reset_core_n(reset_core_n),
      .lane_enable (lane_enable[lane]),
      .head_valid  (head_valid[lane]),
      .head_hit    (head_hit[lane]),
      .head_take   (head_take[lane]),
      .drop_count  (lane_drop_count[lane]),
      .align_count (lane_align_count[lane])
    );
  end

  // GROUP SELECT (C1)
  logic [15:0]            window_next;
  logic [BUCKETS-1:0]     bucket_busy_next;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0][47:0] group_hit;
  logic [GROUPS-1:0]      group_in_window;
  logic                   group_ready;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    eoc_group_select u_select (
      .clock           (clock_core),
      .reset_n         (reset_core_n),
      .scan_enable     (scan_en),
      .head_valid      (head_valid[LANES_PER_GROUP*group +: LANES_PER_GROUP]),
      .head_hit        (head_hit[LANES_PER_GROUP*group +: LANES_PER_GROUP]),
      .head_take       (head_take[LANES_PER_GROUP*group +: LANES_PER_GROUP]),
      .window_next     (window_next),
      .bucket_busy_next(bucket_busy_next),
      .group_valid     (group_valid[group]),
      .group_hit       (group_hit[group]),
      .group_in_window (group_in_window[group]),
      .group_ready     (group_ready)
    );
  end

  // TIME
  logic [15:0] now;
  logic        time_step;
  logic        time_restart;

  eoc_timestamp u_timestamp (
    .clock  (clock_bunch),
    .reset_n(reset_bunch_n),
    .ts_gray(ts_gray)
  );

  eoc_time_sync u_time_sync (
    .clock       (clock_core),
    .reset_n     (reset_core_n),
    .rst_bunch_n (rst_bunch_n),
    .test_mode   (test_mode),
    .ts_gray     (ts_gray),
    .now         (now),
    .time_step   (time_step),
    .time_restart(time_restart)
  );

  // SLOT ALLOCATION (C2 TO C4)
  logic [3:0]        write_valid;
  logic [3:0][3:0]   write_bank;
  logic [3:0][7:0]   write_word;
  logic [3:0][47:0]  write_hit;
  logic [BANKS-1:0][2:0] bank_free;
  logic [1:0]        closure_valid;
  logic [1:0][5:0]   closure_bucket;
  logic [1:0][15:0]  closure_time;
  logic [1:0][5:0]   closure_count;
  logic [1:0][9:0]   closure_overflow;
  logic [1:0]        closure_empty;
  logic [1:0]        closure_take;
  logic [1:0]        bucket_release;
  logic [2:0]        late_events;
  logic [2:0]        early_events;
  logic [2:0]        overflow_events;
  logic [2:0]        stored_events;
  logic [5:0]        overrun_events;
  logic              restart_event;

  eoc_slot_alloc u_slot_alloc (
    .clock           (clock_core),
    .reset_n         (reset_core_n),
    .scan_enable     (scan_en),
    .group_valid     (group_valid),
    .group_hit       (group_hit),
    .group_in_window (group_in_window),
    .group_ready     (group_ready),
    .sync_now        (now),
    .sync_step       (time_step),
    .sync_restart    (time_restart),
    .window_next     (window_next),
    .bucket_busy_next(bucket_busy_next),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .write_hit       (write_hit),
    .bank_free       (bank_free),
    .closure_valid   (closure_valid),
    .closure_bucket  (closure_bucket),
    .closure_time    (closure_time),
    .closure_count   (closure_count),
    .closure_overflow(closure_overflow),
    .closure_empty   (closure_empty),
    .closure_take    (closure_take),
    .bucket_release  (bucket_release),
    .late_events     (late_events),
    .early_events    (early_events),
    .overflow_events (overflow_events),
    .stored_events   (stored_events),
    .overrun_events  (overrun_events),
    .restart_event   (restart_event)
  );

  // BANK PORTS
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][7:0]  read_word;
  logic [BANKS-1:0][47:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    eoc_bank_port #(
      .BANK(bank)
    ) u_port (
      .clock      (clock_core),
      .reset_n    (reset_core_n),
      .scan_enable (scan_en),
      .write_valid(write_valid),
      .write_bank (write_bank),
      .write_word (write_word),
      .write_hit  (write_hit),
      .bank_free  (bank_free[bank]),
      .read_enable(read_enable[bank]),
      .read_word  (read_word[bank]),
      .read_data  (read_data[bank])
    );
  end

  // DRAIN (D0 TO D3)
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

  eoc_drain u_drain (
    .clock               (clock_core),
    .reset_n             (reset_core_n),
    .scan_enable         (scan_en),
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

  // FRAMER (D4, D5)
  logic [LINKS-1:0][15:0] link_data;
  logic [LINKS-1:0]       link_frame;
  logic [1:0]             frame_event;

  eoc_framer u_framer (
    .clock               (clock_core),
    .reset_n             (reset_core_n),
    .scan_enable         (scan_en),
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

  assign link0_data = link_data[0];
  assign link1_data = link_data[1];
  assign link2_data = link_data[2];
  assign link3_data = link_data[3];
  assign link0_frame = link_frame[0];
  assign link1_frame = link_frame[1];
  assign link2_frame = link_frame[2];
  assign link3_frame = link_frame[3];

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic [15:0] access_read_data;

  eoc_reg_port u_reg_port (
    .clock_reg        (clock_reg),
    .rst_reg_n        (rst_reg_n),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clock_core       (clock_core),
    .reset_core_n     (reset_core_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data)
  );

  // CONFIGURATION AND COUNTERS
  eoc_regs u_regs (
    .clock            (clock_core),
    .reset_n          (reset_core_n),
    .scan_enable      (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .lane_drop_count  (lane_drop_count),
    .lane_align_count (lane_align_count),
    .late_count       (late_events),
    .early_count      (early_events),
    .overflow_count   (overflow_events),
    .stored_count     (stored_events),
    .overrun_count    (overrun_events),
    .restart_count    (restart_event),
    .frame_event      (frame_event),
    .now              (now),
    .lane_enable      (lane_enable)
  );

  // SCAN
  // Chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
