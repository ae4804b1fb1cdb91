// ----------------------------------------------------------------------------
// farrow_lane.sv  Cubic Farrow lane, coefficients to rounded sample
// ----------------------------------------------------------------------------

module farrow_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        valid,
  input  logic [63:0] taps,
  input  logic [17:0] a1,
  input  logic [17:0] a2,
  input  logic [17:0] a3,
  output logic        out_valid,
  output logic [15:0] out_sample
);

  logic [2:0] valid_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_line <= '0;
    else if (flush)
      valid_line <= '0;
    else
      valid_line <= {valid_line[1:0], valid};
  end

  assign out_valid = valid_line[2];

  // ==========================================================================
  // Stage 1: coefficients by adds and shifts
  // ==========================================================================

  logic signed [19:0] prior;
  logic signed [19:0] base;
  logic signed [19:0] later;
  logic signed [19:0] latest;
  logic signed [19:0] d1_next;
  logic signed [19:0] d2_next;
  logic signed [18:0] d3_next;
  logic signed [19:0] d1;
  logic signed [19:0] d2;
  logic signed [18:0] d3;
  logic        [15:0] base_1;
  logic        [15:0] a1_1;
  logic        [15:0] a2_1;
  logic        [15:0] a3_1;

  assign prior  = 20'($signed(taps[15:0]));
  assign base   = 20'($signed(taps[31:16]));
  assign later  = 20'($signed(taps[47:32]));
  assign latest = 20'($signed(taps[63:48]));

  // d1 = 6 x[n+1] - 3 x[n] - 2 x[n-1] - x[n+2]
  // d2 = 3 x[n-1] + 3 x[n+1] - 6 x[n]
  // d3 = x[n+2] - x[n-1] + 3 x[n] - 3 x[n+1]
  assign d1_next = (later <<< 2) + (later <<< 1) - (base <<< 1) - base - (prior <<< 1) - latest;
  assign d2_next = (prior <<< 1) + prior + (later <<< 1) + later - (base <<< 2) - (base <<< 1);
  assign d3_next = 19'(latest - prior + (base <<< 1) + base - (later <<< 1) - later);

  // a1 to a3 never exceed 43,690, so only their lower 16 bits are kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1     <= '0;
      d2     <= '0;
      d3     <= '0;
      base_1 <= '0;
      a1_1   <= '0;
      a2_1   <= '0;
      a3_1   <= '0;
    end else begin
      d1     <= d1_next;
      d2     <= d2_next;
      d3     <= d3_next;
      base_1 <= taps[31:16];
      a1_1   <= a1[15:0];
      a2_1   <= a2[15:0];
      a3_1   <= a3[15:0];
    end
  end

  // ==========================================================================
  // Stage 2: products and x[n] in carry-save form
  // ==========================================================================

  // One array takes the rows of all three products, x[n] and a constant.
  // With a1 to a3 below 2^16 every sum below fits in 37 bits.
  localparam int WIDTH = 37;
  localparam int ROWS  = 3*16 + 2;

  // Each product row holds a coefficient with its sign bit inverted, and x[n]
  // enters at bit 18 the same way. The constant row takes away the offsets of
  // those sign bits and adds the rounding.
  localparam logic [WIDTH-1:0] CONSTANT = (WIDTH'(1) << 17) - (WIDTH'(1) << 33) - 3 * (WIDTH'(16'hffff) << 19);

  function automatic logic [ROWS*WIDTH-1:0] known_mask();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '1;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i; j < i + 20; j++)
          mask[(16*k + i)*WIDTH + j] = 1'b0;
      end
    end
    for (int j = 18; j < 34; j++)
      mask[48*WIDTH + j] = 1'b0;
    return mask;
  endfunction

  localparam logic [ROWS*WIDTH-1:0] KNOWN_MASK  = known_mask();
  localparam logic [ROWS*WIDTH-1:0] KNOWN_VALUE = (ROWS*WIDTH)'(CONSTANT) << (49*WIDTH);

  logic signed [19:0]    coefficient [3];
  logic [15:0]           weight      [3];
  logic [ROWS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]      final_sum;
  logic [WIDTH-1:0]      final_carry;
  logic [WIDTH-1:0]      sum_2;
  logic [WIDTH-1:0]      carry_2;

  assign coefficient[0] = d1;
  assign coefficient[1] = d2;
  assign coefficient[2] = 20'(d3);
  assign weight[0]      = a1_1;
  assign weight[1]      = a2_1;
  assign weight[2]      = a3_1;

  for (genvar k = 0; k < 3; k++) begin : g_product
    for (genvar i = 0; i < 16; i++) begin : g_row
      logic [19:0] partial;

      assign partial = {~(coefficient[k][19] & weight[k][i]), coefficient[k][18:0] & {19{weight[k][i]}}};
      assign rows[(16*k + i)*WIDTH +: WIDTH] = WIDTH'(partial) << i;
    end
  end

  assign rows[48*WIDTH +: WIDTH] = WIDTH'({~base_1[15], base_1[14:0]}) << 18;
  assign rows[49*WIDTH +: WIDTH] = CONSTANT;

  carry_save_tree #(
    .ROWS        (ROWS),
    .WIDTH       (WIDTH),
    .KNOWN_MASK  (KNOWN_MASK),
    .KNOWN_VALUE (KNOWN_VALUE)
  ) u_tree (
    .rows  (rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_2   <= '0;
      carry_2 <= '0;
    end else begin
      sum_2   <= final_sum;
      carry_2 <= final_carry;
    end
  end

  // ==========================================================================
  // Stage 3: sum, rounding and saturation
  // ==========================================================================

  logic [WIDTH:0]     total;
  logic signed [18:0] sample_wide;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a   (sum_2),
    .b   (carry_2),
    .sum (total)
  );

  assign sample_wide = total[WIDTH-1:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_sample <= '0;
    else if (sample_wide > 32767)
      out_sample <= 16'h7fff;
    else if (sample_wide < -32768)
      out_sample <= 16'h8000;
    else
      out_sample <= sample_wide[15:0];
  end

endmodule
