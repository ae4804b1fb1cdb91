// ----------------------------------------------------------------------------
// sync_bit.sv  Flip-flop chain synchronizer for one bit
// ----------------------------------------------------------------------------

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], data_in};
  end

  assign data_out = chain[STAGES-1];

endmodule
