// ----------------------------------------------------------------------------
// carry_save_tree.sv  Wallace tree of full adders, rows to two
// ----------------------------------------------------------------------------

module carry_save_tree #(
  parameter int                    ROWS        = 3,
  parameter int                    WIDTH       = 8,
  parameter logic [ROWS*WIDTH-1:0] KNOWN_MASK  = '0,
  parameter logic [ROWS*WIDTH-1:0] KNOWN_VALUE = '0
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Row bits set in KNOWN_MASK hold KNOWN_VALUE at every instance. They are
  // folded here because synthesis keeps the hierarchy, so the parent's
  // constants would not reach this module.
  logic [ROWS*WIDTH-1:0] fixed_rows;

  assign fixed_rows = (rows & ~KNOWN_MASK) | (KNOWN_VALUE & KNOWN_MASK);

  // Every level adds each group of three rows into a sum row and a carry
  // row, modulo 2^WIDTH, and passes the rest on
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (LEVELS == 0) begin : g_short
    assign sum   = fixed_rows[WIDTH-1:0];
    assign carry = (ROWS == 2) ? fixed_rows[ROWS*WIDTH-1 -: WIDTH] : '0;
  end else begin : g_tree
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT  = rows_at(l);
      localparam int GROUPS = COUNT / 3;

      logic [WIDTH-1:0] current [COUNT];
      logic [WIDTH-1:0] next    [rows_at(l + 1)];

      for (genvar r = 0; r < COUNT; r++) begin : g_current
        if (l == 0) begin : g_input
          assign current[r] = fixed_rows[r*WIDTH +: WIDTH];
        end else begin : g_previous
          assign current[r] = g_level[l - 1].next[r];
        end
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first    = current[3*g];
        assign second   = current[3*g + 1];
        assign third    = current[3*g + 2];
        assign majority = (first & second) | (first & third) | (second & third);

        assign next[2*g]     = first ^ second ^ third;
        assign next[2*g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign next[2*GROUPS + r] = current[3*GROUPS + r];
      end
    end

    assign sum = g_level[LEVELS - 1].next[0];

    if (rows_at(LEVELS) == 2) begin : g_two
      assign carry = g_level[LEVELS - 1].next[1];
    end else begin : g_one
      assign carry = '0;
    end
  end

endmodule
