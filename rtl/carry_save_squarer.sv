// ----------------------------------------------------------------------------
// carry_save_squarer.sv  Unsigned squarer with carry-save result
// ----------------------------------------------------------------------------

module carry_save_squarer #(
  parameter int A_WIDTH = 18
) (
  input  logic [A_WIDTH-1:0]   a,
  output logic [2*A_WIDTH-1:0] sum,
  output logic [2*A_WIDTH-1:0] carry
);

  localparam int WIDTH = 2 * A_WIDTH;

  // Row i holds a[i] at bit 2i and the cross terms a[i] a[j] (j > i), which
  // appear twice in the square, once each at bit i + j + 1
  function automatic logic [A_WIDTH*WIDTH-1:0] known_mask();
    logic [A_WIDTH*WIDTH-1:0] mask;
    mask = '1;
    for (int i = 0; i < A_WIDTH; i++) begin
      mask[i*WIDTH + 2*i] = 1'b0;
      for (int j = i + 1; j < A_WIDTH; j++)
        mask[i*WIDTH + i + j + 1] = 1'b0;
    end
    return mask;
  endfunction

  localparam logic [A_WIDTH*WIDTH-1:0] KNOWN_MASK = known_mask();

  logic [A_WIDTH*WIDTH-1:0] rows;

  for (genvar i = 0; i < A_WIDTH; i++) begin : g_row
    logic [WIDTH-1:0] cross_terms;

    if (i < A_WIDTH - 1) begin : g_cross
      assign cross_terms = WIDTH'(a[A_WIDTH-1:i+1] & {(A_WIDTH-1-i){a[i]}}) << (2*i + 2);
    end else begin : g_last
      assign cross_terms = '0;
    end

    assign rows[i*WIDTH +: WIDTH] = cross_terms | (WIDTH'(a[i]) << (2*i));
  end

  carry_save_tree #(
    .ROWS       (A_WIDTH),
    .WIDTH      (WIDTH),
    .KNOWN_MASK (KNOWN_MASK)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
