// ============================================================================
// scan_flush_tb.sv : pseudo-random flush of every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 200;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clock, 100 MHz
  always #5 clock = ~clock;

  // ==========================================================================
  // Design
  // ==========================================================================
`ifdef SCAN_TOP
  chiffonier_mle dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .wit_valid      (1'b0),
    .wit_ready      (),
    .wit_data       ('0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       ('0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  mle_slice dut (
    .core_clk       (clock),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_valid      (1'b0),
    .ctl_op         ('0),
    .ctl_data       ('0),
    .wit_valid      (1'b0),
    .wit_data       ('0),
    .wit_chunk_end  (1'b0),
    .sum_valid      (),
    .sum_data       (),
    .sts_build_done (),
    .sts_busy       ()
  );
`endif

  // ==========================================================================
  // Flush
  // ==========================================================================
  int   expected [CHAINS];
  logic sent     [CHAINS][MAX_CYCLES];
  logic seen     [CHAINS][MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int   cycles;

  // Measured delay and polarity of one chain, or -1 where none fits
  function automatic void measure(input int chain, output int length, output logic inverted);
    length = -1;
    inverted = 1'b0;
    for (int delay = 1; delay + MIN_COMPARED <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int t = delay; t < cycles && fits; t++) begin
          if (seen[chain][t] !== (sent[chain][t - delay] ^ polarity[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          length = delay;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h3D5B);
    end
    cycles = longest + 2 * MIN_COMPARED;
    if (cycles > MAX_CYCLES) begin
      $error("chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Each chain gets its own sequence, so crossed chains show too.
    @(negedge clock);
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Every QN stage inverts, so an odd chain returns the inverse.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic inverted;
      bit   good;
      measure(chain, length, inverted);
      good = length == expected[chain] && inverted == expected[chain][0];
      $display("chain %2d  expected %5d flops  measured %5d  %s  %s", chain, expected[chain], length,
               length < 0 ? "broken  " : (inverted ? "inverted" : "direct  "), good ? "PASS" : "FAIL");
      failures += good ? 0 : 1;
    end

    if (failures != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
