// ============================================================================
// mle_model_pkg.sv : field arithmetic and evaluation reference
// ============================================================================

`timescale 1ns/1ps

package mle_model_pkg;

  // --------------------------------------------------------------------------
  // Field constants
  // --------------------------------------------------------------------------

  localparam bit [31:0] P           = 32'h7800_0001;
  localparam bit [31:0] MONT_ONE    = 32'h0FFF_FFFE;
  localparam bit [31:0] P_INV_NEG   = 32'h77FF_FFFF;
  localparam int        CHUNK       = 4096;
  localparam int        CHALLENGES  = 20;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic bit [31:0] mod_add(bit [31:0] a, bit [31:0] b);
    bit [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, P})
      sum = sum - {1'b0, P};
    return sum[31:0];
  endfunction

  function automatic bit [31:0] mod_sub(bit [31:0] a, bit [31:0] b);
    if (a >= b)
      return a - b;
    return a + P - b;
  endfunction

  // Operands of p or more are reduced first, so any 32-bit a is allowed.
  function automatic bit [31:0] mont_mul(bit [31:0] a, bit [31:0] b);
    bit [63:0] product;
    bit [31:0] factor;
    bit [63:0] reduced;
    product = 64'(a % P) * 64'(b % P);
    factor  = product[31:0] * P_INV_NEG;
    reduced = (product + 64'(factor) * 64'(P)) >> 32;
    if (reduced >= 64'(P))
      reduced = reduced - 64'(P);
    return reduced[31:0];
  endfunction

  function automatic bit [31:0] xorshift32(bit [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Session reference
  // --------------------------------------------------------------------------

  class session_model;
    int        height;
    int        tables;
    bit [31:0] eq_low  [CHUNK];
    bit [31:0] eq_high [256];
    bit [31:0] witness_state;
    bit [63:0] raw_mask;
    int        beats_per_table;
    bit [31:0] expected_words [$];

    // running sums of the table being generated
    int        table_index;
    int        beat_index;
    bit [31:0] chunk_sum;
    bit [31:0] table_sum;
    bit        range_flag;

    function new(bit [31:0] challenge [CHALLENGES], int h, int t,
                 bit [31:0] seed, bit [63:0] raw);
      height          = h;
      tables          = t;
      witness_state   = seed;
      raw_mask        = raw;
      beats_per_table = 1 << (9 + h);
      table_index     = 0;
      beat_index      = 0;
      chunk_sum       = 0;
      table_sum       = 0;
      range_flag      = 0;
      build_tables(challenge);
    endfunction

    // tensor doubling
    function void build_tables(bit [31:0] challenge [CHALLENGES]);
      bit [31:0] product;
      eq_low[0] = MONT_ONE;
      for (int v = 0; v < 12; v++)
        for (int i = 0; i < (1 << v); i++) begin
          product              = mont_mul(eq_low[i], challenge[v]);
          eq_low[i + (1 << v)] = product;
          eq_low[i]            = mod_sub(eq_low[i], product);
        end
      eq_high[0] = MONT_ONE;
      for (int v = 0; v < height; v++)
        for (int i = 0; i < (1 << v); i++) begin
          product               = mont_mul(eq_high[i], challenge[12 + v]);
          eq_high[i + (1 << v)] = product;
          eq_high[i]            = mod_sub(eq_high[i], product);
        end
    endfunction

    function bit [31:0] next_element();
      bit [31:0] raw;
      witness_state = xorshift32(witness_state);
      raw           = witness_state;
      if (table_index < 32 && raw_mask[32 + table_index])
        return raw;
      return raw % P;
    endfunction

    // Returns the next beat. The table's expected word is valid when last is 1.
    function bit [255:0] next_beat(output bit last, output bit [31:0] expected);
      bit [255:0] beat;
      bit [31:0]  element;
      int         entry;
      for (int k = 0; k < 8; k++) begin
        element = next_element();
        beat[32*k +: 32] = element;
        entry = beat_index * 8 + k;
        if (element >= P)
          range_flag = 1;
        chunk_sum = mod_add(chunk_sum, mont_mul(element, eq_low[entry % CHUNK]));
        if (entry % CHUNK == CHUNK - 1) begin
          table_sum = mod_add(table_sum, mont_mul(eq_high[entry / CHUNK], chunk_sum));
          chunk_sum = 0;
        end
      end
      beat_index++;
      last     = (beat_index == beats_per_table);
      expected = {range_flag, table_sum[30:0]};
      if (last) begin
        beat_index = 0;
        table_sum  = 0;
        range_flag = 0;
        table_index++;
      end
      return beat;
    endfunction
  endclass

endpackage
