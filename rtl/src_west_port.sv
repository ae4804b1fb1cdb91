// ----------------------------------------------------------------------------
// src_west_port.sv  West sample port register
// ----------------------------------------------------------------------------

module src_west_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [55:0] smp_data,
  input  logic        smp_valid,
  output logic        word_valid,
  output logic [55:0] word_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= smp_valid;
      word_data  <= smp_data;
    end
  end

endmodule
