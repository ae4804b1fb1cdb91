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
  output logic signed [25:0] product_high,
  output logic signed [26:0] product_low
);

  // Slot kinds, as in cascade_engine
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  logic signed [16:0] pair_sum;
  logic signed [17:0] coefficient_next;
  logic signed [8:0]  coefficient_high;
  logic [8:0]         coefficient_low;
  logic signed [9:0]  low_factor;

  // Pre-add and coefficient
  always_comb begin
    case (pair_kind)
      KIND_FIRST:  coefficient_next = hb47_pair(LANE);
      KIND_SECOND: coefficient_next = hb47_pair(LANE + 6);
      default:     coefficient_next = hb23_pair(LANE);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum         <= '0;
      coefficient_high <= '0;
      coefficient_low  <= '0;
    end else if (tick) begin
      pair_sum         <= near_sample + far_sample;
      coefficient_high <= coefficient_next[17:9];
      coefficient_low  <= coefficient_next[8:0];
    end
  end

  // Multiply
  // The product is kept as two halves split at coefficient bit 9, which the
  // lane sum adds; two short multipliers fit the clock where one full one
  // did not.
  assign low_factor = {1'b0, coefficient_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else if (tick) begin
      product_high <= pair_sum * coefficient_high;
      product_low  <= pair_sum * low_factor;
    end
  end

endmodule
