// ============================================================================
// xcheck_tb.sv : control outputs stay known from an unknown start
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF  = 0.4715ns;
  localparam realtime RING_HALF  = 5ns;
  localparam realtime RESET_TIME = 40ns;
  localparam int      CYCLES     = 4000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         wit_valid = 1'b0;
  logic         wit_ready;
  logic [255:0] wit_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown = 0;

  // Sampled mid-cycle, where registered outputs have settled
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({wit_ready, cmd_ready, res_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%0.3f ns unknown core output: wit_ready %b cmd_ready %b res_valid %b  core_rst_n %b",
                   $realtime, wit_ready, cmd_ready, res_valid, core_rst_n);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%0.3f ns unknown ring output: ring_in_ready %b ring_out_valid %b  ring_rst_n %b",
                   $realtime, ring_in_ready, ring_out_valid, ring_rst_n);
        end
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Each source holds valid and data until the beat is taken.
  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    if (traffic) begin
      if (!wit_valid || wit_ready) begin
        wit_valid <= $urandom_range(3) != 0;
        for (int word = 0; word < 8; word++) begin
          wit_data[32 * word +: 32] <= $urandom;
        end
      end
      if (!cmd_valid || cmd_ready) begin
        cmd_valid <= $urandom_range(7) == 0;
        cmd_data <= {$urandom, $urandom};
      end
      res_ready <= $urandom_range(3) != 0;
    end
  end

  always @(posedge ring_clk) begin
    if (traffic) begin
      if (!ring_in_valid || ring_in_ready) begin
        ring_in_valid <= $urandom_range(1);
        ring_in_data <= 16'($urandom);
      end
      ring_out_ready <= $urandom_range(3) != 0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic pulse_reset(input bit core, input bit ring);
    @(negedge ring_clk);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #RESET_TIME;
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    // Both resets from time zero, checked once the minimum length has passed
    #RESET_TIME;
    checking = 1'b1;
    #RESET_TIME;
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (20) @(posedge core_clk);
    traffic = 1'b1;
    repeat (CYCLES / 4) @(posedge core_clk);
    pulse_reset(1'b1, 1'b0);
    repeat (CYCLES / 4) @(posedge core_clk);
    pulse_reset(1'b0, 1'b1);
    repeat (CYCLES / 4) @(posedge core_clk);
    pulse_reset(1'b1, 1'b1);
    repeat (CYCLES / 4) @(posedge core_clk);

    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of control outputs", unknown);
    end else begin
      $display("XCHECK PASS: %0d core and %0d ring samples, no unknown control output", core_samples, ring_samples);
    end
    $finish;
  end

endmodule
