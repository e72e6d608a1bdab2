// ============================================================================
// start_state_check.sv    Core reset from arbitrary start states
// ============================================================================

`timescale 1ns/1ps

module start_state_check;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic        seg_valid  = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data   = 'x;
  logic        seg_eof    = 1'b0;
  logic        link_valid;
  logic        link_ready = 1'b1;
  logic [47:0] link_data;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'bx;
  logic [11:0] cfg_addr   = 'x;
  logic [31:0] cfg_wdata  = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  chirchiq_ltl dut (
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .seg_eof    (seg_eof),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_data  (link_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk is 943 ps unless +period_ns gives another, at the 1 ps precision
  // with the odd picosecond low. The control clock starts at a phase that
  // no multiple of the core period reaches, since the clocks are
  // asynchronous.
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_HALF   = 5.0;
  localparam real CFG_START  = 3.217;
  localparam real FIRST_FALL = 4.1;

  function automatic int clk_period_ps();
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  initial begin
    int period;
    period = clk_period_ps();
    forever begin
      #((period - period / 2) / 1000.0) clk = 1'b1;
      #((period / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_START);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      #(CFG_HALF);
    end
  end

  // Minimum core reset, 16 clk and 4 cfg_clk periods
  function automatic real reset_length();
    real core;
    core = 16.0 * clk_period_ps() / 1000.0;
    return (core > 4.0 * CFG_PERIOD) ? core : 4.0 * CFG_PERIOD;
  endfunction

  // A random part of a cfg_clk period that keeps 1 ps away from both edges,
  // so that no reset or request changes at a cfg_clk edge
  function automatic real offset_in_period();
    int picoseconds;
    picoseconds = $urandom_range(9998, 1);
    if (picoseconds == 5000)
      picoseconds = 5001;
    return picoseconds / 1000.0;
  endfunction

  // Somewhere before the next rising edge of cfg_clk
  function automatic real before_next_edge();
    real phase;
    real left;
    phase = $realtime - CFG_START;
    left  = CFG_PERIOD - (phase - CFG_PERIOD * $floor(phase / CFG_PERIOD));
    return left * $urandom_range(900, 1) / 1000.0;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("START ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // COMMIT and FORMAT are read but never written. A commit changes COMMIT
  // after the write, and FORMAT has fewer bits in the earlier releases.
  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] reset;
    logic [31:0] writable;
  } register_t;

  register_t   registers [$];
  int          writable_registers [$];
  int          nonzero_registers [$];
  logic [31:0] expected [$];
  logic [31:0] last_written [$];
  bit          written [$];

  function automatic void add_register(input string name, input logic [11:0] address,
                                       input logic [31:0] reset, input logic [31:0] writable);
    register_t entry;
    entry.name     = name;
    entry.address  = address;
    entry.reset    = reset;
    entry.writable = writable;
    if (writable != 0)
      writable_registers.push_back(registers.size());
    if (reset != 0)
      nonzero_registers.push_back(registers.size());
    registers.push_back(entry);
    expected.push_back(reset);
    last_written.push_back(32'd0);
    written.push_back(1'b0);
  endfunction

  function automatic void build_map();
    add_register("ID",        12'h000, 32'h4C544C04, 32'h00000000);
    add_register("STATUS",    12'h001, 32'h00000000, 32'h00000000);
    add_register("COMMIT",    12'h002, 32'h00000000, 32'h00000000);
    add_register("CUT",       12'h004, 32'h000000FF, 32'h000000FF);
    add_register("PREDICT",   12'h005, 32'h00400100, 32'h03FF03FF);
    add_register("FORMAT",    12'h006, 32'h00000000, 32'h00000000);
    for (int b = 0; b < 16; b++)
      add_register($sformatf("WEIGHT[%0d]", b), 12'h010 + b, 32'h40404040, 32'hFFFFFFFF);
    for (int b = 0; b < 16; b++)
      add_register($sformatf("COEF[%0d]", b), 12'h020 + b, 32'h00000000, 32'h00FFFFFF);
    add_register("FRAMES",    12'h030, 32'h00000000, 32'h00000000);
    add_register("SEGMENTS",  12'h031, 32'h00000000, 32'h00000000);
    add_register("OVERFLOWS", 12'h032, 32'h00000000, 32'h00000000);
    add_register("LINKS",     12'h033, 32'h00000000, 32'h00000000);
    add_register("REPLACED",  12'h034, 32'h00000000, 32'h00000000);
    add_register("0x003",     12'h003, 32'h00000000, 32'h00000000);
    add_register("0x007",     12'h007, 32'h00000000, 32'h00000000);
    add_register("0x035",     12'h035, 32'h00000000, 32'h00000000);
    add_register("0x7FF",     12'h7FF, 32'h00000000, 32'h00000000);
    add_register("0xFFF",     12'hFFF, 32'h00000000, 32'h00000000);
  endfunction

  function automatic void reset_model();
    foreach (registers[i]) begin
      expected[i] = registers[i].reset;
      written[i]  = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Edges of cfg_clk since each reset last fell and rose
  int  core_fall_edges    = 0;
  int  core_rise_edges    = 0;
  int  control_fall_edges = 0;
  int  control_rise_edges = 100;
  bit  reset_seen         = 1'b0;
  bit  drawn              = 1'b0;

  // Set by +both_resets, with which cfg_rst_n falls and rises with rst_n
  bit  both_resets        = 1'b0;

  // After the rise of a core reset, every rise of cfg_ack must answer a
  // request. The start of each trial lifts this, because its host can
  // drop a request before the acknowledge.
  bit  strict          = 1'b0;
  bit  request_sampled = 1'b0;
  int  request_acks    = 0;
  bit  ack_before      = 1'b0;
  bit  unknown_told    = 1'b0;
  bit  held_told       = 1'b0;
  int  acks            = 0;
  bit  first_ack       = 1'b0;
  int  first_ack_low   = 0;
  int  first_ack_high  = 0;

  // Host state, kept here for the monitor and the phase count
  bit  host_waiting = 1'b0;
  bit  host_dropped = 1'b0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    reset_seen      = 1'b1;
    drawn           = 1'b0;
    unknown_told    = 1'b0;
    held_told       = 1'b0;
  end

  // A request still held when both resets end is taken as a new one, so
  // it can be acknowledged again even if it was acknowledged before
  always @(posedge rst_n) begin
    core_rise_edges = 0;
    first_ack       = 1'b1;
    if (both_resets)
      request_acks = 0;
  end

  always @(negedge cfg_rst_n) begin
    control_fall_edges = 0;
    held_told          = 1'b0;
  end

  always @(posedge cfg_rst_n)
    control_rise_edges = 0;

  always @(posedge cfg_req)
    request_acks = 0;

  always @(posedge cfg_clk) begin
    core_fall_edges++;
    core_rise_edges++;
    control_fall_edges++;
    control_rise_edges++;
    request_sampled = (cfg_req === 1'b1);
  end

  // Each sample is the value that the outputs took at the last rising edge.
  // A state drawn at random is not checked until the reset that follows it.
  always @(negedge cfg_clk) begin
    if (reset_seen && core_fall_edges >= 4 && !drawn) begin
      if ($isunknown({cfg_ack, cfg_rdata})) begin
        if (!unknown_told)
          fail($sformatf("cfg_ack %b and cfg_rdata %08x are unknown at cfg_clk edge %0d after rst_n %s",
                         cfg_ack, cfg_rdata, rst_n ? core_rise_edges : core_fall_edges,
                         rst_n ? "rose" : "fell"));
        unknown_told = 1'b1;
      end else begin
        if (!cfg_ack && cfg_rdata != 0)
          fail($sformatf("cfg_rdata is %08x while cfg_ack is 0", cfg_rdata));

        if (cfg_ack && ((!rst_n) || (!cfg_rst_n && control_fall_edges >= 4)) && !held_told) begin
          fail($sformatf("cfg_ack is 1 at cfg_clk edge %0d after %s fell, during the reset",
                         rst_n ? control_fall_edges : core_fall_edges, rst_n ? "cfg_rst_n" : "rst_n"));
          held_told = 1'b1;
        end

        if (cfg_ack && !ack_before) begin
          acks++;
          if (first_ack && rst_n && core_rise_edges <= 40) begin
            if (first_ack_low == 0 || core_rise_edges < first_ack_low)
              first_ack_low = core_rise_edges;
            if (core_rise_edges > first_ack_high)
              first_ack_high = core_rise_edges;
            first_ack = 1'b0;
          end
          if (rst_n && core_rise_edges < 8)
            fail($sformatf("cfg_ack rose at cfg_clk edge %0d after rst_n rose, before the 8th",
                           core_rise_edges));
          else if (cfg_rst_n && control_rise_edges < 8)
            fail($sformatf("cfg_ack rose at cfg_clk edge %0d after cfg_rst_n rose, before the 8th",
                           control_rise_edges));
          else if (strict && rst_n && !request_sampled)
            fail($sformatf("stale acknowledge: cfg_ack rose at cfg_clk edge %0d after rst_n rose with cfg_req at 0",
                           core_rise_edges));
          if (request_sampled) begin
            request_acks++;
            if (request_acks > 1)
              fail($sformatf("cfg_ack rose %0d times for one request", request_acks));
          end
          host_dropped = 1'b0;
        end
      end
    end
    ack_before = (cfg_ack === 1'b1);
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  // A request waits this many cfg_clk edges for its acknowledge, counted
  // from the raise or from the rise of a reset
  localparam int ACK_LIMIT = 40;

  int  accesses     = 0;
  bit  host_patient = 1'b1;

  task automatic raise(input bit write, input int index, input logic [31:0] data);
    cfg_we       = write;
    cfg_addr     = registers[index].address;
    cfg_wdata    = write ? data : 'x;
    cfg_req      = 1'b1;
    host_waiting = 1'b1;
    host_dropped = 1'b0;
  endtask

  task automatic drop();
    host_dropped = host_waiting;
    host_waiting = 1'b0;
    cfg_req      = 1'b0;
    cfg_we       = 1'bx;
    cfg_addr     = 'x;
    cfg_wdata    = 'x;
  endtask

  // A read or write that the acknowledge completes. An acknowledge seen
  // during a core reset belongs to an access that the reset undoes, so its
  // data is not checked.
  task automatic complete(input bit write, input int index, input logic [31:0] data,
                          input logic [31:0] value, input bit in_reset);
    accesses++;
    if (in_reset)
      return;
    if (write) begin
      if (value !== 32'd0)
        fail($sformatf("cfg_rdata is %08x on the acknowledge of a write to %s", value, registers[index].name));
      if (registers[index].writable != 0) begin
        expected[index]     = data & registers[index].writable;
        last_written[index] = data;
        written[index]      = 1'b1;
      end
    end else if (value !== expected[index]) begin
      if (written[index])
        fail($sformatf("lost write: %s reads %08x after a write of %08x, expected %08x",
                       registers[index].name, value, last_written[index], expected[index]));
      else
        fail($sformatf("%s reads %08x, expected its reset value %08x",
                       registers[index].name, value, expected[index]));
    end
  endtask

  // Waits for the acknowledge and the release. An impatient host drops the
  // request at the given falling edge of cfg_clk inside a reset instead. A
  // slow host keeps cfg_req at 1 for some cycles after the acknowledge.
  task automatic handshake(input bit write, input int index, input logic [31:0] data,
                           input int give_up = -1, input int linger = 0);
    int waited = 0;
    int reset_edges = 0;
    while (host_waiting) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        host_waiting = 1'b0;
        complete(write, index, data, cfg_rdata, rst_n !== 1'b1);

        // A request still up when the reset ends would be taken again
        if (rst_n === 1'b1)
          repeat (linger)
            @(negedge cfg_clk);
        drop();
      end else if (give_up >= 0 && (rst_n === 1'b0 || cfg_rst_n === 1'b0)) begin
        if (reset_edges == give_up) begin
          drop();
          return;
        end
        reset_edges++;
      end else begin
        waited = (rst_n === 1'b1 && cfg_rst_n === 1'b1) ? waited + 1 : 0;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("no acknowledge within %0d cfg_clk edges for the %s of %s",
                         ACK_LIMIT, write ? "write" : "read", registers[index].name));
          drop();
          host_dropped = 1'b0;
          return;
        end
      end
    end

    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("cfg_ack stays %b after cfg_req fell", cfg_ack));
        return;
      end
    end
  endtask

  task automatic access(input bit write, input int index, input logic [31:0] data);
    raise(write, index, data);
    handshake(write, index, data);
  endtask

  task automatic write_any();
    int index;
    index = writable_registers[$urandom_range(writable_registers.size() - 1)];
    access(1'b1, index, $urandom);
  endtask

  task automatic read_all();
    foreach (registers[i]) begin
      @(negedge cfg_clk);
      access(1'b0, i, 'x);
    end
  endtask

  // ==========================================================================
  // Start states
  // ==========================================================================

  // Deposits reach the control side's state register and captured request
  // by name, so they are built only where START_PORT names that instance
  // and run only with +deposit.
  int deposits = 0;

`ifdef START_PORT
  task automatic deposit_port();
    force `START_PORT.state           = type(`START_PORT.state)'(deposits % (1 << $bits(`START_PORT.state)));
    force `START_PORT.capture_write   = $urandom;
    force `START_PORT.capture_address = $urandom;
    force `START_PORT.capture_data    = $urandom;
    #0;
    release `START_PORT.state;
    release `START_PORT.capture_write;
    release `START_PORT.capture_address;
    release `START_PORT.capture_data;
    deposits++;
  endtask
`else
  task automatic deposit_port();
    fail("+deposit needs START_PORT, the control side's instance");
    $fatal(1, "START FAIL: no control side to deposit on");
  endtask
`endif

  // SIM_REDRAW comes with the simulator's random start and draws every
  // variable of the device again
  int redraws = 0;

  task automatic redraw_device();
`ifdef SIM_REDRAW
    `SIM_REDRAW;
    drawn = 1'b1;
    redraws++;
`else
    $fatal(1, "START FAIL: +redraw needs the simulator's random start");
`endif
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  typedef enum int {IDLE, REQUEST, ACKNOWLEDGE, RELEASE, DROPPED, UNKNOWN} phase_t;

  int phases [UNKNOWN + 1];
  bit busy_at_rise = 1'b0;

  function automatic phase_t port_phase();
    if ($isunknown(cfg_ack))
      return UNKNOWN;
    if (host_dropped && !cfg_ack)
      return DROPPED;
    if (cfg_req && !cfg_ack)
      return REQUEST;
    if (cfg_req && cfg_ack)
      return ACKNOWLEDGE;
    if (cfg_ack)
      return RELEASE;
    return IDLE;
  endfunction

  // rst_n at its minimum length. cfg_rst_n stays at 1, or with
  // +both_resets is asserted and released with rst_n, which also covers its
  // own minimum of four cfg_clk periods.
  task automatic core_reset(input bit deposit = 1'b0);
    $assertoff(0, dut);
    if (deposit)
      deposit_port();
    phases[port_phase()]++;
    rst_n = 1'b0;
    if (both_resets)
      cfg_rst_n = 1'b0;
    #(reset_length());
    rst_n = 1'b1;
    if (both_resets)
      cfg_rst_n = 1'b1;
    reset_model();
    busy_at_rise = host_waiting;
    host_dropped = 1'b0;
    strict       = 1'b1;
    $asserton(0, dut);
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  typedef enum int {POWER_UP, QUIET_START, HELD, LEFT, CONTROL, RAISED, DEPOSIT, REDRAW} kind_t;
  typedef enum int {QUIET, WRITE, READ, CARRIED} after_t;

  int kinds [REDRAW + 1];
  int failed [REDRAW + 1];
  int afters [CARRIED + 1];

  // A request raised at once, and the reset falling some cycles into it
  task automatic held_request(input int cycles, input bit control);
    bit          write;
    int          index;
    logic [31:0] data;
    int          give_up;
    write   = $urandom_range(1);
    index   = write ? writable_registers[$urandom_range(writable_registers.size() - 1)]
                    : $urandom_range(registers.size() - 1);
    data    = $urandom;
    give_up = host_patient ? -1 : $urandom_range(3);
    fork
      begin
        raise(write, index, data);
        handshake(write, index, data, give_up, $urandom_range(3));
      end
      begin
        if (control) begin
          #(($urandom_range(8)) * CFG_PERIOD + offset_in_period());
          cfg_rst_n = 1'b0;
          #(4.0 * CFG_PERIOD + $urandom_range(3) * CFG_PERIOD);
          cfg_rst_n = 1'b1;
          #((6 + cycles) * CFG_PERIOD + offset_in_period());
        end else begin
          #(cycles * CFG_PERIOD + offset_in_period());
        end
        core_reset();
      end
    join
  endtask

  // A request dropped again before its acknowledge
  task automatic left_request(input int cycles);
    bit write;
    int index;
    write = $urandom_range(1);
    index = write ? writable_registers[$urandom_range(writable_registers.size() - 1)]
                  : $urandom_range(registers.size() - 1);
    fork
      begin
        raise(write, index, $urandom);
        repeat ($urandom_range(3, 1))
          @(negedge cfg_clk);
        drop();
      end
      begin
        #(cycles * CFG_PERIOD + offset_in_period());
        core_reset();
      end
    join
  endtask

  // A request raised while the reset is asserted, to be taken after it
  task automatic raised_request(input int cycles);
    bit write;
    int index;
    int during;
    write  = $urandom_range(1);
    index  = write ? writable_registers[$urandom_range(writable_registers.size() - 1)]
                   : $urandom_range(registers.size() - 1);
    during = $urandom_range($rtoi(reset_length() * 1000.0) - 1, 1);
    fork
      begin
        #(cycles * CFG_PERIOD + offset_in_period());
        core_reset();
      end
      begin
        wait (rst_n === 1'b0);
        #(during / 1000.0);
        access(write, index, $urandom);
      end
    join
  endtask

  task automatic after_reset(input after_t after);
    int index;
    int quiet;
    afters[after]++;
    case (after)
      QUIET: begin
        quiet = 40 + $urandom_range(8);
        while (core_rise_edges < quiet)
          @(negedge cfg_clk);
      end
      WRITE: begin
        index = writable_registers[$urandom_range(writable_registers.size() - 1)];
        #(before_next_edge());
        access(1'b1, index, $urandom);
        @(negedge cfg_clk);
        access(1'b0, index, 'x);
      end
      READ: begin
        index = $urandom_range(registers.size() - 1);
        if ($urandom_range(3) != 0)
          index = nonzero_registers[$urandom_range(nonzero_registers.size() - 1)];
        #(before_next_edge());
        access(1'b0, index, 'x);
      end
      default: ;
    endcase
  endtask

  task automatic trial(input kind_t kind, input int cycles);
    after_t after;
    int     errors_before;
    kinds[kind]++;
    errors_before = errors;
    after        = after_t'($urandom_range(2));
    host_patient = (kind == HELD || kind == CONTROL) && $urandom_range(1);

    // Registers away from their reset values
    if (kind != POWER_UP)
      repeat ($urandom_range(3, 1)) begin
        @(negedge cfg_clk);
        write_any();
      end

    strict = 1'b0;
    if (kind == POWER_UP) begin
      #(FIRST_FALL);
      core_reset();
    end else begin
      @(negedge cfg_clk);
      case (kind)
        QUIET_START: begin
          #(cycles * CFG_PERIOD + offset_in_period());
          core_reset();
        end
        HELD:    held_request(cycles, 1'b0);
        CONTROL: held_request(cycles % 9, 1'b1);
        LEFT:    left_request(cycles);
        RAISED:  raised_request(cycles);
        DEPOSIT: begin
          #(offset_in_period());
          core_reset(1'b1);
        end

        // A new draw can assert the reset synchronizers' outputs for a few
        // edges, which clears the control side by itself. The reset falls
        // up to five cycles later, so that some trials meet a clean draw.
        REDRAW: begin
          $assertoff(0, dut);
          #(offset_in_period());
          redraw_device();
          #((cycles % 6) * CFG_PERIOD);
          core_reset();
        end
        default: ;
      endcase
    end

    // A request held over the reset has been answered by now
    if (busy_at_rise)
      after = CARRIED;
    after_reset(after);

    @(negedge cfg_clk);
    read_all();
    if (errors > errors_before)
      failed[kind]++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int    trials;
    int    seed;
    bit    deposit;
    bit    redraw;
    kind_t order [$];

    $assertoff(0, dut);
    build_map();
    trials = 600;
    void'($value$plusargs("trials=%d", trials));
    if ($value$plusargs("trial_seed=%d", seed))
      process::self().srandom(seed);
    deposit     = $test$plusargs("deposit");
    redraw      = $test$plusargs("redraw");
    both_resets = $test$plusargs("both_resets");

    order = '{QUIET_START, HELD, LEFT, CONTROL, HELD, LEFT, RAISED};
    if (deposit)
      order.push_back(DEPOSIT);
    if (redraw)
      order.push_back(REDRAW);

    fork
      begin
        trial(POWER_UP, 0);
        for (int number = 1; number < trials; number++)
          trial(order[number % order.size()], (number / order.size()) % 12);
      end
      begin
        #(trials * 20000.0);
        fail($sformatf("watchdog after %0d accesses", accesses));
      end
    join_any
    disable fork;

    if (trials >= 100)
      for (int phase = IDLE; phase <= DROPPED; phase++)
        if (phases[phase] == 0)
          fail($sformatf("no core reset met the %s phase", phase_t'(phase).name()));

    if (both_resets)
      $display("start: every reset holds rst_n and cfg_rst_n low together for %0.3f ns", reset_length());
    $display("start: trials by start %0d power-up, %0d quiet, %0d held, %0d left, %0d control, %0d raised, %0d deposit, %0d redraw",
             kinds[POWER_UP], kinds[QUIET_START], kinds[HELD], kinds[LEFT], kinds[CONTROL], kinds[RAISED],
             kinds[DEPOSIT], kinds[REDRAW]);
    $display("start: trials failed by start %0d power-up, %0d quiet, %0d held, %0d left, %0d control, %0d raised, %0d deposit, %0d redraw",
             failed[POWER_UP], failed[QUIET_START], failed[HELD], failed[LEFT], failed[CONTROL], failed[RAISED],
             failed[DEPOSIT], failed[REDRAW]);
    $display("start: first acknowledge after a rise at cfg_clk edges %0d to %0d", first_ack_low, first_ack_high);
    $display("start: phase at the fall %0d idle, %0d request, %0d acknowledge, %0d release, %0d dropped, %0d unknown",
             phases[IDLE], phases[REQUEST], phases[ACKNOWLEDGE], phases[RELEASE], phases[DROPPED], phases[UNKNOWN]);
    $display("start: after the rise %0d quiet, %0d write, %0d read, %0d carried over",
             afters[QUIET], afters[WRITE], afters[READ], afters[CARRIED]);
    $display("start: %0d trials, %0d acks, %0d accesses, %0d deposits, %0d redraws, %0d errors",
             trials, acks, accesses, deposits, redraws, errors);
    if (errors != 0)
      $fatal(1, "START FAIL: %0d errors", errors);
    $display("START PASS");
    $finish;
  end

endmodule
