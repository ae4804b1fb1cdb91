// ----------------------------------------------------------------------------
// prefix_adder.sv  Sklansky parallel-prefix adder
// ----------------------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH:0]   sum
);

  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // The generate terms of every level are kept, because area mapping would
  // otherwise fold the tree into a ripple carry chain.
  logic [WIDTH-1:0]            group_propagate [LEVELS + 1];
  (* keep *) logic [WIDTH-1:0] group_generate  [LEVELS + 1];

  assign group_propagate[0] = a ^ b;
  assign group_generate[0]  = a & b;

  // Prefix tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = ((i >> (l + 1)) << (l + 1)) + (1 << l) - 1;
      if (((i >> l) & 1) == 1) begin : g_merge
        assign group_generate[l + 1][i]  = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][LOWER]);
        assign group_propagate[l + 1][i] = group_propagate[l][i] & group_propagate[l][LOWER];
      end else begin : g_pass
        assign group_generate[l + 1][i]  = group_generate[l][i];
        assign group_propagate[l + 1][i] = group_propagate[l][i];
      end
    end
  end

  // Sum bits
  assign sum[0]     = group_propagate[0][0];
  assign sum[WIDTH] = group_generate[LEVELS][WIDTH-1];

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = group_propagate[0][i] ^ group_generate[LEVELS][i - 1];
  end

endmodule
