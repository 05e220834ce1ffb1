// ============================================================================
// field_pkg.sv : field constants and modular add and subtract
// ============================================================================

package field_pkg;

  localparam logic [30:0] P        = 31'h78000001;

  // Only the top uses Montgomery one, so a slice-only lint sees it unused.
  // verilator lint_off UNUSEDPARAM
  localparam logic [30:0] MONT_ONE = 31'h0FFFFFFE;
  // verilator lint_on UNUSEDPARAM

  // ---------------------------------------------------------------------------
  // Modular add and subtract, operands below P
  // ---------------------------------------------------------------------------

  function automatic logic [30:0] mod_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum < {1'b0, P}) ? sum[30:0] : sum[30:0] - P;
  endfunction

  function automatic logic [30:0] mod_sub(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    return diff[31] ? diff[30:0] + P : diff[30:0];
  endfunction

endpackage
