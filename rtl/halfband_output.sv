// ----------------------------------------------------------------------------
// halfband_output.sv  Halfband pair products, rounding and saturation
// ----------------------------------------------------------------------------

module halfband_output
  import src_coeff_pkg::*;
#(
  parameter int SAMPLE_WIDTH = 14,
  parameter int SHIFT        = 15
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [HB23_PAIRS*(SAMPLE_WIDTH+1)-1:0] pair_sums,
  input  logic [SAMPLE_WIDTH-1:0]                centre,
  output logic [15:0]                            result
);

  localparam int PAIR_WIDTH = SAMPLE_WIDTH + 1;
  localparam int SUM_WIDTH  = SAMPLE_WIDTH + 18;
  localparam int DIGITS     = 19;
  localparam int TABLE_BITS = HB23_PAIRS * DIGITS;

  // ==========================================================================
  // Canonical signed digits
  // ==========================================================================

  function automatic logic [DIGITS-1:0] csd_mask(int value, int sign);
    int                rest;
    int                digit;
    logic [DIGITS-1:0] mask;
    rest = value;
    mask = '0;
    for (int i = 0; i < DIGITS; i++) begin
      digit = 0;
      if ((rest & 1) != 0)
        digit = 2 - (rest & 3);
      if (digit == sign)
        mask[i] = 1'b1;
      rest = (rest - digit) >>> 1;
    end
    return mask;
  endfunction

  function automatic logic [TABLE_BITS-1:0] csd_table(int sign);
    logic [TABLE_BITS-1:0] table_bits;
    for (int p = 0; p < HB23_PAIRS; p++)
      table_bits[p*DIGITS +: DIGITS] = csd_mask(int'(hb23_pair(p)), sign);
    return table_bits;
  endfunction

  localparam logic [TABLE_BITS-1:0] PLUS    = csd_table(1);
  localparam logic [TABLE_BITS-1:0] MINUS   = csd_table(-1);
  localparam logic [TABLE_BITS-1:0] NONZERO = PLUS | MINUS;

  function automatic int count_digits(int first, int last);
    int count;
    count = 0;
    for (int k = first; k < last; k++)
      count += int'(NONZERO[k]);
    return count;
  endfunction

  // Sign bits enter the rows inverted. Their offsets, the ones of every
  // negated row and the rounding join in one constant row.
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << (SHIFT - 1);
    for (int p = 0; p < HB23_PAIRS; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (NONZERO[p*DIGITS + i])
          value = value - (SUM_WIDTH'(1) << (PAIR_WIDTH - 1 + i));
        if (MINUS[p*DIGITS + i])
          value = value + (SUM_WIDTH'(1) << i);
      end
    end
    value = value - (SUM_WIDTH'(1) << (SAMPLE_WIDTH - 1 + 16));
    return value;
  endfunction

  localparam int                   DIGIT_ROWS = count_digits(0, TABLE_BITS);
  localparam int                   ROWS       = DIGIT_ROWS + 2;
  localparam logic [SUM_WIDTH-1:0] CONSTANT   = constant_row();

  // Bits of the rows that hold the same value at every instance: the zeros
  // below and above each shifted pair pattern and the centre, and the whole
  // constant row. The tree folds them, so no adder is built on a constant.
  function automatic logic [ROWS*SUM_WIDTH-1:0] known_mask();
    logic [ROWS*SUM_WIDTH-1:0] mask;
    int                        rank;
    mask = '1;
    rank = 0;
    for (int k = 0; k < TABLE_BITS; k++) begin
      if (NONZERO[k]) begin
        for (int b = k % DIGITS; b < k % DIGITS + PAIR_WIDTH && b < SUM_WIDTH; b++)
          mask[rank*SUM_WIDTH + b] = 1'b0;
        rank++;
      end
    end
    for (int b = 16; b < 16 + SAMPLE_WIDTH && b < SUM_WIDTH; b++)
      mask[DIGIT_ROWS*SUM_WIDTH + b] = 1'b0;
    return mask;
  endfunction

  localparam logic [ROWS*SUM_WIDTH-1:0] KNOWN_MASK  = known_mask();
  localparam logic [ROWS*SUM_WIDTH-1:0] KNOWN_VALUE = {CONSTANT, {(DIGIT_ROWS + 1)*SUM_WIDTH{1'b0}}};

  // ==========================================================================
  // Stage 2: pair products as shifted rows
  // ==========================================================================

  logic [ROWS*SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0]      sum_next;
  logic [SUM_WIDTH-1:0]      carry_next;
  logic [SUM_WIDTH-1:0]      partial_sum;
  logic [SUM_WIDTH-1:0]      partial_carry;

  for (genvar p = 0; p < HB23_PAIRS; p++) begin : g_pair
    logic [PAIR_WIDTH-1:0] pair;

    assign pair = pair_sums[p*PAIR_WIDTH +: PAIR_WIDTH];

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      if (NONZERO[p*DIGITS + i]) begin : g_row
        localparam int RANK = count_digits(0, p*DIGITS + i);

        logic [PAIR_WIDTH-1:0] pattern;

        if (MINUS[p*DIGITS + i]) begin : g_minus
          assign pattern = {pair[PAIR_WIDTH-1], ~pair[PAIR_WIDTH-2:0]};
        end else begin : g_plus
          assign pattern = {~pair[PAIR_WIDTH-1], pair[PAIR_WIDTH-2:0]};
        end

        assign rows[RANK*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(pattern) << i;
      end
    end
  end

  assign rows[DIGIT_ROWS*SUM_WIDTH +: SUM_WIDTH]       = SUM_WIDTH'({~centre[SAMPLE_WIDTH-1], centre[SAMPLE_WIDTH-2:0]}) << 16;
  assign rows[(DIGIT_ROWS + 1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT;

  carry_save_tree #(
    .ROWS        (ROWS),
    .WIDTH       (SUM_WIDTH),
    .KNOWN_MASK  (KNOWN_MASK),
    .KNOWN_VALUE (KNOWN_VALUE)
  ) u_tree (
    .rows  (rows),
    .sum   (sum_next),
    .carry (carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum   <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum   <= sum_next;
      partial_carry <= carry_next;
    end
  end

  // ==========================================================================
  // Stage 3: final sum, shift and saturation
  // ==========================================================================

  logic [SUM_WIDTH:0]                total;
  logic signed [SUM_WIDTH-SHIFT-1:0] shifted;
  logic [15:0]                       saturated;

  prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_adder (
    .a   (partial_sum),
    .b   (partial_carry),
    .sum (total)
  );

  assign shifted = total[SUM_WIDTH-1:SHIFT];

  always_comb begin
    if (shifted > 32767)
      saturated = 16'h7fff;
    else if (shifted < -32768)
      saturated = 16'h8000;
    else
      saturated = shifted[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result <= '0;
    else
      result <= saturated;
  end

endmodule
