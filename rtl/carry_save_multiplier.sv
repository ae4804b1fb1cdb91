// ----------------------------------------------------------------------------
// carry_save_multiplier.sv  Multiplier with product left in carry-save form
// ----------------------------------------------------------------------------

module carry_save_multiplier #(
  parameter int A_WIDTH  = 18,
  parameter int B_WIDTH  = 18,
  parameter bit A_SIGNED = 1'b0,
  parameter int WIDTH    = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = A_SIGNED ? B_WIDTH + 1 : B_WIDTH;

  // A signed multiplicand enters each row with its sign bit inverted, and
  // one constant row takes away 2^(A_WIDTH-1) for every row
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(0) - (((WIDTH'(1) << B_WIDTH) - WIDTH'(1)) << (A_WIDTH - 1));

  // Row i holds bits i to i + A_WIDTH - 1, the constant row holds no input
  function automatic logic [ROWS*WIDTH-1:0] known_mask();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '1;
    for (int i = 0; i < B_WIDTH; i++) begin
      for (int k = i; k < i + A_WIDTH && k < WIDTH; k++)
        mask[i*WIDTH + k] = 1'b0;
    end
    return mask;
  endfunction

  localparam logic [ROWS*WIDTH-1:0] KNOWN_MASK  = known_mask();
  localparam logic [ROWS*WIDTH-1:0] KNOWN_VALUE = A_SIGNED ? (ROWS*WIDTH)'(SIGN_CONSTANT) << (B_WIDTH*WIDTH) : '0;

  logic [ROWS*WIDTH-1:0] rows;

  for (genvar i = 0; i < B_WIDTH; i++) begin : g_row
    logic [A_WIDTH-1:0] partial;

    if (A_SIGNED) begin : g_signed
      assign partial = {~(a[A_WIDTH-1] & b[i]), a[A_WIDTH-2:0] & {(A_WIDTH-1){b[i]}}};
    end else begin : g_unsigned
      assign partial = a & {A_WIDTH{b[i]}};
    end

    assign rows[i*WIDTH +: WIDTH] = WIDTH'(partial) << i;
  end

  if (A_SIGNED) begin : g_constant
    assign rows[B_WIDTH*WIDTH +: WIDTH] = SIGN_CONSTANT;
  end

  carry_save_tree #(
    .ROWS        (ROWS),
    .WIDTH       (WIDTH),
    .KNOWN_MASK  (KNOWN_MASK),
    .KNOWN_VALUE (KNOWN_VALUE)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
