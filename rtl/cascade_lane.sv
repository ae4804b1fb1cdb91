// ----------------------------------------------------------------------------
// cascade_lane.sv  Pre-add and multiply of one coefficient pair
// ----------------------------------------------------------------------------

module cascade_lane
  import src_coeff_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tick,
  input  logic signed [15:0] near_sample,
  input  logic signed [15:0] far_sample,
  input  logic [1:0]         pair_kind,
  output logic [33:0]        product_sum,
  output logic [33:0]        product_carry
);

  // Slot kinds, as in cascade_engine
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  function automatic logic [15:0] magnitude_of(logic signed [17:0] coefficient);
    return (coefficient < 0) ? 16'(-coefficient) : 16'(coefficient);
  endfunction

  function automatic int ones_below(logic [15:0] bits, int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  localparam logic NEGATIVE = hb23_pair(LANE) < 0;

  if ((hb47_pair(LANE) < 0) != NEGATIVE || (hb47_pair(LANE + 6) < 0) != NEGATIVE) begin : sign_check
    $fatal(1, "cascade_lane: the coefficients of lane %0d differ in sign", LANE);
  end

  // Multiplier bits that some slot kind uses
  localparam logic [15:0] USED = magnitude_of(hb23_pair(LANE)) | magnitude_of(hb47_pair(LANE)) |
                                 magnitude_of(hb47_pair(LANE + 6));
  localparam int          PARTIALS = ones_below(USED, 16);
  localparam int          ROWS     = PARTIALS + 1;

  // Every partial row enters with its sign bit inverted, which adds 2^(16+i)
  // for row i. This row takes those back.
  localparam logic [33:0] SIGN_ROW = 34'(0) - (34'(USED) << 16);

  logic signed [17:0] coefficient;
  logic [15:0]        magnitude_next;
  logic signed [16:0] pair_next;
  logic [16:0]        pair_term;
  logic [15:0]        magnitude;
  logic [33:0]        rows [ROWS];
  logic [33:0]        tree_sum;
  logic [33:0]        tree_carry;

  // Coefficient magnitude
  always_comb begin
    case (pair_kind)
      KIND_FIRST:  coefficient = hb47_pair(LANE);
      KIND_SECOND: coefficient = hb47_pair(LANE + 6);
      default:     coefficient = hb23_pair(LANE);
    endcase
  end

  assign magnitude_next = magnitude_of(coefficient);

  // Pre-add
  // A lane with negative coefficients keeps the ones' complement of its pair
  // sum. The product then falls short by the magnitude, which the engine adds
  // back as one constant row of the lane sum.
  assign pair_next = 17'(near_sample) + 17'(far_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_term <= '0;
      magnitude <= '0;
    end else if (tick) begin
      pair_term <= NEGATIVE ? ~pair_next : pair_next;
      magnitude <= magnitude_next;
    end
  end

  // Partial products
  for (genvar i = 0; i < 16; i++) begin : partial
    if (USED[i]) begin : used
      assign rows[ones_below(USED, i)] = 34'({~(pair_term[16] & magnitude[i]), pair_term[15:0] & {16{magnitude[i]}}}) << i;
    end
  end

  assign rows[PARTIALS] = SIGN_ROW;

  // Carry-save reduction
  // The tree is written out here rather than taken from carry_save_tree, so
  // that synthesis, which keeps every module boundary, can fold the constant
  // row and the zero bits of each partial row.
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [33:0] current [rows_at(l)];

    if (l == 0) begin : start
      for (genvar r = 0; r < ROWS; r++) begin : row
        assign current[r] = rows[r];
      end
    end else begin : reduce
      localparam int COUNT  = rows_at(l - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [33:0] first;
        logic [33:0] second;
        logic [33:0] third;
        logic [33:0] majority;

        assign first    = level[l - 1].current[3*g];
        assign second   = level[l - 1].current[3*g + 1];
        assign third    = level[l - 1].current[3*g + 2];
        assign majority = (first & second) | (first & third) | (second & third);

        assign current[2*g]     = first ^ second ^ third;
        assign current[2*g + 1] = {majority[32:0], 1'b0};
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : pass
        assign current[2*GROUPS + r] = level[l - 1].current[3*GROUPS + r];
      end
    end
  end

  assign tree_sum   = level[LEVELS].current[0];
  assign tree_carry = level[LEVELS].current[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
    end else if (tick) begin
      product_sum   <= tree_sum;
      product_carry <= tree_carry;
    end
  end

endmodule
