// ----------------------------------------------------------------------------
// hb2_decim.sv  Second halfband, two to one sample, with bypass
// ----------------------------------------------------------------------------

module hb2_decim
  import src_coeff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        bypass,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic [1:0]  out_count,
  output logic [31:0] out_data
);

  localparam int WIDTH        = 16;
  localparam int ODD_HISTORY  = 2 * HB23_PAIRS - 1;
  localparam int EVEN_HISTORY = HB23_PAIRS - 1;
  localparam int PAIR_WIDTH   = WIDTH + 1;

  logic filter_valid;

  assign filter_valid = in_valid & ~bypass;

  // ==========================================================================
  // Polyphase windows
  // ==========================================================================

  // The newer sample of each input pair feeds the pairs, the older one only
  // the centre tap
  logic signed [WIDTH-1:0] odd_history  [ODD_HISTORY];
  logic signed [WIDTH-1:0] even_history [EVEN_HISTORY];
  logic signed [WIDTH-1:0] odd_window   [ODD_HISTORY + 1];

  always_comb begin
    odd_window[0] = in_data[31:16];
    for (int m = 0; m < ODD_HISTORY; m++)
      odd_window[m + 1] = odd_history[m];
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
    end else if (filter_valid) begin
      for (int m = 0; m < ODD_HISTORY; m++)
        odd_history[m] <= odd_window[m];
      even_history[0] <= in_data[15:0];
      for (int m = 1; m < EVEN_HISTORY; m++)
        even_history[m] <= even_history[m - 1];
    end
  end

  // ==========================================================================
  // Stage 1: pair pre-adds
  // ==========================================================================

  logic [HB23_PAIRS*PAIR_WIDTH-1:0] pair_sums;
  logic [HB23_PAIRS*PAIR_WIDTH-1:0] pair_next;
  logic [WIDTH-1:0]                 centre;
  logic [15:0]                      filtered;

  always_comb begin
    for (int p = 0; p < HB23_PAIRS; p++)
      pair_next[p*PAIR_WIDTH +: PAIR_WIDTH] = PAIR_WIDTH'(odd_window[p]) + PAIR_WIDTH'(odd_window[ODD_HISTORY - p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sums <= '0;
      centre    <= '0;
    end else begin
      pair_sums <= pair_next;
      centre    <= even_history[EVEN_HISTORY - 1];
    end
  end

  // ==========================================================================
  // Stages 2 and 3: products, rounding and saturation
  // ==========================================================================

  halfband_output #(
    .SAMPLE_WIDTH (WIDTH),
    .SHIFT        (17)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .pair_sums (pair_sums),
    .centre    (centre),
    .result    (filtered)
  );

  // ==========================================================================
  // Bypass line and output
  // ==========================================================================

  logic [31:0] bypass_line [3];
  logic [2:0]  valid_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++)
        bypass_line[s] <= '0;
    end else begin
      bypass_line[0] <= in_data;
      bypass_line[1] <= bypass_line[0];
      bypass_line[2] <= bypass_line[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_line <= '0;
    else if (flush)
      valid_line <= '0;
    else
      valid_line <= {valid_line[1:0], in_valid};
  end

  assign out_count = {valid_line[2] & bypass, valid_line[2] & ~bypass};
  assign out_data  = {bypass_line[2][31:16], bypass ? bypass_line[2][15:0] : filtered};

endmodule
