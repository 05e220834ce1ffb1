// ============================================================================
// xcheck_outputs_tb.sv : every top output known after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime     CORE_HALF     = 0.4715ns;
  localparam realtime     RING_HALF     = 5ns;
  localparam realtime     RESET_TIME    = 50ns;
  localparam int          NOISE_CYCLES  = 800;
  localparam int          WAIT_LIMIT    = 4000;
  localparam int          TABLES        = 2;
  localparam int          TABLE_BEATS   = 512;
  localparam logic [31:0] MODULUS       = 32'h7800_0001;
  localparam logic [6:0]  RESULT_COUNT  = 7'h05;
  localparam logic [6:0]  STATUS        = 7'h04;

  // ==========================================================================
  // Design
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
  logic         res_ready      = 1'b0;
  logic [31:0]  res_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [15:0]  ring_out_data;
  logic [19:0]  scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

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
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit checking          = 1'b0;
  int core_samples      = 0;
  int ring_samples      = 0;
  int unknown           = 0;
  int unknown_by_port[string];

  // The interface gives ring_out_data no value while ring_out_valid is 0.
  int idle_ring_unknown = 0;

  // A core reset clears both result slots, the port register included, so
  // res_data reads 0 from then until a result enters the port.
  bit port_cleared      = 1'b0;
  int not_cleared       = 0;

  // Result transfers and the idle port after the core reset that follows them
  int results_taken     = 0;
  int results_at_reset  = 0;
  bit after_reset       = 1'b0;
  int idle_after_reset  = 0;

  function automatic void flag(string domain, string port, string value);
    unknown++;
    unknown_by_port[port]++;
    if (unknown <= 20) begin
      $display("%0.3f ns unknown %s output %s = %s  core_rst_n %b ring_rst_n %b res_valid %b",
               $realtime, domain, port, value, core_rst_n, ring_rst_n, res_valid);
    end
  endfunction

  // Registered outputs are sampled mid-cycle, where they have settled.
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(wit_ready))       flag("core", "wit_ready", $sformatf("%b", wit_ready));
      if ($isunknown(cmd_ready))       flag("core", "cmd_ready", $sformatf("%b", cmd_ready));
      if ($isunknown(res_valid))       flag("core", "res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_data))        flag("core", "res_data", $sformatf("%h", res_data));
      if ($isunknown(scan_out[18:0]))  flag("core", "scan_out", $sformatf("%b", scan_out));
      if (res_valid === 1'b1) port_cleared = 1'b0;
      if (port_cleared && res_valid === 1'b0 && !$isunknown(res_data) && res_data !== 32'd0) begin
        not_cleared++;
        if (not_cleared <= 10) begin
          $display("%0.3f ns XCHECK res_data %h with res_valid 0 after a core reset, not cleared", $realtime, res_data);
        end
      end
      if (after_reset && port_cleared && res_valid === 1'b0) idle_after_reset++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_in_ready))   flag("ring", "ring_in_ready", $sformatf("%b", ring_in_ready));
      if ($isunknown(ring_out_valid))  flag("ring", "ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data)) begin
        if (ring_out_valid === 1'b0) idle_ring_unknown++;
        else flag("ring", "ring_out_data", $sformatf("%h", ring_out_data));
      end
      if ($isunknown(scan_out[19]))    flag("ring", "scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) results_taken++;
  end

  task automatic give_up(string reason);
    $error("XCHECK FAIL: %s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Directed traffic
  // ==========================================================================
  // Every task starts and ends just after a rising edge of its clock.
  task automatic send_command(input logic [63:0] word);
    int waited = 0;
    cmd_valid <= 1'b1;
    cmd_data  <= word;
    do begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT) give_up($sformatf("command %h never accepted", word));
    end while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_table(input int beats);
    int waited = 0;
    for (int beat = 0; beat < beats; beat++) begin
      wit_valid <= 1'b1;
      for (int element = 0; element < 8; element++) wit_data[32 * element +: 32] <= $urandom;
      do begin
        @(posedge core_clk);
        if (++waited > WAIT_LIMIT) give_up($sformatf("beat %0d never accepted", beat));
      end while (wit_ready !== 1'b1);
    end
    wit_valid <= 1'b0;
  endtask

  task automatic send_ring_word(input logic [15:0] word);
    int waited = 0;
    ring_in_valid <= 1'b1;
    ring_in_data  <= word;
    do begin
      @(posedge ring_clk);
      if (++waited > WAIT_LIMIT) give_up($sformatf("ring word %h never accepted", word));
    end while (ring_in_ready !== 1'b1);
    ring_in_valid <= 1'b0;
  endtask

  // Read with HOPS = 1, served by the design's own node
  task automatic ring_read(input logic [6:0] address);
    @(posedge ring_clk);
    send_ring_word({1'b1, 1'b0, 1'b0, 5'd1, 1'b0, address});
    send_ring_word(16'h0000);
    send_ring_word(16'h0000);
    repeat (40) @(posedge ring_clk);
  endtask

  task automatic pulse_reset(input bit core, input bit ring);
    @(negedge core_clk);
    #($urandom_range(400) * 1ps);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #RESET_TIME;
    if (core) port_cleared = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // Each source keeps valid and data until the transfer.
  bit noise = 1'b0;

  always @(posedge core_clk) begin
    if (noise) begin
      if (wit_valid !== 1'b1 || wit_ready === 1'b1) begin
        wit_valid <= $urandom_range(4) != 0;
        for (int element = 0; element < 8; element++) wit_data[32 * element +: 32] <= $urandom;
      end
      if (cmd_valid !== 1'b1 || cmd_ready === 1'b1) begin
        cmd_valid <= $urandom_range(5) == 0;
        cmd_data  <= {$urandom, $urandom};
      end
      res_ready <= $urandom_range(2) != 0;
    end
  end

  always @(posedge ring_clk) begin
    if (noise) begin
      if (ring_in_valid !== 1'b1 || ring_in_ready === 1'b1) begin
        ring_in_valid <= $urandom_range(2) != 0;
        ring_in_data  <= 16'($urandom);
      end
      ring_out_ready <= $urandom_range(4) != 0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $display("RUN outputs from an unknown start");

    // Power-on with both resets low, checked once both have acted
    #RESET_TIME;
    checking = 1'b1;
    port_cleared = 1'b1;
    #RESET_TIME;
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_out_ready = 1'b1;

    // One session of two tables at h = 0. The port is held until both
    // results are in, so the pending slot loads as well.
    repeat (8) @(posedge core_clk);
    for (int variable = 0; variable < 12; variable++) begin
      send_command({4'h1, 7'd0, 5'(variable), 16'd0, $urandom % MODULUS});
    end
    send_command({4'h2, 40'd0, 4'd0, 16'(TABLES)});
    for (int table_index = 0; table_index < TABLES; table_index++) send_table(TABLE_BEATS);
    repeat (60) @(posedge core_clk);
    if (res_valid !== 1'b1) give_up("no result after the last beat");
    res_ready <= 1'b1;
    for (int waited = 0; results_taken < TABLES; waited++) begin
      if (waited > WAIT_LIMIT) give_up($sformatf("%0d of %0d results transferred", results_taken, TABLES));
      @(posedge core_clk);
    end
    res_ready <= 1'b0;
    ring_read(RESULT_COUNT);
    ring_read(STATUS);

    // Core reset with the port idle after its transfers
    results_at_reset = results_taken;
    pulse_reset(1'b1, 1'b0);
    after_reset = 1'b1;
    repeat (100) @(posedge core_clk);
    ring_read(STATUS);

    noise = 1'b1;
    repeat (NOISE_CYCLES) @(posedge core_clk);
    after_reset = 1'b0;
    pulse_reset(1'b0, 1'b1);
    repeat (NOISE_CYCLES) @(posedge core_clk);
    pulse_reset(1'b1, 1'b1);
    repeat (NOISE_CYCLES) @(posedge core_clk);
    pulse_reset(1'b1, 1'b0);
    repeat (NOISE_CYCLES) @(posedge core_clk);

    $display("ring_out_data unknown with ring_out_valid 0 in %0d samples", idle_ring_unknown);
    foreach (unknown_by_port[port]) begin
      $display("unknown samples of %s: %0d", port, unknown_by_port[port]);
    end
    if (unknown != 0 || not_cleared != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of top outputs, res_data not cleared in %0d samples",
             unknown, not_cleared);
    end else if (core_samples == 0 || ring_samples == 0 || results_at_reset < TABLES || idle_after_reset == 0) begin
      $error("XCHECK FAIL: incomplete run, %0d results before the core reset, %0d idle samples after it",
             results_at_reset, idle_after_reset);
    end else begin
      $display("XCHECK PASS: %0d core and %0d ring samples with no unknown output, res_data cleared in %0d samples with res_valid 0 after a core reset that followed %0d transfers",
               core_samples, ring_samples, idle_after_reset, results_at_reset);
    end
    $finish;
  end

endmodule
