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
  // Stage 2: products in carry-save form
  // ==========================================================================

  // With a1 to a3 below 2^16 every sum below fits in 37 bits
  localparam int WIDTH = 37;

  logic [WIDTH-1:0] product_sum_next   [3];
  logic [WIDTH-1:0] product_carry_next [3];
  logic [WIDTH-1:0] product_sum        [3];
  logic [WIDTH-1:0] product_carry      [3];
  logic [15:0]      base_2;

  carry_save_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (16),
    .A_SIGNED (1'b1),
    .WIDTH    (WIDTH)
  ) u_product_1 (
    .a     (d1),
    .b     (a1_1),
    .sum   (product_sum_next[0]),
    .carry (product_carry_next[0])
  );

  carry_save_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (16),
    .A_SIGNED (1'b1),
    .WIDTH    (WIDTH)
  ) u_product_2 (
    .a     (d2),
    .b     (a2_1),
    .sum   (product_sum_next[1]),
    .carry (product_carry_next[1])
  );

  carry_save_multiplier #(
    .A_WIDTH  (19),
    .B_WIDTH  (16),
    .A_SIGNED (1'b1),
    .WIDTH    (WIDTH)
  ) u_product_3 (
    .a     (d3),
    .b     (a3_1),
    .sum   (product_sum_next[2]),
    .carry (product_carry_next[2])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        product_sum[k]   <= '0;
        product_carry[k] <= '0;
      end
      base_2 <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        product_sum[k]   <= product_sum_next[k];
        product_carry[k] <= product_carry_next[k];
      end
      base_2 <= base_1;
    end
  end

  // ==========================================================================
  // Stage 3: sum, rounding and saturation
  // ==========================================================================

  // x[n] enters at bit 18 with its sign bit inverted. The constant row
  // carries the rounding and the offset of that sign bit.
  localparam logic [WIDTH-1:0] CONSTANT = (WIDTH'(1) << 17) - (WIDTH'(1) << 33);

  logic [8*WIDTH-1:0] rows;
  logic [WIDTH-1:0]   final_sum;
  logic [WIDTH-1:0]   final_carry;
  logic [WIDTH:0]     total;
  logic signed [18:0] sample_wide;

  assign rows = {CONSTANT,
                 WIDTH'({~base_2[15], base_2[14:0]}) << 18,
                 product_carry[2], product_sum[2],
                 product_carry[1], product_sum[1],
                 product_carry[0], product_sum[0]};

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (final_sum),
    .carry (final_carry)
  );

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a   (final_sum),
    .b   (final_carry),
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
