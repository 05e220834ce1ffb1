// ============================================================================
// slice_lane.sv : one Montgomery lane with its build datapath
// ============================================================================

module slice_lane
  import field_pkg::*;
(
  input  logic             clk,

  input  logic             building,
  input  logic [30:0]      challenge,
  input  logic [31:0]      witness,
  input  logic [3:0][30:0] bank_rdata,
  input  logic [1:0]       read_bank,
  input  logic             write_load,

  output logic [30:0]      product,
  output logic [30:0]      write_low_data,
  output logic [30:0]      write_high_data
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // The bank word is eqL while streaming and the entry e while building.
  logic [30:0] operand_b;
  logic [31:0] operand_a;

  assign operand_b = bank_rdata[read_bank];
  assign operand_a = building ? {1'b0, challenge} : witness;

  mont_mul u_mont_mul (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .y   (product)
  );

  // ---------------------------------------------------------------------------
  // Build: e - e*r and e*r
  // ---------------------------------------------------------------------------

  // e is delayed to meet its own product.
  logic [30:0] entry_delay [5];

  always_ff @(posedge clk) begin
    if (building) begin
      entry_delay[0] <= operand_b;
      for (int k = 1; k < 5; k++) begin
        entry_delay[k] <= entry_delay[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_low_data  <= mod_sub(entry_delay[4], product);
      write_high_data <= product;
    end
  end

endmodule
