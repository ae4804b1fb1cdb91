// ----------------------------------------------------------------------------
// hb1_decim.sv  First halfband, four to two samples
// ----------------------------------------------------------------------------

module hb1_decim
  import src_coeff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [55:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int WIDTH        = 14;
  localparam int ODD_HISTORY  = 2 * HB23_PAIRS - 1;
  localparam int EVEN_HISTORY = HB23_PAIRS - 1;
  localparam int PAIR_WIDTH   = WIDTH + 1;

  // ==========================================================================
  // Polyphase windows
  // ==========================================================================

  // Odd-indexed samples feed the pairs and even-indexed ones only the centre
  // tap. Window entry m holds the sample 2m places before the newest of its
  // phase, so the newest word fills entries 0 and 1.
  logic signed [WIDTH-1:0] odd_history  [ODD_HISTORY];
  logic signed [WIDTH-1:0] even_history [EVEN_HISTORY];
  logic signed [WIDTH-1:0] odd_window   [ODD_HISTORY + 2];
  logic signed [WIDTH-1:0] even_window  [EVEN_HISTORY + 2];

  always_comb begin
    odd_window[0]  = in_data[55:42];
    odd_window[1]  = in_data[27:14];
    even_window[0] = in_data[41:28];
    even_window[1] = in_data[13:0];
    for (int m = 0; m < ODD_HISTORY; m++)
      odd_window[m + 2] = odd_history[m];
    for (int m = 0; m < EVEN_HISTORY; m++)
      even_window[m + 2] = even_history[m];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < ODD_HISTORY; m++)
        odd_history[m] <= '0;
      for (int m = 0; m < EVEN_HISTORY; m++)
        even_history[m] <= '0;
    end else if (flush) begin
      for (int m = 0; m < ODD_HISTORY; m++)
        odd_history[m] <= '0;
      for (int m = 0; m < EVEN_HISTORY; m++)
        even_history[m] <= '0;
    end else if (in_valid) begin
      for (int m = 0; m < ODD_HISTORY; m++)
        odd_history[m] <= odd_window[m];
      for (int m = 0; m < EVEN_HISTORY; m++)
        even_history[m] <= even_window[m];
    end
  end

  // ==========================================================================
  // Stage 1: pair pre-adds
  // ==========================================================================

  // Output 0 of a word ends at input lane 1 and output 1 at lane 3
  logic [HB23_PAIRS*PAIR_WIDTH-1:0] pair_sums [2];
  logic [HB23_PAIRS*PAIR_WIDTH-1:0] pair_next [2];
  logic [WIDTH-1:0]                 centre    [2];
  logic [2:0]                       valid_line;

  always_comb begin
    for (int p = 0; p < HB23_PAIRS; p++) begin
      pair_next[1][p*PAIR_WIDTH +: PAIR_WIDTH] = PAIR_WIDTH'(odd_window[p]) + PAIR_WIDTH'(odd_window[ODD_HISTORY - p]);
      pair_next[0][p*PAIR_WIDTH +: PAIR_WIDTH] = PAIR_WIDTH'(odd_window[p + 1]) + PAIR_WIDTH'(odd_window[ODD_HISTORY + 1 - p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sums[0] <= '0;
      pair_sums[1] <= '0;
      centre[0]    <= '0;
      centre[1]    <= '0;
    end else begin
      pair_sums[0] <= pair_next[0];
      pair_sums[1] <= pair_next[1];
      centre[0]    <= even_window[HB23_PAIRS];
      centre[1]    <= even_window[HB23_PAIRS - 1];
    end
  end

  // ==========================================================================
  // Stages 2 and 3: products, rounding and saturation
  // ==========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_output
    halfband_output #(
      .SAMPLE_WIDTH (WIDTH),
      .SHIFT        (15)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .pair_sums (pair_sums[h]),
      .centre    (centre[h]),
      .result    (out_data[16*h +: 16])
    );
  end

  // Valid line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_line <= '0;
    else if (flush)
      valid_line <= '0;
    else
      valid_line <= {valid_line[1:0], in_valid};
  end

  assign out_valid = valid_line[2];

endmodule
