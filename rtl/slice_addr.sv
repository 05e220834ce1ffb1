// ============================================================================
// slice_addr.sv : eqL bank addressing and write crossbar
// ============================================================================

module slice_addr #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          wit_valid,
  input  logic                          wit_valid_q,
  input  logic                          wit_chunk_end_q,

  input  logic                          building,
  input  logic                          read_en,
  input  logic [8:0]                    read_index,
  input  logic                          read_side,
  input  logic                          write_en,
  input  logic [8:0]                    write_index,
  input  logic                          write_side,
  input  logic [7:0]                    level_row,

  input  logic [LANES-1:0]              seed_write,
  input  logic [30:0]                   seed_value,
  input  logic [LANES-1:0][30:0]        write_low_data,
  input  logic [LANES-1:0][30:0]        write_high_data,

  output logic [4*LANES-1:0]            bank_ce,
  output logic [4*LANES-1:0]            bank_we,
  output logic [4*LANES-1:0][7:0]       bank_addr,
  output logic [4*LANES-1:0][31:0]      bank_wdata,

  output logic [1:0]                    read_bank,
  output logic                          first_beat
);

  // ---------------------------------------------------------------------------
  // Beat counter
  // ---------------------------------------------------------------------------

  // beat_index is the eqL index for a beat arriving in this cycle. It is
  // formed from registers only, so the port wit_valid is the single input
  // that reaches the banks unregistered.
  logic [8:0] beat_last;
  logic [8:0] beat_index;

  always_comb begin
    if (!wit_valid_q) begin
      beat_index = beat_last;
    end else if (wit_chunk_end_q) begin
      beat_index = '0;
    end else begin
      beat_index = beat_last + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_last <= '0;
    end else begin
      beat_last <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    first_beat <= beat_index == '0;
  end

  // ---------------------------------------------------------------------------
  // Index parity and rows
  // ---------------------------------------------------------------------------

  logic       beat_parity;
  logic       read_parity;
  logic       write_parity;
  logic [7:0] write_high_row;

  // j + 2^m sets bit m of j < 2^m, so its row is an OR with the level bit.
  assign beat_parity      = ^beat_index;
  assign read_parity      = ^read_index;
  assign write_parity     = ^write_index;
  assign write_high_row   = write_index[8:1] | level_row;

  // Bank of the read, for the lane operand select one cycle later
  always_ff @(posedge clk) begin
    if (building) begin
      read_bank <= {read_side, read_parity};
    end else begin
      read_bank <= {1'b1, beat_parity};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  // Bank 4l + 2s + q belongs to lane l, side s (0 is A) and parity q. The two
  // writes of one read differ in parity, so each goes to its own bank of the
  // write side in the same cycle.
  always_comb begin
    for (int bank = 0; bank < 4 * LANES; bank++) begin
      logic lane_seed;
      logic side;
      logic parity;
      logic build_read;
      logic build_write;
      logic low_write;
      logic stream_read;

      side        = bank[1];
      parity      = bank[0];
      lane_seed   = seed_write[bank / 4] && !side && !parity;
      build_read  = read_en && read_side == side && read_parity == parity;
      build_write = write_en && write_side == side;
      low_write   = write_parity == parity;
      stream_read = wit_valid && !building && side && beat_parity == parity;

      bank_ce[bank] = build_read || build_write || lane_seed || stream_read;
      bank_we[bank] = build_write || lane_seed;

      if (build_write) begin
        bank_addr[bank]  = low_write ? write_index[8:1] : write_high_row;
        bank_wdata[bank] = {1'b0, low_write ? write_low_data[bank / 4]
                                            : write_high_data[bank / 4]};
      end else if (building) begin
        bank_addr[bank]  = read_index[8:1];
        bank_wdata[bank] = '0;
      end else if (lane_seed) begin
        bank_addr[bank]  = '0;
        bank_wdata[bank] = {1'b0, seed_value};
      end else begin
        bank_addr[bank]  = beat_index[8:1];
        bank_wdata[bank] = '0;
      end
    end
  end

endmodule
