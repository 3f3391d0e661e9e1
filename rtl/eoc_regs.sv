// Configuration and event counters behind the register port.
module eoc_regs (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [15:0]      access_write_data,
  output logic [15:0]      access_read_data,
  input  logic [15:0][3:0] lane_drop_count,
  input  logic [15:0][3:0] lane_align_count,
  input  logic [2:0]       late_count,
  input  logic [2:0]       early_count,
  input  logic [2:0]       overflow_count,
  input  logic [2:0]       stored_count,
  input  logic [5:0]       overrun_count,
  input  logic             restart_count,
  input  logic [1:0]       frame_event,       // frames started
  input  logic [15:0]      now,
  output logic [15:0]      lane_enable
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_NOW = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam logic [3:0] PAGE_LANE_DROP = 4'h1;
  localparam logic [3:0] PAGE_LANE_ALIGN = 4'h2;
  localparam logic [7:0] ADDRESS_LATE = 8'h30;
  localparam logic [7:0] ADDRESS_EARLY = 8'h31;
  localparam logic [7:0] ADDRESS_OVERFLOW = 8'h32;
  localparam logic [7:0] ADDRESS_OVERRUN = 8'h33;
  localparam logic [7:0] ADDRESS_RESTART = 8'h34;
  localparam logic [7:0] ADDRESS_HITS = 8'h35;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h36;
  localparam logic [15:0] BLOCK_ID = 16'hE0C5;

  // WRITE DECODE
  logic        write;
  logic [15:0] write_lane_drop;
  logic [15:0] write_lane_align;

  assign write = access_valid && access_write;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      write_lane_drop[lane] = write && access_address == {PAGE_LANE_DROP, 4'(lane)};
      write_lane_align[lane] = write && access_address == {PAGE_LANE_ALIGN, 4'(lane)};
    end
  end

  // CONFIGURATION
  logic [15:0] scratch;
  logic        lane_enable_load;
  logic        scratch_load;
  logic        lane_enable_clock;
  logic        scratch_clock;

  // The gates also open in reset, so that a reset that was low from the start, without an edge, still
  // clears these flops at the first clock edge as it did before they were gated.
  assign lane_enable_load = (write && access_address == ADDRESS_LANE_ENABLE) || !reset_n;
  assign scratch_load = (write && access_address == ADDRESS_SCRATCH) || !reset_n;

  eoc_clock_gate u_gate_lane_enable (
    .clock      (clock),
    .enable     (lane_enable_load),
    .test_enable(scan_enable),
    .gated_clock(lane_enable_clock)
  );

  eoc_clock_gate u_gate_scratch (
    .clock      (clock),
    .enable     (scratch_load),
    .test_enable(scan_enable),
    .gated_clock(scratch_clock)
  );

  always_ff @(posedge lane_enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= access_write_data;
    end
  end

  always_ff @(posedge scratch_clock or negedge reset_n) begin
    if (!reset_n) begin
      scratch <= '0;
    end else begin
      scratch <= access_write_data;
    end
  end

  // LANE COUNTERS
  // Each lane delivers wrapping 4-bit counts, so the counters add the difference to the count
  // of the previous cycle.
  logic [15:0][3:0]  drop_previous;
  logic [15:0][3:0]  align_previous;
  logic [15:0][15:0] lane_drop;
  logic [15:0][15:0] lane_align;
  logic [15:0][3:0]  drop_delta;
  logic [15:0][3:0]  align_delta;
  logic [15:0][16:0] drop_sum;
  logic [15:0][16:0] align_sum;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      drop_delta[lane] = lane_drop_count[lane] - drop_previous[lane];
      align_delta[lane] = lane_align_count[lane] - align_previous[lane];
      drop_sum[lane] = {1'b0, lane_drop[lane]} + {13'd0, drop_delta[lane]};
      align_sum[lane] = {1'b0, lane_align[lane]} + {13'd0, align_delta[lane]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_previous <= '0;
      align_previous <= '0;
      lane_drop <= '0;
      lane_align <= '0;
    end else begin
      drop_previous <= lane_drop_count;
      align_previous <= lane_align_count;
      for (int lane = 0; lane < 16; lane++) begin
        if (write_lane_drop[lane]) begin
          lane_drop[lane] <= {12'd0, drop_delta[lane]};
        end else if (drop_sum[lane][16]) begin
          lane_drop[lane] <= 16'hFFFF;
        end else begin
          lane_drop[lane] <= drop_sum[lane][15:0];
        end
        if (write_lane_align[lane]) begin
          lane_align[lane] <= {12'd0, align_delta[lane]};
        end else if (align_sum[lane][16]) begin
          lane_align[lane] <= 16'hFFFF;
        end else begin
          lane_align[lane] <= align_sum[lane][15:0];
        end
      end
    end
  end

  // EVENT STAGE
  // Slot allocation lies across the die, so its event counts are registered here before they are
  // added.
  logic [2:0] late_events;
  logic [2:0] early_events;
  logic [2:0] overflow_events;
  logic [2:0] stored_events;
  logic [5:0] overrun_events;
  logic       restart_event;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_events <= '0;
      early_events <= '0;
      overflow_events <= '0;
      stored_events <= '0;
      overrun_events <= '0;
      restart_event <= 1'b0;
    end else begin
      late_events <= late_count;
      early_events <= early_count;
      overflow_events <= overflow_count;
      stored_events <= stored_count;
      overrun_events <= overrun_count;
      restart_event <= restart_count;
    end
  end

  // CORE EVENT COUNTERS
  logic [15:0] late;
  logic [15:0] early;
  logic [15:0] overflow;
  logic [15:0] overrun;
  logic [15:0] restarts;
  logic [15:0] hits;
  logic [15:0] frames;
  logic [16:0] late_sum;
  logic [16:0] early_sum;
  logic [16:0] overflow_sum;
  logic [16:0] overrun_sum;
  logic [16:0] restart_sum;

  assign late_sum = {1'b0, late} + {14'd0, late_events};
  assign early_sum = {1'b0, early} + {14'd0, early_events};
  assign overflow_sum = {1'b0, overflow} + {14'd0, overflow_events};
  assign overrun_sum = {1'b0, overrun} + {11'd0, overrun_events};
  assign restart_sum = {1'b0, restarts} + {16'd0, restart_event};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late <= '0;
      early <= '0;
      overflow <= '0;
      overrun <= '0;
      restarts <= '0;
      hits <= '0;
      frames <= '0;
    end else begin
      if (write && access_address == ADDRESS_LATE) begin
        late <= {13'd0, late_events};
      end else begin
        late <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
      end
      if (write && access_address == ADDRESS_EARLY) begin
        early <= {13'd0, early_events};
      end else begin
        early <= early_sum[16] ? 16'hFFFF : early_sum[15:0];
      end
      if (write && access_address == ADDRESS_OVERFLOW) begin
        overflow <= {13'd0, overflow_events};
      end else begin
        overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      end
      if (write && access_address == ADDRESS_OVERRUN) begin
        overrun <= {10'd0, overrun_events};
      end else begin
        overrun <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
      end
      if (write && access_address == ADDRESS_RESTART) begin
        restarts <= {15'd0, restart_event};
      end else begin
        restarts <= restart_sum[16] ? 16'hFFFF : restart_sum[15:0];
      end
      if (write && access_address == ADDRESS_HITS) begin
        hits <= {13'd0, stored_events};
      end else begin
        hits <= hits + {13'd0, stored_events};
      end
      if (write && access_address == ADDRESS_FRAMES) begin
        frames <= {14'd0, frame_event};
      end else begin
        frames <= frames + {14'd0, frame_event};
      end
    end
  end

  // READ MUX
  always_comb begin
    access_read_data = '0;
    case (access_address[7:4])
      PAGE_LANE_DROP: access_read_data = lane_drop[access_address[3:0]];
      PAGE_LANE_ALIGN: access_read_data = lane_align[access_address[3:0]];
      default: begin
        case (access_address)
          ADDRESS_ID: access_read_data = BLOCK_ID;
          ADDRESS_LANE_ENABLE: access_read_data = lane_enable;
          ADDRESS_NOW: access_read_data = now;
          ADDRESS_SCRATCH: access_read_data = scratch;
          ADDRESS_LATE: access_read_data = late;
          ADDRESS_EARLY: access_read_data = early;
          ADDRESS_OVERFLOW: access_read_data = overflow;
          ADDRESS_OVERRUN: access_read_data = overrun;
          ADDRESS_RESTART: access_read_data = restarts;
          ADDRESS_HITS: access_read_data = hits;
          ADDRESS_FRAMES: access_read_data = frames;
          default: access_read_data = '0;
        endcase
      end
    endcase
  end

  // ASSERTIONS
  late_saturates : assert property (@(posedge clock) disable iff (!reset_n)
    late == 16'hFFFF && !(write && access_address == ADDRESS_LATE) |=> late == 16'hFFFF);
  restart_counts_one : assert property (@(posedge clock) disable iff (!reset_n)
    restarts != 16'hFFFF && !(write && access_address == ADDRESS_RESTART)
      |=> restarts == $past(restarts) + 16'($past(restart_event)));
  write_needs_access : assert property (@(posedge clock) disable iff (!reset_n)
    $changed(lane_enable) |-> $past(write && access_address == ADDRESS_LANE_ENABLE));

endmodule
