// ============================================================================
// wit_port.sv : witness port register and skid buffer
// ============================================================================

module wit_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_rst,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         wit_valid,
  output logic         wit_ready,
  input  logic [255:0] wit_data,
  output logic         wit_accept,

  input  logic         stream_open_next,
  input  logic         session_go,
  input  logic [7:0]   chunk_mask,
  input  logic         slots_full,
  output logic         reserve,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_chunk_end,
  output logic         beat_table_end
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         port_valid;
  logic [255:0] port_data;

  assign wit_ready  = ready_q & ~port_block;
  assign wit_accept = wit_valid & wit_ready;

  // A beat never stays here longer than one cycle, so the data register
  // loads on every edge and only the valid bit follows the handshake.
  always_ff @(posedge clk) begin
    port_data <= wit_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wit_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat position at entry
  // ---------------------------------------------------------------------------

  logic [8:0] beat_in_chunk;
  logic [7:0] chunk_in_table;
  logic       entry_chunk_end;
  logic       entry_table_end;
  logic       commit;

  // The end flags are set one beat ahead, so the hold decision and the
  // buffer count start from registers.
  always_ff @(posedge clk) begin
    if (rst || session_go) begin
      beat_in_chunk   <= '0;
      chunk_in_table  <= '0;
      entry_chunk_end <= 1'b0;
      entry_table_end <= 1'b0;
    end else if (commit) begin
      beat_in_chunk   <= beat_in_chunk + 9'd1;
      entry_chunk_end <= beat_in_chunk == 9'd510;
      entry_table_end <= beat_in_chunk == 9'd510 && chunk_in_table == chunk_mask;
      if (entry_table_end) begin
        chunk_in_table <= '0;
      end else if (entry_chunk_end) begin
        chunk_in_table <= chunk_in_table + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bypass, hold and skid buffer control
  // ---------------------------------------------------------------------------

  logic       hold;
  logic       bypass;
  logic       write;
  logic       read;
  logic       read_q;
  logic       read_chunk_end_q;
  logic       read_table_end_q;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic [6:0] count_next;

  assign hold   = entry_table_end && slots_full;
  assign bypass = port_valid && count == 7'd0 && !read_q && !hold;
  assign write  = port_valid && !bypass;
  assign read   = count != 7'd0 && !hold;
  assign commit = bypass || read;

  assign reserve = commit && entry_table_end;

  assign count_next = count + {6'd0, write} - {6'd0, read};

  // Buffer pointers and count
  // An empty buffer is written only behind a read or in a hold, and a hold
  // needs entry_table_end, so the enable leaves out slots_full.
  logic buffer_clk;

  clock_gate u_cg_buffer (
    .clk         (clk),
    .enable      (gate_rst || count != 7'd0 || (port_valid && (read_q || entry_table_end))),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_chunk_end_q <= entry_chunk_end;
    read_table_end_q <= entry_table_end;
  end

  // Ready stays low from a hold until the buffer is empty again, so the
  // buffer never fills behind a stall and the next table takes the bypass.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= stream_open_next && count_next == 7'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer macros
  // ---------------------------------------------------------------------------

  logic [255:0] read_data;

  regfile_64x64 u_skid0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_pointer),
    .wdata   (port_data[63:0]),
    .ren     (read),
    .raddr   (read_pointer),
    .rdata   (read_data[63:0])
  );

  regfile_64x64 u_skid1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_pointer),
    .wdata   (port_data[127:64]),
    .ren     (read),
    .raddr   (read_pointer),
    .rdata   (read_data[127:64])
  );

  regfile_64x64 u_skid2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_pointer),
    .wdata   (port_data[191:128]),
    .ren     (read),
    .raddr   (read_pointer),
    .rdata   (read_data[191:128])
  );

  regfile_64x64 u_skid3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_pointer),
    .wdata   (port_data[255:192]),
    .ren     (read),
    .raddr   (read_pointer),
    .rdata   (read_data[255:192])
  );

  // ---------------------------------------------------------------------------
  // Beat to distribution
  // ---------------------------------------------------------------------------

  assign beat_valid     = bypass || read_q;
  assign beat_data      = read_q ? read_data : port_data;
  assign beat_chunk_end = read_q ? read_chunk_end_q : entry_chunk_end;
  assign beat_table_end = read_q ? read_table_end_q : entry_table_end;

endmodule
