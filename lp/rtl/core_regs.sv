// ============================================================================
// core_regs.sv : core-domain control and status registers
// ============================================================================

module core_regs #(
  parameter int SNAP_W = 77
) (
  input  logic              core_clk,
  input  logic              rst,
  input  logic              gate_rst,
  input  logic              scan_en,

  input  logic              wr_req,
  input  logic [1:0]        wr_sel,
  input  logic [29:0]       wr_value,
  output logic              wr_ack,

  output logic              snap_req,
  output logic [SNAP_W-1:0] snap_data,
  input  logic              snap_ack,

  output logic              cmd_en,
  input  logic [3:0]        err_set,
  input  logic              session_open,
  input  logic              building,
  input  logic              build_waiting,
  input  logic [1:0]        slots,
  input  logic              result_taken,
  input  logic [15:0]       tables_left,
  input  logic [3:0]        session_h,
  input  logic              stale_set
);

  // --------------------------------------------------------------------------
  // Write crossing
  // --------------------------------------------------------------------------

  localparam logic [1:0] SEL_CTRL      = 2'd0;
  localparam logic [1:0] SEL_SCRATCH   = 2'd1;
  localparam logic [1:0] SEL_ERR_CLEAR = 2'd2;

  logic write_request_seen;
  logic write_armed;
  logic write_perform;

  // Resets to 1, so a request left open across a core reset must be seen low
  // before the next one is taken. The ring reports such a write as not
  // performed, and it must not reach the registers after the reset.
  sync_bit #(.RESET_VALUE(1'b1)) u_write_request_sync (
    .clk (core_clk),
    .rst (rst),
    .d   (wr_req),
    .q   (write_request_seen)
  );

  assign write_perform = write_request_seen && write_armed && !wr_ack;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      wr_ack      <= 1'b0;
      write_armed <= 1'b0;
    end else if (write_perform) begin
      wr_ack      <= 1'b1;
      write_armed <= 1'b0;
    end else if (!write_request_seen) begin
      wr_ack      <= 1'b0;
      write_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [29:0] scratch;
  logic [3:0]  errors;
  logic [3:0]  error_clear;
  logic [15:0] result_count;
  logic        chal_stale;
  logic        stale_clear;

  // CTRL and SCRATCH
  logic control_clk;

  clock_gate u_cg_control (
    .clk         (core_clk),
    .enable      (gate_rst || write_perform),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cmd_en  <= 1'b1;
      scratch <= '0;
    end else if (write_perform) begin
      if (wr_sel == SEL_CTRL) begin
        cmd_en <= wr_value[0];
      end
      if (wr_sel == SEL_SCRATCH) begin
        scratch <= wr_value;
      end
    end
  end

  // Set wins over clear in the same cycle to avoid losing an error
  assign error_clear = (write_perform && wr_sel == SEL_ERR_CLEAR) ? wr_value[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | err_set;
    end
  end

  assign stale_clear = write_perform && wr_sel == SEL_ERR_CLEAR && wr_value[4];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      chal_stale <= 1'b0;
    end else begin
      chal_stale <= (chal_stale && !stale_clear) || stale_set;
    end
  end

  // RESULT_COUNT
  logic count_clk;

  clock_gate u_cg_count (
    .clk         (core_clk),
    .enable      (gate_rst || result_taken),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      result_count <= '0;
    end else if (result_taken) begin
      result_count <= result_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot crossing
  // --------------------------------------------------------------------------

  logic snap_ack_seen;

  // Resets to 1 for the same reason as the write request: the next snapshot
  // starts only once the ring has dropped its acknowledge.
  sync_bit #(.RESET_VALUE(1'b1)) u_snap_ack_sync (
    .clk (core_clk),
    .rst (rst),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= !snap_ack_seen;
    end
  end

  // Snapshot layout
  //   76     STATUS[12]
  //   75:56  SESSION       55:40  RESULT_COUNT   39:36  STATUS[11:8]
  //   35:31  STATUS[4:0]   30:1   SCRATCH        0      CTRL
  logic snapshot_clk;

  clock_gate u_cg_snapshot (
    .clk         (core_clk),
    .enable      (!snap_req && !snap_ack_seen),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_data <= {chal_stale,
                  session_h, tables_left,
                  result_count,
                  errors,
                  slots, build_waiting, building, session_open,
                  scratch,
                  cmd_en};
  end

endmodule
