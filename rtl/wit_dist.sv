// ============================================================================
// wit_dist.sv : witness distribution to the slices and range flag
// ============================================================================

module wit_dist
  import field_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              beat_valid,
  input  logic [255:0]      beat_data,
  input  logic              beat_chunk_end,
  input  logic              beat_table_end,

  output logic [3:0]        slice_valid,
  output logic [3:0][63:0]  slice_data,
  output logic [3:0]        slice_chunk_end,

  output logic              range_error,
  output logic              table_range
);

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------

  logic         first_valid;
  logic [255:0] first_data;
  logic         first_chunk_end;
  logic         first_table_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_data      <= beat_data;
    first_chunk_end <= beat_chunk_end;
    first_table_end <= beat_table_end;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, one register set per slice
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid     <= '0;
      slice_chunk_end <= '0;
    end else begin
      slice_valid     <= {4{first_valid}};
      slice_chunk_end <= {4{first_valid && first_chunk_end}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_data[s] <= first_data[64 * s +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // Range flag
  // ---------------------------------------------------------------------------

  logic [7:0] element_over;
  logic       beat_over;
  logic       table_over;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      element_over[k] = first_data[32 * k +: 32] >= {1'b0, P};
    end
  end

  assign beat_over = first_valid && |element_over;

  // The flag of a finished table is held until the next table ends, which is
  // at least 512 cycles later and long after its result has taken it.
  always_ff @(posedge clk) begin
    if (rst) begin
      range_error <= 1'b0;
      table_over  <= 1'b0;
      table_range <= 1'b0;
    end else begin
      range_error <= beat_over;
      if (first_valid && first_table_end) begin
        table_over  <= 1'b0;
        table_range <= table_over || beat_over;
      end else begin
        table_over <= table_over || beat_over;
      end
    end
  end

endmodule
