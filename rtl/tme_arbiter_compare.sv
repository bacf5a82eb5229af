// Unsigned age compare built as a balanced tree.
module tme_arbiter_compare
  import tme_pkg::*;
(
  input  logic [STAMP_W-1:0] left,
  input  logic [STAMP_W-1:0] right,
  output logic               left_not_below
);

  // Bit i of each vector describes a block of bits that starts at i and doubles
  // in length at every level, so the result settles in log2(STAMP_W) levels.
  function automatic int tree_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < STAMP_W) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [STAMP_W-1:0] greater;
  logic [STAMP_W-1:0] equal;

  always_comb begin
    greater = left & ~right;
    equal   = ~(left ^ right);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < STAMP_W; i++) begin
        if (i % (2 << level) == 0 && i + (1 << level) < STAMP_W) begin
          greater[i] = greater[i+(1<<level)] | equal[i+(1<<level)] & greater[i];
          equal[i]   = equal[i+(1<<level)] & equal[i];
        end
      end
    end
    left_not_below = greater[0] | equal[0];
  end

endmodule
