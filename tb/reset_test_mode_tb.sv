// ============================================================================
// reset_test_mode_tb.sv : port transfers during single-pin resets
// ============================================================================

`timescale 1ns/1ps

module reset_test_mode_tb;

  import mle_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real     period_ns    = 0.943;
  int      resets_asked = 10;
  int      seed         = 1;
  bit      functional   = 1'b0;
  int      core_high_ps;
  int      core_low_ps;
  int      core_period_ps;
  int      ring_start_ps;
  realtime watchdog_ns  = 2_000_000.0;

  localparam int RING_HALF_PS   = 5000;
  localparam int RING_PERIOD_PS = 2 * RING_HALF_PS;
  localparam int RESET_MIN_PS   = 40000;
  localparam int RESET_EXTRA_PS = 60000;
  localparam int CLEARANCE_PS   = 20;
  localparam int FLOW_WINDOW    = 4;
  localparam int WAIT_LIMIT     = 20000;
  localparam int RISE_WINDOW    = 4000;
  localparam int MAX_REPORTS    = 20;
  localparam int NONE           = -1;
  localparam int WAS_BLOCKED    = -2;
  localparam int AFTER_RISE     = 100000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         wit_valid      = 1'b0;
  logic         wit_ready;
  logic [255:0] wit_data       = '0;
  logic         cmd_valid      = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b1;
  logic [31:0]  res_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [15:0]  ring_out_data;
  logic         scan_mode      = 1'b1;
  logic [19:0]  scan_out;

  chiffonier_mle dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wit_valid      (wit_valid),
    .wit_ready      (wit_ready),
    .wit_data       (wit_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Names
  // ==========================================================================

  typedef enum int {POWER_UP, COMMAND, WITNESS, RING, PHASES} phase_t;
  typedef enum int {CORE_PIN, RING_PIN, PINS} pin_t;

  // Ports under valid and ready
  typedef enum int {CMD, WIT, RES, RING_IN, RING_OUT, PORTS} port_t;

  // Measured nets: the ready and valid outputs and the reset each domain's
  // logic sees
  typedef enum int {CMD_READY, WIT_READY, RES_VALID, CORE_RST,
                    RING_IN_READY, RING_OUT_VALID, RING_RST, SIGNALS} signal_t;

  string phase_names  [PHASES]  = '{"power-up", "command", "witness", "ring"};
  string pin_names    [PINS]    = '{"core_rst_n", "ring_rst_n"};
  string port_names   [PORTS]   = '{"cmd", "wit", "res", "ring_in", "ring_out"};
  string signal_names [SIGNALS] = '{"cmd_ready", "wit_ready", "res_valid", "core_rst",
                                    "ring_in_ready", "ring_out_valid", "ring_rst"};
  pin_t  port_pin     [PORTS]   = '{CORE_PIN, CORE_PIN, CORE_PIN, RING_PIN, RING_PIN};
  pin_t  signal_pin   [SIGNALS] = '{CORE_PIN, CORE_PIN, CORE_PIN, CORE_PIN,
                                    RING_PIN, RING_PIN, RING_PIN};

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  phase_t    phase      = POWER_UP;
  int        failures   = 0;
  longint    core_cycle = 0;
  longint    ring_cycle = 0;
  bit [31:0] rng_state  = 32'h6A09_E667;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("BENCH FAIL [%s] t=%0.3f ns core cycle %0d: %s", phase_names[phase], $realtime, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] t=%0.3f ns core cycle %0d: %s", phase_names[phase], $realtime, core_cycle, message);
  endfunction

  function automatic bit [31:0] random32();
    rng_state = xorshift32(rng_state);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_start_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit     core_traffic   = 1'b0;
  bit     ring_traffic   = 1'b0;
  bit     build_request  = 1'b0;
  bit     cmd_taken      = 1'b0;
  bit     wit_taken      = 1'b0;
  bit     ring_taken     = 1'b0;
  longint session_beats  = 0;
  longint session_builds = 0;
  int     beat_count     = 0;

  function automatic bit [63:0] chal_word(int index, bit [31:0] value);
    return {4'h1, 7'd0, 5'(index), 16'd0, value};
  endfunction

  function automatic bit [63:0] build_word(int height, int tables);
    return {4'h2, 40'd0, 4'(height), 16'(tables)};
  endfunction

  // A word stays on the port until it is taken. A BUILD asked for goes
  // after the word on the port.
  always @(negedge core_clk) begin
    if (!cmd_valid || cmd_taken) begin
      cmd_valid = core_traffic;
      if (build_request) begin
        cmd_data      = build_word(0, 16'hFFFF);
        build_request = 1'b0;
      end else begin
        cmd_data = chal_word(random_range(0, CHALLENGES - 1), random32() % P);
      end
    end
    cmd_taken = 1'b0;

    if (!wit_valid || wit_taken) begin
      wit_valid = core_traffic;
      beat_count++;
      for (int k = 0; k < 8; k++)
        wit_data[32 * k +: 32] = 32'(beat_count * 8 + k) % P;
    end
    wit_taken = 1'b0;
  end

  // Ring frames that the node forwards or serves at once: reads of NODE
  // served here, requests with a hop count of 0 or of 2 and more, and
  // responses. Reads of core registers are left out because they wait for a
  // fresh copy and stall the port.
  logic [15:0] frame [3];
  int          frame_word = 3;

  function automatic void next_frame();
    bit [4:0] hops;
    case (random_range(0, 3))
      0: begin
        frame[0] = {1'b1, 1'b0, 1'b0, 5'd1, 1'b0, 7'h10};
        frame[1] = 16'h0000;
        frame[2] = 16'h0000;
      end
      1: begin
        hops     = 5'(random_range(2, 31));
        frame[0] = {1'b1, 1'(random32()), 1'b0, hops, 1'b0, 7'(random32())};
        frame[1] = {1'b0, 15'(random32())};
        frame[2] = {1'b0, 15'(random32())};
      end
      2: begin
        frame[0] = {1'b1, 1'(random32()), 1'b0, 5'd0, 1'b0, 7'(random32())};
        frame[1] = {1'b0, 15'(random32())};
        frame[2] = {1'b0, 15'(random32())};
      end
      default: begin
        frame[0] = {1'b1, 1'(random32()), 1'b1, 5'(random32()), 1'(random32()), 7'(random32())};
        frame[1] = {1'b0, 15'(random32())};
        frame[2] = {1'b0, 15'(random32())};
      end
    endcase
    frame_word = 0;
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_in_valid || ring_taken) begin
      ring_in_valid = ring_traffic;
      if (ring_traffic) begin
        if (frame_word == 3)
          next_frame();
        ring_in_data = frame[frame_word];
        frame_word++;
      end
    end
    ring_taken = 1'b0;
  end

  // ==========================================================================
  // Edge measurement
  // ==========================================================================

  // After a pin falls, each rising edge of its domain's clock is numbered
  // from 1, and again from 1 after the pin rises. A net is blocked while an
  // output is 0 or while a reset net is 1. The stop edge is the first of
  // the blocked edges that last until the pin rises, so a gap in the
  // traffic just before the reset does not count, and the resume edge is
  // the first free edge after the pin rises.
  typedef struct {
    phase_t  phase;
    signal_t signal;
    int      first_blocked;
    int      first_free;
  } record_t;

  typedef struct {
    phase_t phase;
    port_t  port;
    int     edge_number;
  } reset_transfer_t;

  record_t    records         [$];
  reset_transfer_t in_reset        [$];
  int         violation_count = 0;

  bit     checking                  = 1'b0;
  bit     measuring      [PINS];
  bit     risen          [PINS];
  phase_t measure_phase  [PINS];
  int     since_fall     [PINS];
  int     since_rise     [PINS];
  int     resets_applied [PHASES];
  int     pin_resets     [PINS];
  int     first_blocked  [SIGNALS];
  int     first_free     [SIGNALS];
  bit     blocked_before [SIGNALS];
  bit     blocked_now    [SIGNALS];
  longint transfers      [PHASES][PORTS];
  longint last_transfer  [PORTS];

  function automatic logic signal_value(signal_t signal);
    case (signal)
      CMD_READY:      return cmd_ready;
      WIT_READY:      return wit_ready;
      RES_VALID:      return res_valid;
      CORE_RST:       return dut.core_rst;
      RING_IN_READY:  return ring_in_ready;
      RING_OUT_VALID: return ring_out_valid;
      default:        return dut.ring_rst;
    endcase
  endfunction

  function automatic bit is_reset_net(signal_t signal);
    return signal == CORE_RST || signal == RING_RST;
  endfunction

  function automatic void close_measurement(pin_t pin);
    record_t record;
    if (!measuring[pin])
      return;
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_pin[s] != pin)
        continue;
      record.phase         = measure_phase[pin];
      record.signal        = signal_t'(s);
      record.first_blocked = blocked_before[s] && first_blocked[s] == 1 ? WAS_BLOCKED : first_blocked[s];
      record.first_free    = first_free[s];
      records.push_back(record);
    end
    measuring[pin] = 1'b0;
  endfunction

  function automatic void open_measurement(pin_t pin);
    close_measurement(pin);
    measuring[pin]     = 1'b1;
    risen[pin]         = 1'b0;
    measure_phase[pin] = phase;
    since_fall[pin]    = 0;
    since_rise[pin]    = 0;
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_pin[s] != pin)
        continue;
      blocked_before[s] = blocked_now[s];
      first_blocked[s]  = NONE;
      first_free[s]     = NONE;
    end
  endfunction

  // Run at each rising edge of the pin's clock, before the transfers are
  // checked, so that a violation carries the number of its edge.
  function automatic void measure_edge(pin_t pin);
    logic value;
    bit   blocked;
    if (measuring[pin]) begin
      since_fall[pin]++;
      if (risen[pin])
        since_rise[pin]++;
    end
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_pin[s] != pin)
        continue;
      value   = signal_value(signal_t'(s));
      blocked = is_reset_net(signal_t'(s)) ? value === 1'b1 : value === 1'b0;
      if (checking && value !== 1'b0 && value !== 1'b1)
        fail($sformatf("%s is %b", signal_names[s], value));
      blocked_now[s] = blocked;
      if (measuring[pin] && first_free[s] == NONE) begin
        if (blocked && first_blocked[s] == NONE)
          first_blocked[s] = since_fall[pin];
        else if (!blocked && !risen[pin])
          first_blocked[s] = NONE;
        else if (!blocked && first_blocked[s] != NONE)
          first_free[s] = since_rise[pin];
      end
    end
    if (measuring[pin] && risen[pin] && since_rise[pin] >= RISE_WINDOW)
      close_measurement(pin);
  endfunction

  function automatic int edge_number(pin_t pin);
    if (!measuring[pin])
      return NONE;
    return risen[pin] ? AFTER_RISE + since_rise[pin] : since_fall[pin];
  endfunction

  // ==========================================================================
  // Transfer checks
  // ==========================================================================

  // The logic behind a port is in reset at an edge when its domain's reset
  // net is 1 just before that edge.
  function automatic void check_transfer(port_t port, logic valid, logic ready, logic logic_reset, longint cycle);
    reset_transfer_t transfer;
    if (valid !== 1'b1 || ready === 1'b0)
      return;
    if (ready !== 1'b1) begin
      if (checking)
        fail($sformatf("%s ready/valid %b/%b", port_names[port], valid, ready));
      return;
    end
    transfers[phase][port]++;
    last_transfer[port] = cycle;
    if (!checking || logic_reset === 1'b0)
      return;
    transfer.phase       = phase;
    transfer.port        = port;
    transfer.edge_number = edge_number(port_pin[port]);
    in_reset.push_back(transfer);
    if (port == RES || port == RING_OUT)
      return;
    violation_count++;
    if (violation_count <= MAX_REPORTS)
      $display("VIOLATION [%s] t=%0.3f ns: %s transfer at %s edge %s of %s, logic in reset",
               phase_names[phase], $realtime, port_names[port],
               port_pin[port] == CORE_PIN ? "core_clk" : "ring_clk",
               edge_text(transfer.edge_number), pin_names[port_pin[port]]);
  endfunction

  function automatic string edge_text(int number);
    if (number == NONE)
      return "-";
    if (number == WAS_BLOCKED)
      return "before";
    if (number >= AFTER_RISE)
      return $sformatf("r%0d", number - AFTER_RISE);
    return $sformatf("%0d", number);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    measure_edge(CORE_PIN);

    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      cmd_taken = 1'b1;
      if (cmd_data[63:60] == 4'h2) begin
        session_builds++;
        session_beats = 0;
      end
    end
    if (wit_valid === 1'b1 && wit_ready === 1'b1) begin
      wit_taken = 1'b1;
      session_beats++;
    end

    check_transfer(CMD, cmd_valid, cmd_ready, dut.core_rst, core_cycle);
    check_transfer(WIT, wit_valid, wit_ready, dut.core_rst, core_cycle);
    check_transfer(RES, res_valid, res_ready, dut.core_rst, core_cycle);
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
    measure_edge(RING_PIN);

    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1)
      ring_taken = 1'b1;

    check_transfer(RING_IN, ring_in_valid, ring_in_ready, dut.ring_rst, ring_cycle);
    check_transfer(RING_OUT, ring_out_valid, ring_out_ready, dut.ring_rst, ring_cycle);
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  function automatic longint pin_cycle(pin_t pin);
    return pin == CORE_PIN ? core_cycle : ring_cycle;
  endfunction

  task automatic pin_edge(pin_t pin);
    if (pin == CORE_PIN)
      @(posedge core_clk);
    else
      @(posedge ring_clk);
  endtask

  // Waits for a transfer on every watched port at one edge, so the pulse
  // starts with the traffic flowing.
  task automatic wait_flow(pin_t pin, bit watch [PORTS]);
    int  waited;
    bit  flowing;
    waited = 0;
    do begin
      pin_edge(pin);
      #0;
      flowing = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (watch[p] && last_transfer[p] != pin_cycle(pin))
          flowing = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no flow on the watched ports before a %s pulse", pin_names[pin]));
        finish_run();
      end
    end while (!flowing);
  endtask

  // Keeps a pin change at least CLEARANCE_PS from every rising edge of the
  // pin's clock, so that the sample at that edge is not a race.
  task automatic clear_of_edges(pin_t pin);
    realtime since;
    realtime period;
    period = (pin == CORE_PIN ? core_period_ps : RING_PERIOD_PS) / 1000.0;
    since  = $realtime - (pin == CORE_PIN ? core_edge_time : ring_edge_time);
    if (since < CLEARANCE_PS / 1000.0 || period - since < CLEARANCE_PS / 1000.0)
      #((2 * CLEARANCE_PS) * 1ps);
  endtask

  // The pin falls at a random point of a clock cycle, stays low for the
  // specified minimum and a random extra, and rises again. A third of the
  // pulses are at the minimum.
  task automatic reset_pulse(pin_t pin, bit watch [PORTS]);
    int period_ps;
    int length_ps;

    period_ps = pin == CORE_PIN ? core_period_ps : RING_PERIOD_PS;
    wait_flow(pin, watch);
    #(random_range(CLEARANCE_PS, period_ps - CLEARANCE_PS) * 1ps);
    clear_of_edges(pin);

    for (int p = 0; p < PORTS; p++)
      if (watch[p] && pin_cycle(pin) - last_transfer[p] >= FLOW_WINDOW)
        fail($sformatf("no %s transfer in the %0d cycles before the pulse", port_names[p], FLOW_WINDOW));

    // pin low
    open_measurement(pin);
    if (pin == CORE_PIN)
      core_rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    resets_applied[phase]++;
    pin_resets[pin]++;

    length_ps = RESET_MIN_PS;
    if (random_range(0, 2) != 0)
      length_ps += random_range(0, RESET_EXTRA_PS);
    #(length_ps * 1ps);
    clear_of_edges(pin);

    // pin high
    if (pin == CORE_PIN)
      core_rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    risen[pin] = 1'b1;

    // logic out of reset again
    while ((pin == CORE_PIN ? dut.core_rst : dut.ring_rst) !== 1'b0)
      pin_edge(pin);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  bit watch_command [PORTS] = '{1, 0, 0, 0, 0};
  bit watch_witness [PORTS] = '{1, 1, 0, 0, 0};
  bit watch_ring    [PORTS] = '{0, 0, 0, 1, 0};

  function automatic void start_phase(phase_t next);
    close_measurement(CORE_PIN);
    close_measurement(RING_PIN);
    phase = next;
  endfunction

  // CHAL words in every cycle with no session open
  task automatic command_phase();
    start_phase(COMMAND);
    for (int r = 0; r < resets_asked; r++) begin
      repeat (random_range(4, 60)) @(posedge core_clk);
      reset_pulse(CORE_PIN, watch_command);
    end
    wait_flow(CORE_PIN, watch_command);
  endtask

  // A session of h = 0 tables streams with a beat offered in every cycle
  // and CHAL words between the BUILDs. Half of the sessions hold res_ready
  // at 0, so that two results wait at the reset.
  task automatic witness_phase();
    longint builds;
    longint target;
    bit     hold_results;
    int     waited;

    start_phase(WITNESS);
    for (int r = 0; r < resets_asked; r++) begin
      hold_results  = random_range(0, 1);
      target        = hold_results ? random_range(560, 1400) : random_range(16, 500);
      builds        = session_builds;
      build_request = 1'b1;
      @(negedge core_clk);
      res_ready = !hold_results;
      waited = 0;
      while (session_builds == builds || session_beats < target) begin
        @(posedge core_clk);
        if (++waited > WAIT_LIMIT) begin
          fail($sformatf("session of build %0d streamed %0d of %0d beats", builds + 1, session_beats, target));
          finish_run();
        end
      end
      reset_pulse(CORE_PIN, watch_witness);
    end
    @(negedge core_clk);
    res_ready = 1'b1;
    wait_flow(CORE_PIN, watch_command);
  endtask

  // Ring words in every ring_clk cycle
  task automatic ring_phase();
    start_phase(RING);
    for (int r = 0; r < resets_asked; r++) begin
      repeat (random_range(4, 30)) @(posedge ring_clk);
      reset_pulse(RING_PIN, watch_ring);
    end
    wait_flow(RING_PIN, watch_ring);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets_asked));
    functional     = $test$plusargs("functional");
    scan_mode      = !functional;
    rng_state      = xorshift32(rng_state ^ 32'(seed));
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    ring_start_ps  = random_range(100, RING_PERIOD_PS - 100);
    $display("RUN reset test mode, core period %0d ps, ring period %0d ps, scan_mode %b, seed %0d, %0d resets a phase",
             core_period_ps, RING_PERIOD_PS, scan_mode, seed, resets_asked);

    fork
      run_core_clock();
      run_ring_clock();
    join_none
    fork
      begin
        #(watchdog_ns * 1ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // power-up, both pins low together
    #100ns;
    clear_of_edges(CORE_PIN);
    core_rst_n = 1'b1;
    #10ns;
    clear_of_edges(RING_PIN);
    ring_rst_n = 1'b1;
    while (dut.core_rst !== 1'b0 || dut.ring_rst !== 1'b0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    checking     = 1'b1;
    core_traffic = 1'b1;
    ring_traffic = 1'b1;

    command_phase();
    witness_phase();
    ring_phase();

    repeat (8) @(posedge ring_clk);
    finish_run();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Counts of each value as value:count, in ascending order
  function automatic string histogram(int values [$]);
    int    counts [int];
    string text;
    foreach (values[i])
      counts[values[i]] = counts.exists(values[i]) ? counts[values[i]] + 1 : 1;
    text = "";
    foreach (counts[value])
      text = {text, text == "" ? "" : " ", edge_text(value), ":", $sformatf("%0d", counts[value])};
    return text == "" ? "-" : text;
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void print_summary();
    int    values_blocked [$];
    int    values_free    [$];
    int    values_edges   [$];
    string kind;

    close_measurement(CORE_PIN);
    close_measurement(RING_PIN);

    $display("SUMMARY core period %0d ps, scan_mode %b, seed %0d", core_period_ps, scan_mode, seed);
    $display("SUMMARY edges count from 1 after the pin falls and from r1 after it rises, as edge:count;");
    $display("SUMMARY a net is blocked while an output is 0 or a reset net is 1, before = blocked before the fall");

    // transfers
    $display("SUMMARY %s%s%s%s%s%s", pad("phase", 10), pad("resets", 8), pad("port", 10),
             pad("transfers", 11), pad("in reset", 10), "edges of the transfers in reset");
    for (int ph = COMMAND; ph < PHASES; ph++) begin
      for (int p = 0; p < PORTS; p++) begin
        values_edges.delete();
        foreach (in_reset[v])
          if (in_reset[v].phase == ph && in_reset[v].port == p)
            values_edges.push_back(in_reset[v].edge_number);
        kind = (p == RES || p == RING_OUT) ? " (output, not checked)" : "";
        $display("SUMMARY %s%s%s%s%s%s%s", pad(phase_names[ph], 10), pad($sformatf("%0d", resets_applied[ph]), 8),
                 pad(port_names[p], 10), pad($sformatf("%0d", transfers[ph][p]), 11),
                 pad($sformatf("%0d", values_edges.size()), 10), histogram(values_edges), kind);
      end
    end

    // stop and resume edges
    $display("SUMMARY %s%s%s%s", pad("phase", 10), pad("net", 16), pad("blocked from edge after fall", 34),
             "free again at edge after rise");
    for (int ph = COMMAND; ph < PHASES; ph++) begin
      for (int s = 0; s < SIGNALS; s++) begin
        values_blocked.delete();
        values_free.delete();
        foreach (records[r])
          if (records[r].phase == ph && records[r].signal == s) begin
            values_blocked.push_back(records[r].first_blocked);
            values_free.push_back(records[r].first_free);
          end
        if (values_blocked.size() == 0)
          continue;
        $display("SUMMARY %s%s%s%s", pad(phase_names[ph], 10), pad(signal_names[s], 16),
                 pad(histogram(values_blocked), 34), histogram(values_free));
      end
    end
  endfunction

  function automatic void finish_run();
    print_summary();

    if (pin_resets[CORE_PIN] < 2 * resets_asked || pin_resets[RING_PIN] < resets_asked)
      fail($sformatf("%0d core and %0d ring resets applied, %0d and %0d asked",
                     pin_resets[CORE_PIN], pin_resets[RING_PIN], 2 * resets_asked, resets_asked));
    for (int p = 0; p < PORTS; p++) begin
      if (watch_command[p] && transfers[COMMAND][p] == 0)
        fail($sformatf("no %s transfer in the command phase", port_names[p]));
      if (watch_witness[p] && transfers[WITNESS][p] == 0)
        fail($sformatf("no %s transfer in the witness phase", port_names[p]));
      if (watch_ring[p] && transfers[RING][p] == 0)
        fail($sformatf("no %s transfer in the ring phase", port_names[p]));
    end
    failures += violation_count;

    $display("violations %0d", violation_count);
    $display("END %0d core resets, %0d ring resets, %0d failures", pin_resets[CORE_PIN], pin_resets[RING_PIN], failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
