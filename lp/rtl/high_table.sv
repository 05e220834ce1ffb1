// ============================================================================
// high_table.sv : seeds, high equality table and chunk weighting
// ============================================================================

module high_table
  import field_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              gate_rst,
  input  logic              scan_en,

  input  logic              build_go,
  input  logic [3:0]        build_h,
  input  logic [19:0][30:0] chal,
  output logic [7:0][30:0]  seed,
  output logic              seeds_done,
  output logic              eqh_done,

  input  logic [7:0]        chunk_mask,
  input  logic              sum_valid,
  input  logic [30:0]       sum_data,

  output logic              product_valid,
  output logic              product_first,
  output logic              product_last,
  output logic [30:0]       product
);

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SEED,
    PHASE_HIGH,
    PHASE_LOAD,
    PHASE_STREAM
  } phase_t;

  phase_t     phase;
  logic       build_mode;
  logic       init_write;
  logic [3:0] level;
  logic [8:0] level_size;
  logic [8:0] issue_index;
  logic       issue_wait;
  logic       issue_more;
  logic       seed_issue;
  logic       high_issue;
  logic       level_idle;
  logic       start_bank;
  logic       source_bank;

  assign build_mode  = phase == PHASE_SEED || phase == PHASE_HIGH;
  assign level_size  = 9'd1 << level;
  assign issue_more  = issue_index != level_size;
  assign start_bank  = build_h[0];
  assign source_bank = start_bank ^ level[0];

  // Seeds come from registers and issue every cycle. The high table issues
  // every other cycle because each product needs two writes to one bank.
  assign seed_issue = phase == PHASE_SEED && issue_more;
  assign high_issue = phase == PHASE_HIGH && issue_more && !issue_wait;

  // Build control, held in PHASE_IDLE and PHASE_STREAM
  logic build_clk;

  clock_gate u_cg_build (
    .clk         (clk),
    .enable      (gate_rst || build_go || (phase != PHASE_IDLE && phase != PHASE_STREAM)),
    .test_enable (scan_en),
    .gclk        (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (rst) begin
      phase       <= PHASE_IDLE;
      seeds_done  <= 1'b0;
      init_write  <= 1'b0;
      level       <= '0;
      issue_index <= '0;
      issue_wait  <= 1'b0;
    end else begin
      init_write <= build_go;

      if (build_go) begin
        phase       <= PHASE_SEED;
        seeds_done  <= 1'b0;
        level       <= '0;
        issue_index <= '0;
        issue_wait  <= 1'b0;
      end else begin
        if (seed_issue || high_issue) begin
          issue_index <= issue_index + 9'd1;
        end
        issue_wait <= high_issue;

        case (phase)
          PHASE_SEED: begin
            if (!issue_more && level_idle) begin
              issue_index <= '0;
              if (level == 4'd2) begin
                seeds_done <= 1'b1;
                level      <= '0;
                phase      <= build_h == 4'd0 ? PHASE_LOAD : PHASE_HIGH;
              end else begin
                level <= level + 4'd1;
              end
            end
          end

          PHASE_HIGH: begin
            if (!issue_more && level_idle) begin
              issue_index <= '0;
              if (level + 4'd1 == build_h) begin
                phase <= PHASE_LOAD;
              end else begin
                level <= level + 4'd1;
              end
            end
          end

          PHASE_LOAD: phase <= PHASE_STREAM;

          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][31:0] bank_wdata;
  logic [1:0][31:0] bank_rdata;

  sram_256x32 u_eqh_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  sram_256x32 u_eqh_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic        read_q;
  logic [7:0]  read_index_q;
  logic        op_valid;
  logic [7:0]  op_index;
  logic [30:0] op_a;
  logic [30:0] op_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q   <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      read_q   <= high_issue;
      op_valid <= seed_issue || read_q;
    end
  end

  // Operands are read only with read_q or op_valid, which are set only
  // while a table is built, so they load only then.
  logic operand_clk;

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (build_mode),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    read_index_q <= issue_index[7:0];
    op_index     <= seed_issue ? issue_index[7:0] : read_index_q;
    op_a         <= seed_issue ? seed[issue_index[2:0]] : bank_rdata[source_bank][30:0];
    op_b         <= phase == PHASE_SEED ? chal[{3'b0, level[1:0]}] : chal[5'd12 + {2'b0, level[2:0]}];
  end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  logic [30:0] weight;
  logic [31:0] mul_a;
  logic [30:0] mul_b;
  logic [30:0] mul_y;

  // Tags follow the five ranks of the multiplier
  logic [5:1]       tag_build;
  logic [5:1][7:0]  tag_index;
  logic [5:1][30:0] tag_entry;
  logic [5:1]       tag_weight;
  logic [5:1]       tag_first;
  logic [5:1]       tag_last;
  logic             weight_issue;
  logic             weight_first;
  logic             weight_last;

  assign mul_a = {1'b0, build_mode ? op_a : sum_data};
  assign mul_b = build_mode ? op_b : weight;

  // A product and its tags are used only with tag_build or tag_weight at
  // rank 5, so the ranks and the tag data move only while an operand enters
  // or a product is in ranks 1 to 4. The ranks then advance together.
  logic multiplier_clk;

  clock_gate u_cg_multiplier (
    .clk         (clk),
    .enable      (op_valid || weight_issue || |tag_build[4:1] || |tag_weight[4:1]),
    .test_enable (scan_en),
    .gclk        (multiplier_clk)
  );

  mont_mul u_mont_mul (
    .clk (multiplier_clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_build  <= '0;
      tag_weight <= '0;
    end else begin
      tag_build  <= {tag_build[4:1], op_valid};
      tag_weight <= {tag_weight[4:1], weight_issue};
    end
  end

  always_ff @(posedge multiplier_clk) begin
    tag_index <= {tag_index[4:1], op_index};
    tag_entry <= {tag_entry[4:1], op_a};
    tag_first <= {tag_first[4:1], weight_first};
    tag_last  <= {tag_last[4:1], weight_last};
  end

  // ---------------------------------------------------------------------------
  // Product return
  // ---------------------------------------------------------------------------

  logic        write_low;
  logic        write_high;
  logic [7:0]  write_index;
  logic [30:0] write_low_data;
  logic [30:0] write_high_data;
  logic [30:0] difference;

  assign difference = mod_sub(tag_entry[5], mul_y);

  // Seeds
  logic seed_clk;

  clock_gate u_cg_seed (
    .clk         (clk),
    .enable      (build_go || (tag_build[5] && phase == PHASE_SEED)),
    .test_enable (scan_en),
    .gclk        (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (build_go) begin
      seed[0] <= MONT_ONE;
    end else if (tag_build[5] && phase == PHASE_SEED) begin
      seed[tag_index[5][2:0]]                     <= difference;
      seed[tag_index[5][2:0] + level_size[2:0]]   <= mul_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_low  <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low  <= tag_build[5] && phase == PHASE_HIGH;
      write_high <= write_low;
    end
  end

  // Write data
  logic write_clk;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (tag_build[5]),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index     <= tag_index[5];
    write_low_data  <= difference;
    write_high_data <= mul_y;
  end

  assign level_idle = !read_q && !op_valid && tag_build == '0 && !write_low && !write_high;

  // ---------------------------------------------------------------------------
  // Weighting
  // ---------------------------------------------------------------------------

  logic [7:0] weight_index;
  logic [7:0] weight_next;
  logic       weight_read;
  logic       weight_load;

  assign weight_issue = phase == PHASE_STREAM && sum_valid;
  assign weight_first = weight_index == 8'd0;
  assign weight_last  = weight_index == chunk_mask;
  assign weight_next  = weight_last ? 8'd0 : weight_index + 8'd1;
  assign weight_read  = phase == PHASE_LOAD || weight_issue;

  // Weight index, weight and done flag
  logic weight_clk;

  clock_gate u_cg_weight (
    .clk         (clk),
    .enable      (gate_rst || build_go || weight_read || weight_load),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst || build_go) begin
      weight_index <= '0;
    end else if (weight_issue) begin
      weight_index <= weight_next;
    end
  end

  always_ff @(posedge weight_clk) begin
    if (rst || build_go) begin
      weight_load <= 1'b0;
      eqh_done    <= 1'b0;
    end else begin
      weight_load <= weight_read;
      if (weight_load) begin
        eqh_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge weight_clk) begin
    if (weight_load) begin
      weight <= bank_rdata[0][30:0];
    end
  end

  assign product_valid = tag_weight[5];
  assign product_first = tag_first[5];
  assign product_last  = tag_last[5];
  assign product       = mul_y;

  // ---------------------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------------------

  // Each level reads one bank and writes the other, and the table always ends
  // in bank 0, which the weighting reads.
  always_comb begin
    bank_ce    = '0;
    bank_we    = '0;
    bank_addr  = '0;
    bank_wdata = '0;

    if (init_write) begin
      bank_ce[start_bank]    = 1'b1;
      bank_we[start_bank]    = 1'b1;
      bank_wdata[start_bank] = {1'b0, MONT_ONE};
    end

    if (high_issue) begin
      bank_ce[source_bank]   = 1'b1;
      bank_addr[source_bank] = issue_index[7:0];
    end

    if (write_low || write_high) begin
      bank_ce[!source_bank]    = 1'b1;
      bank_we[!source_bank]    = 1'b1;
      bank_addr[!source_bank]  = write_low ? write_index : write_index + level_size[7:0];
      bank_wdata[!source_bank] = {1'b0, write_low ? write_low_data : write_high_data};
    end

    if (weight_read) begin
      bank_ce[0]   = 1'b1;
      bank_addr[0] = phase == PHASE_LOAD ? 8'd0 : weight_next;
    end
  end

endmodule
