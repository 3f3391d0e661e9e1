`timescale 1ns / 1ps

module reg_port_tb;

  // CLOCKS
  real  core_period = 6.451;
  real  reg_period = 100.0;
  logic clock_core = 1'b0;
  logic clock_reg = 1'b0;
  int   seed = 1;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period=%f", reg_period));
    if ($test$plusargs("scan_enable")) scan_enable = 1'b1;
    void'($urandom(seed));
    #(real'($urandom_range(6000)) / 1000.0);
    forever #(core_period / 2.0) clock_core = !clock_core;
  end

  initial begin
    #0.001;
    #(reg_period * real'($urandom_range(1000)) / 1000.0);
    forever #(reg_period / 2.0) clock_reg = !clock_reg;
  end

  // Times below scale with clk_reg, so that other clock ratios can be run.
  function automatic real reg_cycles(input real cycles);
    return cycles * reg_period;
  endfunction

  function automatic real up_to(input real length);
    return length * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        reset_core_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic [15:0] access_read_data;

  logic [15:0][3:0] lane_drop_count = '0;
  logic [15:0][3:0] lane_align_count = '0;
  logic [2:0]       late_events = '0;
  logic [2:0]       early_events = '0;
  logic [2:0]       overflow_events = '0;
  logic [2:0]       stored_events = '0;
  logic [5:0]       overrun_events = '0;
  logic             restart_event = 1'b0;
  logic [1:0]       frame_event = 2'd0;
  logic [15:0]      now = '0;
  logic [15:0]      lane_enable;
  logic             scan_enable = 1'b0;   // +scan_enable opens every clock gate

  eoc_reset_sync u_core_reset (
    .clock      (clock_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_core_n)
  );

  eoc_reg_port u_port (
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

  eoc_regs u_regs (
    .clock            (clock_core),
    .reset_n          (reset_core_n),
    .scan_enable      (scan_enable),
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

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %t: %s", $realtime, what);
    end
  endtask

  // GATE HELD CLOSED
`ifdef HELD_GATES
`include "reg_port_tb.svh"
`endif

  // GATED CONFIGURATION
  // At every core edge LANE_ENABLE and SCRATCH must show what the edge before left in them: the write
  // data after a write to their address, their old value otherwise.
  logic [1:0][15:0] config_held;
  logic [1:0][15:0] config_loaded;
  logic [1:0]       config_loads_now;
  bit               config_other_write;   // a write in the cycle, to whichever address
  bit               config_armed = 1'b0;
  int               config_loads [2] = '{0, 0};
  int               config_holds [2] = '{0, 0};
  int               config_errors = 0;
  string            config_name [2] = '{"LANE_ENABLE", "SCRATCH"};

  always @(posedge clock_core) begin
    if (reset_core_n !== 1'b1) begin
      config_armed = 1'b0;
    end else begin
      logic [1:0][15:0] value;
      value = {u_regs.scratch, lane_enable};
      if (config_armed) begin
        for (int index = 0; index < 2; index++) begin
          if (config_loads_now[index] ? value[index] !== config_loaded[index]
              : value[index] !== config_held[index] && !scan_enable) begin
            config_errors++;
            if (config_errors <= 5) begin
              $display("FAIL %t: %s %s (%h, held %h, write data %h)", $realtime, config_name[index],
                       config_loads_now[index] ? "did not load" : "changed without a write", value[index],
                       config_held[index], config_loaded[index]);
            end
          end else if (config_held[index] !== config_loaded[index]) begin
            if (config_loads_now[index]) config_loads[index]++;
            else if (config_other_write) config_holds[index]++;
          end
        end
      end
      config_other_write = access_valid && access_write;
      config_loads_now[0] = access_valid && access_write && access_address == 8'h01;
      config_loads_now[1] = access_valid && access_write && access_address == 8'h03;
      config_held = value;
      config_loaded = {access_write_data, access_write_data};
      config_armed = 1'b1;
    end
  end

  task automatic check_gates();
    for (int index = 0; index < 2; index++) begin
      $display("GATE %s %0d loads, %0d holds through a write to another address", config_name[index],
               config_loads[index], config_holds[index]);
      check(config_loads[index] > 0, $sformatf("%s never loaded a new value", config_name[index]));
      check(scan_enable || config_holds[index] > 0,
            $sformatf("%s never held through a write to another address", config_name[index]));
    end
    check(config_errors == 0, $sformatf("%0d wrong loads or holds of the configuration", config_errors));
  endtask

  // EVENT SOURCES
  // 0 quiet, 1 sparse, 2 busy, 3 every source at its maximum.
  int event_rate = 0;

  function automatic int draw(input int maximum);
    case (event_rate)
      0: return 0;
      1: return ($urandom_range(7) == 0) ? int'($urandom_range(maximum)) : 0;
      2: return int'($urandom_range(maximum));
      default: return maximum;
    endcase
  endfunction

  always @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      lane_drop_count <= '0;
      lane_align_count <= '0;
      late_events <= '0;
      early_events <= '0;
      overflow_events <= '0;
      stored_events <= '0;
      overrun_events <= '0;
      restart_event <= 1'b0;
      frame_event <= 2'd0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        lane_drop_count[lane] <= lane_drop_count[lane] + 4'(draw(event_rate == 3 ? 15 : 2));
        lane_align_count[lane] <= lane_align_count[lane] + 4'(draw(event_rate == 3 ? 15 : 1));
      end
      late_events <= 3'(draw(4));
      early_events <= 3'(draw(4));
      overflow_events <= 3'(draw(4));
      stored_events <= 3'(draw(4));
      overrun_events <= 6'(draw(48));
      restart_event <= 1'(draw(1));
      frame_event <= 2'(draw(2));
    end
    now <= 16'($urandom());
  end

  // EVENT STAGE
  // The registers take the core event counts through a register stage of their own.
  logic [2:0] late_staged;
  logic [2:0] early_staged;
  logic [2:0] overflow_staged;
  logic [2:0] stored_staged;
  logic [5:0] overrun_staged;
  logic       restart_staged;

  always @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      late_staged <= '0;
      early_staged <= '0;
      overflow_staged <= '0;
      stored_staged <= '0;
      overrun_staged <= '0;
      restart_staged <= 1'b0;
    end else begin
      late_staged <= late_events;
      early_staged <= early_events;
      overflow_staged <= overflow_events;
      stored_staged <= stored_events;
      overrun_staged <= overrun_events;
      restart_staged <= restart_event;
    end
  end

  // REFERENCE MODEL
  // The model follows the accesses that the port hands to the registers, and each of them is
  // checked against the request that the user made.
  logic [15:0] model_counter[256];
  logic [15:0] model_lane_enable;
  logic [15:0] model_scratch;
  logic [15:0][3:0] model_drop_previous;
  logic [15:0][3:0] model_align_previous;

  typedef struct {
    realtime     at;
    logic        write;
    logic [7:0]  address;
    logic [15:0] write_data;
    logic [15:0] read_value;
  } strobe_t;

  strobe_t strobes[$];

  function automatic logic [15:0] model_read(input logic [7:0] address);
    if (address == 8'h00) begin
      return 16'hE0C5;
    end
    if (address == 8'h01) begin
      return model_lane_enable;
    end
    if (address == 8'h02) begin
      return now;
    end
    if (address == 8'h03) begin
      return model_scratch;
    end
    if (is_counter(address)) begin
      return model_counter[address];
    end
    return 16'h0000;
  endfunction

  function automatic int model_events(input logic [7:0] address);
    if (address >= 8'h10 && address <= 8'h1F) begin
      return int'(4'(lane_drop_count[address[3:0]] - model_drop_previous[address[3:0]]));
    end
    if (address >= 8'h20 && address <= 8'h2F) begin
      return int'(4'(lane_align_count[address[3:0]] - model_align_previous[address[3:0]]));
    end
    case (address)
      8'h30: return int'(late_staged);
      8'h31: return int'(early_staged);
      8'h32: return int'(overflow_staged);
      8'h33: return int'(overrun_staged);
      8'h34: return int'(restart_staged);
      8'h35: return int'(stored_staged);
      8'h36: return int'(frame_event);
      default: return 0;
    endcase
  endfunction

  always @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      for (int address = 0; address < 256; address++) begin
        model_counter[address] = '0;
      end
      model_lane_enable = '0;
      model_scratch = '0;
      model_drop_previous = '0;
      model_align_previous = '0;
    end else begin
      bit written;
      written = access_valid && access_write;
      if (access_valid) begin
        strobes.push_back('{$realtime, access_write, access_address, access_write_data, model_read(access_address)});
      end
      for (int address = 8'h10; address <= 8'h36; address++) begin
        if (is_counter(8'(address))) begin
          int total;
          if (written && access_address == 8'(address)) begin
            total = model_events(8'(address));
          end else begin
            total = int'(model_counter[address]) + model_events(8'(address));
          end
          if (address <= 8'h34 && total > 16'hFFFF) begin
            total = 16'hFFFF;
          end
          model_counter[address] = 16'(total);
        end
      end
      if (written && access_address == 8'h01) begin
        model_lane_enable = access_write_data;
      end
      if (written && access_address == 8'h03) begin
        model_scratch = access_write_data;
      end
      model_drop_previous = lane_drop_count;
      model_align_previous = lane_align_count;
    end
  end

  always @(negedge clock_core) begin
    if (reset_core_n && lane_enable != model_lane_enable) begin
      failed++;
      $display("FAIL %t: lane_enable %h, expected %h", $realtime, lane_enable, model_lane_enable);
    end
  end

  // PIN MONITORS
  // From a random start state the flops take their reset on the first clock edge, so the pins
  // are judged once the first resets have ended.
  bit monitoring = 1'b0;
  int ack_rises = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
  end

  // A rise of reg_ack that comes after the fall of rst_core_n, even within the same time step,
  // was never given to the user.
  int ack_rises_running = 0;

  always @(posedge reg_ack) begin
    if (rst_core_n === 1'b1) ack_rises_running++;
  end

  // reg_ack may rise one edge after the edge that samples reg_req high.
  logic [1:0] request_history = '0;
  logic       ack_previous = 1'b0;

  always @(posedge clock_reg) begin
    if (monitoring && reg_ack && !ack_previous && !request_history[1]) begin
      failed++;
      $display("FAIL %t: reg_ack without a request", $realtime);
    end
    ack_previous <= reg_ack;
    request_history <= {request_history[0], reg_req};
  end

  always @(posedge clock_core) begin
    if (monitoring && !rst_core_n && reg_ack) begin
      failed++;
      $display("FAIL %t: reg_ack high while rst_core_n is asserted", $realtime);
    end
  end

  // USER
  // The user changes its inputs within the input delay after a clk_reg edge, and samples
  // reg_ack and reg_rdata on the edges.
  int accesses = 0;

  task automatic user_delay();
    #(reg_cycles(0.01) + up_to(reg_cycles(0.44)));
  endtask

  task automatic raise(input bit write, input logic [7:0] address, input logic [15:0] data);
    @(posedge clock_reg);
    user_delay();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic finish_access(output logic [15:0] read_value, output bit acknowledged);
    int waited;
    waited = 0;
    acknowledged = 1'b0;
    read_value = 'x;
    while (waited < 300) begin
      @(posedge clock_reg);
      if (reg_ack) begin
        acknowledged = 1'b1;
        read_value = reg_rdata;
        break;
      end
      waited++;
    end
    user_delay();
    reg_req = 1'b0;
    reg_we = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = 16'($urandom());
    waited = 0;
    while (waited < 300) begin
      @(posedge clock_reg);
      if (!reg_ack) begin
        break;
      end
      waited++;
    end
    accesses++;
  endtask

  // ACKNOWLEDGE TIMING
  // Edges are counted from the edge that first samples reg_req high to the edge at which reg_ack
  // rises, and from the edge that first samples it low to the fall. A request first sampled within
  // eight edges of the end of a reset is counted apart, and an access that meets a reset is left out.
  int  rise_edges = -1;
  int  fall_edges = -1;
  int  edges_since_reset = 0;
  bit  after_reset = 1'b0;
  bit  cut_by_reset = 1'b0;
  bit  request_previous = 1'b0;
  int  timing_minimum [3] = '{1000, 1000, 1000};   // normal rise, rise after a reset, fall
  int  timing_maximum [3] = '{-1, -1, -1};
  string timing_name [3] = '{"rise", "rise after a reset", "fall"};

  function automatic void timing_record(input int kind, input int edges);
    if (edges < timing_minimum[kind]) timing_minimum[kind] = edges;
    if (edges > timing_maximum[kind]) timing_maximum[kind] = edges;
  endfunction

  always @(posedge clock_reg) begin
    if (!rst_core_n || !rst_reg_n) begin
      edges_since_reset = 0;
      cut_by_reset = 1'b1;
    end else begin
      edges_since_reset++;
    end
    if (rise_edges >= 0) rise_edges++;
    if (fall_edges >= 0) fall_edges++;
    if (monitoring && reg_req && !request_previous && !reg_ack) begin
      rise_edges = 0;
      after_reset = edges_since_reset <= 8;
      cut_by_reset = !rst_core_n || !rst_reg_n;
    end
    if (!reg_req && request_previous && fall_edges < 0) begin
      fall_edges = 0;
    end
    request_previous = reg_req;
  end

  always @(negedge clock_reg) begin
    if (!rst_core_n || !rst_reg_n) cut_by_reset = 1'b1;
    if (rise_edges >= 0 && reg_ack) begin
      if (!cut_by_reset) timing_record(after_reset ? 1 : 0, rise_edges);
      rise_edges = -1;
    end
    if (fall_edges >= 0 && !reg_ack) begin
      if (!cut_by_reset) timing_record(2, fall_edges);
      fall_edges = -1;
    end
  end

  task automatic report_timing();
    for (int kind = 0; kind < 3; kind++) begin
      $display("ACK TIMING %s: edges %0d to %0d", timing_name[kind], timing_minimum[kind], timing_maximum[kind]);
    end
  endtask

  // ACCESS ENGINE
  // One process makes every plain access, so that the sequence only queues them. Each access
  // gives exactly one strobe with the user's fields, and a read returns the model's value of
  // that core cycle.
  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [15:0] data;
  } request_t;

  request_t    requests[$];
  int          requests_made = 0;
  int          requests_done = 0;
  logic [15:0] engine_value;

  initial begin
    forever begin
      request_t request;
      bit acknowledged;
      int first;
      logic [15:0] read_value;
      wait (requests.size() > 0);
      request = requests.pop_front();
      first = strobes.size();
      raise(request.write, request.address, request.data);
      finish_access(read_value, acknowledged);
      check(acknowledged, $sformatf("access %0s %h acknowledged", request.write ? "write" : "read",
                                    request.address));
      check(strobes.size() == first + 1, $sformatf("access %h performed once (%0d strobes)",
                                                   request.address, strobes.size() - first));
      if (strobes.size() == first + 1) begin
        strobe_t strobe;
        strobe = strobes[first];
        check(strobe.write == request.write && strobe.address == request.address
              && (!request.write || strobe.write_data == request.data),
              $sformatf("access %h reaches the core unchanged", request.address));
        if (!request.write) begin
          check(read_value === strobe.read_value, $sformatf("read %h gives %h, expected %h",
                                                            request.address, read_value, strobe.read_value));
        end
      end
      engine_value = read_value;
      requests_done++;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_value);
    int ticket;
    requests_made++;
    ticket = requests_made;
    requests.push_back('{write, address, data});
    wait (requests_done == ticket);
    read_value = engine_value;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
    check(value === expected, $sformatf("%s: read %h gives %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_register(input logic [7:0] address);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
  endtask

  function automatic bit is_counter(input logic [7:0] address);
    return (address >= 8'h10 && address <= 8'h2F) || (address >= 8'h30 && address <= 8'h36);
  endfunction

  function automatic bit is_listed(input logic [7:0] address);
    return address <= 8'h03 || is_counter(address);
  endfunction

  // RESETS
  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // From reg_req to the fall of reg_ack, with room for the core side at any clock ratio.
  function automatic real transfer_span();
    return reg_cycles(13.0) + 24.0 * core_period;
  endfunction

  // The specification's minimum of four clk_reg periods, and never less than four core periods.
  function automatic real reset_length();
    real minimum;
    minimum = reg_cycles(4.0) > 4.0 * core_period ? reg_cycles(4.0) : 4.0 * core_period;
    return minimum + up_to(reg_cycles(2.0));
  endfunction

  // SEQUENCE
  initial begin
    logic [15:0] value;
    logic [15:0] scratch_value;
    logic [15:0] enable_value;

    // both resets from a random start state, then an access in the first cycle
    #0.001;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(reset_length());
    rst_reg_n = 1'b1;
    #(up_to(reg_cycles(0.5)));
    rst_core_n = 1'b1;
    monitoring = 1'b1;
    read_expect(8'h00, 16'hE0C5, "first access after both resets");

    // every address after reset
    for (int address = 0; address < 256; address++) begin
      if (address == 8'h00) begin
        read_expect(8'(address), 16'hE0C5, "ID");
      end else if (address == 8'h02) begin
        read_register(8'(address));
      end else begin
        read_expect(8'(address), 16'h0000, "reset value");
      end
    end

    // configuration
    scratch_value = 16'($urandom());
    enable_value = 16'($urandom());
    write_register(8'h03, scratch_value);
    write_register(8'h01, enable_value);
    read_expect(8'h03, scratch_value, "SCRATCH");
    read_expect(8'h01, enable_value, "LANE_ENABLE");
    check(lane_enable == enable_value, "lane_enable follows LANE_ENABLE");
    write_register(8'h00, 16'h1234);
    write_register(8'h02, 16'h1234);
    for (int round = 0; round < 24; round++) begin
      logic [7:0] address;
      address = 8'($urandom());
      while (is_listed(address)) begin
        address = 8'($urandom());
      end
      write_register(address, 16'($urandom()));
      read_expect(address, 16'h0000, "unlisted address");
    end
    read_expect(8'h00, 16'hE0C5, "ID after writes");
    read_expect(8'h03, scratch_value, "SCRATCH after writes elsewhere");
    read_expect(8'h01, enable_value, "LANE_ENABLE after writes elsewhere");

    // counting, with reads and clears while the sources count
    for (int rate = 1; rate <= 2; rate++) begin
      event_rate = rate;
      for (int round = 0; round < 120; round++) begin
        logic [7:0] address;
        address = 8'h10 + 8'($urandom_range(8'h26));
        if ($urandom_range(3) == 0) begin
          write_register(address, 16'($urandom()));
        end else begin
          read_register(address);
        end
      end
    end
    for (int address = 8'h10; address <= 8'h36; address++) begin
      read_register(8'(address));
    end

    // saturation, and HITS wrapping (FRAMES and RESTART need 65536 cycles and are left out)
    event_rate = 3;
    repeat (20000) @(posedge clock_core);
    for (int address = 8'h10; address <= 8'h36; address++) begin
      read_register(8'(address));
    end
    read_expect(8'h30, 16'hFFFF, "LATE saturated");
    read_expect(8'h33, 16'hFFFF, "OVERRUN saturated");
    read_expect(8'h1F, 16'hFFFF, "LANE_DROP saturated");
    event_rate = 2;
    for (int address = 8'h10; address <= 8'h36; address++) begin
      write_register(8'(address), 16'hFFFF);
    end
    for (int address = 8'h10; address <= 8'h36; address++) begin
      read_register(8'(address));
    end
    event_rate = 1;

    // core reset alone after odd and even access counts, then an access in the first cycle
    event_rate = 0;
    for (int count = 1; count <= 4; count++) begin
      scratch_value = 16'($urandom());
      for (int access_index = 0; access_index < count; access_index++) begin
        write_register(8'h03, scratch_value);
      end
      read_expect(8'h03, scratch_value, "SCRATCH before a core reset");
      #(up_to(reg_cycles(3.0)));
      pulse_core_reset(reset_length());
      scratch_value = 16'($urandom());
      write_register(8'h03, scratch_value);
      read_expect(8'h03, scratch_value, "write in the first cycle after a core reset");
      read_expect(8'h01, 16'h0000, "LANE_ENABLE cleared by the core reset");
      read_expect(8'h35, 16'h0000, "HITS cleared by the core reset");
    end
    event_rate = 1;

    // register reset alone keeps configuration and counters
    for (int count = 1; count <= 2; count++) begin
      scratch_value = 16'($urandom());
      enable_value = 16'($urandom());
      write_register(8'h03, scratch_value);
      write_register(8'h01, enable_value);
      #(up_to(reg_cycles(3.0)));
      pulse_reg_reset(reset_length());
      read_expect(8'h03, scratch_value, "SCRATCH kept through the register reset");
      read_expect(8'h01, enable_value, "LANE_ENABLE kept through the register reset");
      read_register(8'h35);
    end

    // both resets together
    pulse_both();
    read_expect(8'h00, 16'hE0C5, "first access after both resets together");
    read_expect(8'h03, 16'h0000, "SCRATCH cleared by both resets");

    // a write pending across a core reset, the reset starting at every point of the transfer
    for (real offset = up_to(transfer_span() / 60.0); offset < transfer_span(); offset += transfer_span() / 60.0) begin
      pending_across_core_reset(offset, reset_length());
    end

    // a core reset at the edge at which an access completes, before it, with it and after it
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 5; index++) begin
        reset_at_completion(1'(round), completion_offset(index));
      end
    end

    // a request raised while the core reset is asserted
    for (int round = 0; round < 6; round++) begin
      raised_during_core_reset();
    end

    // a register reset at every point of a transfer
    for (real offset = up_to(transfer_span() / 30.0); offset < transfer_span(); offset += transfer_span() / 30.0) begin
      register_reset_in_transfer(offset, reset_length());
    end

    // both resets at every point of a transfer
    for (real offset = up_to(transfer_span() / 20.0); offset < transfer_span(); offset += transfer_span() / 20.0) begin
      both_resets_in_transfer(offset);
    end

    // counters again after all resets
    event_rate = 2;
    for (int round = 0; round < 40; round++) begin
      read_register(8'h10 + 8'($urandom_range(8'h26)));
    end

    check(ack_rises > 0, "acknowledges seen");
    $display("%0d accesses, %0d acknowledges", accesses, ack_rises);
    $display("core reset during a write: %0d acknowledged before it, %0d performed after it (%0d also before it)",
             pending_before, pending_after, pending_redone);
    check(pending_before > 0 && pending_redone > 0 && pending_after > pending_redone,
          "core reset met a write in every phase");
    $display("core reset at the completing edge: %0d acknowledged before it, %0d performed after it",
             completion_given, completion_redone);
    check(completion_given > 0 && completion_redone > 0, "core reset at the completing edge met both outcomes");
    report_timing();
    check_gates();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic pulse_both();
    real length;
    length = reset_length();
    fork
      pulse_core_reset(length);
      begin
        #(up_to(reg_cycles(0.5)));
        pulse_reg_reset(length);
      end
    join
  endtask

  int pending_before = 0;
  int pending_after = 0;
  int pending_redone = 0;

  // If reg_ack rose before the core reset, the write was performed before it and the reset
  // cleared it; otherwise it is performed once after the reset ends.
  task automatic pending_across_core_reset(input real offset, input real length);
    logic [15:0] data;
    logic [15:0] value;
    bit acknowledged;
    bit acknowledged_first;
    int first;
    int rises;
    realtime reset_time;
    data = 16'($urandom()) | 16'h0001;
    write_register(8'h03, 16'h0000);
    first = strobes.size();
    rises = ack_rises;
    raise(1'b1, 8'h03, data);
    fork
      begin
        #(offset);
        reset_time = $realtime;
        acknowledged_first = ack_rises > rises;
        pulse_core_reset(length);
      end
      finish_access(value, acknowledged);
    join
    check(acknowledged, $sformatf("write pending across a core reset at %0.1f ns acknowledged", offset));
    if (acknowledged_first) begin
      pending_before++;
      read_expect(8'h03, 16'h0000, $sformatf("write acknowledged before a core reset at %0.1f ns", offset));
    end else begin
      int performed;
      performed = 0;
      foreach (strobes[index]) begin
        if (index >= first && strobes[index].at > reset_time) begin
          performed++;
        end
      end
      pending_after++;
      if (strobes.size() - first > performed) begin
        pending_redone++;
      end
      check(performed == 1, $sformatf("write pending across a core reset at %0.1f ns performed once after it (%0d)",
                                  offset, performed));
      read_expect(8'h03, data, $sformatf("write pending across a core reset at %0.1f ns", offset));
    end
  endtask

  // Offset of the core reset from the edge at which done and reg_rdata take the access, in ns.
  // Zero asserts it in the same time step as that edge.
  function automatic real completion_offset(input int index);
    case (index)
      0: return -reg_cycles(0.3);
      1: return -0.001;
      2: return 0.0;
      3: return 0.001;
      default: return reg_cycles(0.3);
    endcase
  endfunction

  int  completion_given = 0;
  int  completion_redone = 0;

  // An access whose reg_ack rose before the core reset was performed before it and is not performed
  // again. Any other is performed once after the reset, and only then acknowledged. A read returns
  // the value of the one read that counts, never the previous access's word or a mix.
  task automatic reset_at_completion(input bit write, input real phase);
    logic [15:0] old_value;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] expected_read;
    logic [15:0] expected_after;
    bit acknowledged;
    bit given;
    int first;
    int rises;
    int performed_before;
    int performed_after;
    int waited;
    realtime reset_start;
    realtime reset_end;
    string what;
    old_value = 16'($urandom()) | 16'h0101;
    if (old_value == 16'hE0C5) old_value = 16'h5A5A;
    data = ~old_value;
    what = $sformatf("%0s with a core reset %0.3f ns from the completing edge", write ? "write" : "read", phase);
    write_register(8'h03, old_value);
    read_register(8'h00);
    first = strobes.size();
    rises = ack_rises_running;
    raise(write, 8'h03, data);
    fork
      begin
        waited = 0;
        do begin
          @(negedge clock_reg);
          waited++;
        end while (!(u_port.complete === 1'b1 && u_port.done === 1'b0) && waited < 300);
        check(waited < 300, $sformatf("%s: access completes", what));
        if (phase == 0.0) begin
          @(posedge clock_reg);
        end else begin
          #(reg_cycles(0.5) + phase);
        end
        reset_start = $realtime;
        rst_core_n = 1'b0;
        #(reset_length());
        given = ack_rises_running > rises;
        reset_end = $realtime;
        rst_core_n = 1'b1;
      end
      finish_access(value, acknowledged);
    join

    performed_before = 0;
    performed_after = 0;
    for (int index = first; index < strobes.size(); index++) begin
      if (strobes[index].at < reset_start) performed_before++;
      if (strobes[index].at > reset_end) performed_after++;
    end
    check(acknowledged, $sformatf("%s: acknowledged", what));
    if (given) begin
      completion_given++;
      check(performed_before == 1 && performed_after == 0,
            $sformatf("%s: acknowledged before the reset, performed %0d times before and %0d after it",
                      what, performed_before, performed_after));
      expected_read = old_value;
      expected_after = 16'h0000;
    end else begin
      completion_redone++;
      check(performed_after == 1,
            $sformatf("%s: acknowledged after the reset, performed %0d times before and %0d after it",
                      what, performed_before, performed_after));
      expected_read = 16'h0000;
      expected_after = write ? data : 16'h0000;
    end
    if (!write) begin
      check(value === expected_read, $sformatf("%s: reads %h, expected %h", what, value, expected_read));
    end
    read_expect(8'h03, expected_after, what);
  endtask

  task automatic raised_during_core_reset();
    logic [15:0] data;
    logic [15:0] value;
    bit acknowledged;
    int first;
    data = 16'($urandom());
    first = strobes.size();
    fork
      pulse_core_reset(reset_length());
      begin
        #(up_to(reg_cycles(0.5)));
        raise(1'b1, 8'h03, data);
        finish_access(value, acknowledged);
      end
    join
    check(acknowledged, "write raised during a core reset acknowledged");
    check(strobes.size() == first + 1, "write raised during a core reset performed once");
    read_expect(8'h03, data, "write raised during a core reset");
  endtask

  // An access cut by the register reset may or may not be performed; the next one, in the
  // first cycle after the reset, must be performed once.
  task automatic register_reset_in_transfer(input real offset, input real length);
    logic [15:0] old_data;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] next_data;
    old_data = 16'($urandom());
    data = ~old_data;
    write_register(8'h03, old_data);
    raise(1'b1, 8'h03, data);
    #(offset);
    pulse_reg_reset(length);
    reg_req = 1'b0;
    next_data = 16'($urandom());
    write_register(8'h01, next_data);
    access(1'b0, 8'h03, 16'h0000, value);
    check(value == old_data || value == data, $sformatf("write cut by a register reset at %0.1f ns gives %h",
                                                        offset, value));
    read_expect(8'h01, next_data, "write in the first cycle after a register reset");
  endtask

  task automatic both_resets_in_transfer(input real offset);
    logic [15:0] data;
    data = 16'($urandom());
    raise(1'b1, 8'h03, data);
    #(offset);
    pulse_both();
    reg_req = 1'b0;
    write_register(8'h03, data);
    read_expect(8'h03, data, "write in the first cycle after both resets");
    read_expect(8'h01, 16'h0000, "LANE_ENABLE after both resets");
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
