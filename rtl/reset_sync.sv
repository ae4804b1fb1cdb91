// ----------------------------------------------------------------------------
// reset_sync.sv  Domain reset, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge reset_port_n) begin
    if (!reset_port_n)
      release_chain <= 2'b00;
    else
      release_chain <= {release_chain[0], 1'b1};
  end

  // Scan modes drive every reset pin from the port
  assign rst_n = test_mode ? reset_port_n : release_chain[1];

endmodule
