// ============================================================================
// chiffonier_mle.sv : multilinear extension evaluation unit, top level
// ============================================================================

module chiffonier_mle (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         wit_valid,
  output logic         wit_ready,
  input  logic [255:0] wit_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Top chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_rst;
  logic       core_gate_rst;
  logic       ring_rst;
  logic       core_port_block;
  logic       ring_port_block;
  logic [3:0] slice_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode  (scan_mode),
    .rst        (core_rst),
    .port_block (core_port_block)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst        (ring_rst),
    .port_block (ring_port_block)
  );

  // The clock gates take their reset term from the port block, which equals
  // the core reset outside scan mode. Their enables then load neither
  // stage2_n nor the reset net that starts the worst paths to the result
  // port.
  assign core_gate_rst = core_port_block;

  // Slice reset, one register per slice so each can sit by its slice
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {4{!core_rst}};
  end

  // ---------------------------------------------------------------------------
  // Register ring and core registers
  // ---------------------------------------------------------------------------

  localparam int SNAP_W = 77;

  logic              wr_req;
  logic [1:0]        wr_sel;
  logic [29:0]       wr_value;
  logic              wr_ack;
  logic              snap_req;
  logic [SNAP_W-1:0] snap_data;
  logic              snap_ack;

  logic              cmd_en;
  logic [3:0]        err_set;
  logic              session_open;
  logic              building;
  logic              build_waiting;
  logic [1:0]        slots;
  logic              result_taken;
  logic [15:0]       tables_left;
  logic [3:0]        session_h;
  logic              stale_set;

  ring_node #(.SNAP_W(SNAP_W)) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .port_block     (ring_port_block),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .wr_req         (wr_req),
    .wr_sel         (wr_sel),
    .wr_value       (wr_value),
    .wr_ack         (wr_ack),
    .snap_req       (snap_req),
    .snap_data      (snap_data),
    .snap_ack       (snap_ack)
  );

  core_regs #(.SNAP_W(SNAP_W)) u_core_regs (
    .core_clk      (core_clk),
    .rst           (core_rst),
    .gate_rst      (core_gate_rst),
    .scan_en       (scan_en),
    .wr_req        (wr_req),
    .wr_sel        (wr_sel),
    .wr_value      (wr_value),
    .wr_ack        (wr_ack),
    .snap_req      (snap_req),
    .snap_data     (snap_data),
    .snap_ack      (snap_ack),
    .cmd_en        (cmd_en),
    .err_set       (err_set),
    .session_open  (session_open),
    .building      (building),
    .build_waiting (build_waiting),
    .slots         (slots),
    .result_taken  (result_taken),
    .tables_left   (tables_left),
    .session_h     (session_h),
    .stale_set     (stale_set)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic              wit_accept;
  logic              stream_open_next;
  logic              session_go;
  logic [7:0]        chunk_mask;
  logic [19:0][30:0] chal;
  logic [7:0][30:0]  seed;
  logic              seeds_done;
  logic              eqh_done;
  logic [3:0]        ctl_valid;
  logic [3:0][4:0]   ctl_op;
  logic [3:0][30:0]  ctl_data;
  logic [3:0]        slice_done;
  // The build end is taken from build done alone
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]        slice_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic              result_entered;
  logic [2:0]        cmd_error;
  logic              range_error;

  sequencer u_sequencer (
    .clk              (core_clk),
    .rst              (core_rst),
    .gate_rst         (core_gate_rst),
    .port_block       (core_port_block),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_en           (cmd_en),
    .wit_accept       (wit_accept),
    .stream_open_next (stream_open_next),
    .session_go       (session_go),
    .session_h        (session_h),
    .chunk_mask       (chunk_mask),
    .chal             (chal),
    .seed             (seed),
    .seeds_done       (seeds_done),
    .eqh_done         (eqh_done),
    .ctl_valid        (ctl_valid),
    .ctl_op           (ctl_op),
    .ctl_data         (ctl_data),
    .slice_done       (slice_done),
    .result_entered   (result_entered),
    .result_held      (res_valid),
    .cmd_error        (cmd_error),
    .session_open     (session_open),
    .building         (building),
    .build_waiting    (build_waiting),
    .tables_left      (tables_left),
    .stale_set        (stale_set)
  );

  assign err_set = {range_error, cmd_error};

  // ---------------------------------------------------------------------------
  // Witness port and distribution
  // ---------------------------------------------------------------------------

  logic             slots_full;
  logic             reserve;
  logic             beat_valid;
  logic [255:0]     beat_data;
  logic             beat_chunk_end;
  logic             beat_table_end;
  logic [3:0]       slice_valid;
  logic [3:0][63:0] slice_data;
  logic [3:0]       slice_chunk_end;
  logic             table_range;

  wit_port u_wit_port (
    .clk              (core_clk),
    .rst              (core_rst),
    .gate_rst         (core_gate_rst),
    .port_block       (core_port_block),
    .scan_en          (scan_en),
    .wit_valid        (wit_valid),
    .wit_ready        (wit_ready),
    .wit_data         (wit_data),
    .wit_accept       (wit_accept),
    .stream_open_next (stream_open_next),
    .session_go       (session_go),
    .chunk_mask       (chunk_mask),
    .slots_full       (slots_full),
    .reserve          (reserve),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_chunk_end   (beat_chunk_end),
    .beat_table_end   (beat_table_end)
  );

  wit_dist u_wit_dist (
    .clk             (core_clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_chunk_end  (beat_chunk_end),
    .beat_table_end  (beat_table_end),
    .slice_valid     (slice_valid),
    .slice_data      (slice_data),
    .slice_chunk_end (slice_chunk_end),
    .range_error     (range_error),
    .table_range     (table_range)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  logic [3:0]       sum_valid;
  logic [3:0][30:0] sum_data;

  mle_slice u_slice0 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ctl_valid      (ctl_valid[0]),
    .ctl_op         (ctl_op[0]),
    .ctl_data       (ctl_data[0]),
    .wit_valid      (slice_valid[0]),
    .wit_data       (slice_data[0]),
    .wit_chunk_end  (slice_chunk_end[0]),
    .sum_valid      (sum_valid[0]),
    .sum_data       (sum_data[0]),
    .sts_build_done (slice_done[0]),
    .sts_busy       (slice_busy[0])
  );

  mle_slice u_slice1 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ctl_valid      (ctl_valid[1]),
    .ctl_op         (ctl_op[1]),
    .ctl_data       (ctl_data[1]),
    .wit_valid      (slice_valid[1]),
    .wit_data       (slice_data[1]),
    .wit_chunk_end  (slice_chunk_end[1]),
    .sum_valid      (sum_valid[1]),
    .sum_data       (sum_data[1]),
    .sts_build_done (slice_done[1]),
    .sts_busy       (slice_busy[1])
  );

  mle_slice u_slice2 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ctl_valid      (ctl_valid[2]),
    .ctl_op         (ctl_op[2]),
    .ctl_data       (ctl_data[2]),
    .wit_valid      (slice_valid[2]),
    .wit_data       (slice_data[2]),
    .wit_chunk_end  (slice_chunk_end[2]),
    .sum_valid      (sum_valid[2]),
    .sum_data       (sum_data[2]),
    .sts_build_done (slice_done[2]),
    .sts_busy       (slice_busy[2])
  );

  mle_slice u_slice3 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ctl_valid      (ctl_valid[3]),
    .ctl_op         (ctl_op[3]),
    .ctl_data       (ctl_data[3]),
    .wit_valid      (slice_valid[3]),
    .wit_data       (slice_data[3]),
    .wit_chunk_end  (slice_chunk_end[3]),
    .sum_valid      (sum_valid[3]),
    .sum_data       (sum_data[3]),
    .sts_build_done (slice_done[3]),
    .sts_busy       (slice_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Reduction, weighting and results
  // ---------------------------------------------------------------------------

  logic        tree_valid;
  logic [30:0] tree_sum;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [30:0] product;
  logic        result_valid;
  logic [30:0] result;

  reduce_tree u_reduce_tree (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .tree_valid (tree_valid),
    .tree_sum   (tree_sum)
  );

  high_table u_high_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .gate_rst      (core_gate_rst),
    .scan_en       (scan_en),
    .build_go      (session_go),
    .build_h       (session_h),
    .chal          (chal),
    .seed          (seed),
    .seeds_done    (seeds_done),
    .eqh_done      (eqh_done),
    .chunk_mask    (chunk_mask),
    .sum_valid     (tree_valid),
    .sum_data      (tree_sum),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_last  (product_last),
    .product       (product)
  );

  eval_acc u_eval_acc (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_last  (product_last),
    .product       (product),
    .result_valid  (result_valid),
    .result        (result)
  );

  result_port u_result_port (
    .clk          (core_clk),
    .rst          (core_rst),
    .gate_rst     (core_gate_rst),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .result_range (table_range),
    .reserve      (reserve),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .slots_full   (slots_full),
    .slots        (slots),
    .result_taken (result_taken)
  );

  assign result_entered = result_valid;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains 16 to 19 are stitched in the layout, where their flops are known.
  assign scan_out[19:16] = '0;

endmodule
