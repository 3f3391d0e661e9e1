// Four-phase register port from clk_reg into the core.
module eoc_reg_port (
  input  logic        clock_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clock_core,
  input  logic        reset_core_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic [15:0] access_read_data
);

  // REGISTER SIDE RESETS
  // reg_ack is the only flop that the core reset clears here without a clock, because it feeds
  // nothing but the pin. The rest of the register side takes the core reset through a
  // synchronizer of the pin and acts on it at clock edges only.
  logic reset_reg_n;
  logic either_reset_n;
  logic reset_ack_n;
  logic core_running;             // rst_core_n as sampled two edges ago

  eoc_reset_sync u_reset_reg (
    .clock      (clock_reg),
    .reset_in_n (rst_reg_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_reg_n)
  );

  assign either_reset_n = rst_reg_n && rst_core_n;

  eoc_reset_sync u_reset_ack (
    .clock      (clock_reg),
    .reset_in_n (either_reset_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_ack_n)
  );

  eoc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_running (
    .clock   (clock_reg),
    .reset_n (reset_reg_n),
    .data_in (rst_core_n),
    .data_out(core_running)
  );

  // REGISTER SIDE HANDSHAKE
  // Each synchronizer shows its reset value until it has refilled, so a side trusts the other
  // side's level only after as many edges as the synchronizer has stages.
  logic        core_ack;          // core side level
  logic        core_ack_seen;
  logic [1:0]  ack_refill;
  logic        core_ack_low;
  logic        request_sample;
  logic        request;           // level towards the core
  logic        done;              // this reg_req is performed and waits for its fall
  logic [1:0]  done_history;
  logic        start;
  logic        complete;
  logic        done_next;
  logic        held_write;
  logic [7:0]  held_address;
  logic [15:0] held_write_data;
  logic [15:0] read_data_held;    // core side, qualified by the handshake

  eoc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_ack (
    .clock   (clock_reg),
    .reset_n (reset_reg_n),
    .data_in (core_ack),
    .data_out(core_ack_seen)
  );

  assign core_ack_low = ack_refill[1] && !core_ack_seen;
  assign start = core_running && request_sample && !request && !done && core_ack_low;
  assign complete = request && core_ack_seen;

  // If core_running first falls after edge n, the pin was high at edge n-2 and low at edge n-1.
  // reg_ack reached the pin before the reset only if done was set by edge n-2, so at edge n+1
  // done is kept in that case and dropped otherwise, and a dropped request starts again after
  // the reset.
  always_comb begin
    if (core_running) begin
      done_next = request_sample && (done || complete);
    end else begin
      done_next = request_sample && done && done_history[1];
    end
  end

  always_ff @(posedge clock_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      ack_refill <= '0;
      request_sample <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
      done_history <= '0;
      reg_rdata <= '0;
    end else begin
      ack_refill <= {ack_refill[0], 1'b1};
      request_sample <= reg_req;
      request <= start || (core_running && request && !core_ack_seen);
      done <= done_next;
      done_history <= {done_history[0], done};
      if (core_running && complete && !done) begin
        reg_rdata <= read_data_held;
      end
    end
  end

  always_ff @(posedge clock_reg or negedge reset_ack_n) begin
    if (!reset_ack_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done_next;
    end
  end

  // Held fields are loaded only when a request starts and the core reads them only while it
  // sees that request, so they need no reset, and a reset of either side leaves them alone.
  always_ff @(posedge clock_reg) begin
    if (start) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // CORE SIDE HANDSHAKE
  // After a core reset the synchronizer starts from low, so a request level that stayed high
  // through the reset is taken as a new request. That is right, because the reset has undone
  // whatever the core did for it, and the register side has not seen it acknowledged.
  logic request_seen;
  logic capture;

  eoc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_request (
    .clock   (clock_core),
    .reset_n (reset_core_n),
    .data_in (request),
    .data_out(request_seen)
  );

  assign capture = request_seen && !core_ack && !access_valid;

  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      access_valid <= 1'b0;
      core_ack <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_valid <= capture;
      core_ack <= access_valid || (core_ack && request_seen);
      if (capture) begin
        access_write <= held_write;
        access_address <= held_address;
        access_write_data <= held_write_data;
      end
    end
  end

  // The read data register keeps its value through a core reset, so that an acknowledge
  // already on its way to the register side never carries data cleared by that reset.
  always_ff @(posedge clock_core) begin
    if (access_valid) begin
      read_data_held <= access_read_data;
    end
  end

  // ASSERTIONS
  ack_needs_request : assert property (@(posedge clock_reg) disable iff (!reset_ack_n)
    $rose(reg_ack) |-> $past(request_sample));
  ack_means_done : assert property (@(posedge clock_reg) disable iff (!reset_ack_n)
    reg_ack |-> done);
  request_after_ack_low : assert property (@(posedge clock_reg) disable iff (!reset_reg_n)
    $rose(request) |-> $past(core_ack_low) && !$past(done) && $past(core_running));
  request_or_done : assert property (@(posedge clock_reg) disable iff (!reset_reg_n)
    !(request && done));
  core_ack_after_access : assert property (@(posedge clock_core) disable iff (!reset_core_n)
    $rose(core_ack) |-> $past(access_valid));
  access_needs_request : assert property (@(posedge clock_core) disable iff (!reset_core_n)
    access_valid |-> $past(request_seen && !core_ack));
  one_access_per_request : assert property (@(posedge clock_core) disable iff (!reset_core_n)
    access_valid |=> !access_valid && core_ack);

endmodule
