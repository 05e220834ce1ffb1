// ============================================================================
// mle_slice.sv : eqL slice with two multiply lanes and eight banks
// ============================================================================

module mle_slice #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        scan_en,
  // Chains are stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        ctl_valid,
  input  logic [4:0]  ctl_op,
  input  logic [30:0] ctl_data,

  input  logic        wit_valid,
  input  logic [63:0] wit_data,
  input  logic        wit_chunk_end,

  output logic        sum_valid,
  output logic [30:0] sum_data,

  output logic        sts_build_done,
  output logic        sts_busy
);

  // One lane serving both elements would need a beat every other cycle and
  // twice the build time, which the top does not provide.
  if (LANES != 2) begin : g_lanes_check
    $error("mle_slice supports LANES = 2 only");
  end

  localparam int BANKS = 4 * LANES;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        rst;
  logic        ctl_valid_q;
  logic [4:0]  ctl_op_q;
  logic [30:0] ctl_data_q;
  logic        wit_valid_q;
  logic [63:0] wit_data_q;
  logic        wit_chunk_end_q;

  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctl_valid_q <= 1'b0;
      wit_valid_q <= 1'b0;
    end else begin
      ctl_valid_q <= ctl_valid;
      wit_valid_q <= wit_valid;
    end
  end

  // A command word is read only with its valid, so it is held between commands.
  logic command_clk;

  clock_gate u_cg_command (
    .clk         (core_clk),
    .enable      (ctl_valid),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ctl_op_q   <= ctl_op;
    ctl_data_q <= ctl_data;
  end

  always_ff @(posedge core_clk) begin
    wit_data_q      <= wit_data;
    wit_chunk_end_q <= wit_chunk_end;
  end

  // ---------------------------------------------------------------------------
  // Control and build sequencing
  // ---------------------------------------------------------------------------

  logic        building;
  logic        read_en;
  logic [8:0]  read_index;
  logic        read_side;
  logic        write_load;
  logic        write_en;
  logic [8:0]  write_index;
  logic        write_side;
  logic [7:0]  level_row;
  logic [30:0] challenge;
  logic [1:0]  seed_write;
  logic [30:0] seed_value;

  slice_ctl u_ctl (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ctl_valid      (ctl_valid_q),
    .ctl_op         (ctl_op_q),
    .ctl_data       (ctl_data_q),
    .building       (building),
    .read_en        (read_en),
    .read_index     (read_index),
    .read_side      (read_side),
    .write_load     (write_load),
    .write_en       (write_en),
    .write_index    (write_index),
    .write_side     (write_side),
    .level_row      (level_row),
    .challenge      (challenge),
    .seed_write     (seed_write),
    .seed_value     (seed_value),
    .sts_build_done (sts_build_done),
    .sts_busy       (sts_busy)
  );

  // ---------------------------------------------------------------------------
  // Addressing and write crossbar
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][30:0] write_low_data;
  logic [LANES-1:0][30:0] write_high_data;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][31:0] bank_wdata;
  logic [1:0]             read_bank;
  logic                   first_beat;

  slice_addr #(
    .LANES (LANES)
  ) u_addr (
    .clk             (core_clk),
    .rst             (rst),
    .wit_valid       (wit_valid),
    .wit_valid_q     (wit_valid_q),
    .wit_chunk_end_q (wit_chunk_end_q),
    .building        (building),
    .read_en         (read_en),
    .read_index      (read_index),
    .read_side       (read_side),
    .write_en        (write_en),
    .write_index     (write_index),
    .write_side      (write_side),
    .level_row       (level_row),
    .seed_write      (seed_write[LANES-1:0]),
    .seed_value      (seed_value),
    .write_low_data  (write_low_data),
    .write_high_data (write_high_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .read_bank       (read_bank),
    .first_beat      (first_beat)
  );

  // ---------------------------------------------------------------------------
  // eqL banks
  // ---------------------------------------------------------------------------

  // Bit 31 of every word is written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS-1:0][31:0] bank_rdata;
  // verilator lint_on UNUSEDSIGNAL

  sram_256x32 u_bank [BANKS-1:0] (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  // ---------------------------------------------------------------------------
  // Multiply lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][30:0] product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slice_lane u_lane (
      .clk             (core_clk),
      .scan_en         (scan_en),
      .building        (building),
      .challenge       (challenge),
      .witness         (wit_data_q[32*lane +: 32]),
      .bank_rdata      ({bank_rdata[4*lane+3][30:0], bank_rdata[4*lane+2][30:0],
                         bank_rdata[4*lane+1][30:0], bank_rdata[4*lane][30:0]}),
      .read_bank       (read_bank),
      .write_load      (write_load),
      .product         (product[lane]),
      .write_low_data  (write_low_data[lane]),
      .write_high_data (write_high_data[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulate and chunk sum
  // ---------------------------------------------------------------------------

  slice_acc #(
    .LANES (LANES)
  ) u_acc (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (wit_valid_q),
    .first_beat (first_beat),
    .last_beat  (wit_chunk_end_q),
    .product    (product),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data)
  );

endmodule
