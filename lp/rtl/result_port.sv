// ============================================================================
// result_port.sv : two result slots and their reservation count
// ============================================================================

module result_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_rst,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [30:0] result,
  input  logic        result_range,
  input  logic        reserve,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  output logic        slots_full,
  output logic [1:0]  slots,
  output logic        result_taken
);

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic        pending_valid;
  logic [31:0] pending_data;
  logic [31:0] incoming;
  logic        port_load;
  logic        port_from_pending;
  logic        pending_load;
  logic        port_taken;

  assign incoming   = {result_range, result};
  assign port_taken = res_valid && res_ready;

  // A result goes to the port when the port is free or freed now and nothing
  // is pending, otherwise behind the port. Reservation keeps both from being
  // taken when a result arrives.
  assign port_from_pending = port_taken && pending_valid;
  assign port_load         = result_valid && (!res_valid || port_taken) && !pending_valid;
  assign pending_load      = result_valid && !port_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid     <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (port_from_pending || port_load) begin
        res_valid <= 1'b1;
      end else if (port_taken) begin
        res_valid <= 1'b0;
      end

      if (pending_load) begin
        pending_valid <= 1'b1;
      end else if (port_from_pending) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Slot words
  // A pending result always has a port word in front of it, so pending_valid
  // covers a move from the pending slot and res_ready stays out of the enable.
  logic slot_clk;

  clock_gate u_cg_slot (
    .clk         (clk),
    .enable      (gate_rst || result_valid || pending_valid),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  // The port word is reset so that the output is known from reset on
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      res_data <= '0;
    end else if (port_from_pending) begin
      res_data <= pending_data;
    end else if (port_load) begin
      res_data <= incoming;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (pending_load) begin
      pending_data <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slots <= '0;
    end else begin
      slots <= slots + {1'b0, reserve} - {1'b0, port_taken};
    end
  end

  // res_ready reaches only the registers of this unit, which sit at the
  // port's edge. The result count elsewhere takes the transfer a cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= port_taken;
    end
  end

  assign slots_full = slots == 2'd2;

endmodule
