// ----------------------------------------------------------------------------
// gray_counter.sv  Binary counter with a registered Gray copy
// ----------------------------------------------------------------------------

module gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count_binary,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] next_binary;

  always_comb begin
    if (clear)
      next_binary = '0;
    else if (increment)
      next_binary = count_binary + 1'b1;
    else
      next_binary = count_binary;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_binary <= '0;
      count_gray   <= '0;
    end else begin
      count_binary <= next_binary;
      count_gray   <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
