// ----------------------------------------------------------------------------
// constant_multiplier.sv  Unsigned constant multiplier, carry-save product
// ----------------------------------------------------------------------------

module constant_multiplier #(
  parameter int A_WIDTH  = 18,
  parameter int C_WIDTH  = 16,
  parameter int CONSTANT = 43691
) (
  input  logic [A_WIDTH-1:0]         a,
  output logic [A_WIDTH+C_WIDTH-1:0] sum,
  output logic [A_WIDTH+C_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + C_WIDTH;

  function automatic int ones_below(int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++)
      count += (CONSTANT >> i) & 1;
    return count;
  endfunction

  localparam int ROWS = ones_below(C_WIDTH);

  // Each row is a shifted copy of a
  function automatic logic [ROWS*WIDTH-1:0] known_mask();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '1;
    for (int i = 0; i < C_WIDTH; i++) begin
      if (((CONSTANT >> i) & 1) == 1) begin
        for (int k = i; k < i + A_WIDTH; k++)
          mask[ones_below(i)*WIDTH + k] = 1'b0;
      end
    end
    return mask;
  endfunction

  localparam logic [ROWS*WIDTH-1:0] KNOWN_MASK = known_mask();

  logic [ROWS*WIDTH-1:0] rows;

  for (genvar i = 0; i < C_WIDTH; i++) begin : g_bit
    if (((CONSTANT >> i) & 1) == 1) begin : g_row
      assign rows[ones_below(i)*WIDTH +: WIDTH] = WIDTH'(a) << i;
    end
  end

  carry_save_tree #(
    .ROWS       (ROWS),
    .WIDTH      (WIDTH),
    .KNOWN_MASK (KNOWN_MASK)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
