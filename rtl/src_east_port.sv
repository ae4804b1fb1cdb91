// ----------------------------------------------------------------------------
// src_east_port.sv  East output word register and handshake
// ----------------------------------------------------------------------------

module src_east_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stopping,
  input  logic [63:0] read_data,
  input  logic        read_available,
  input  logic        read_blocked,
  input  logic        read_lost,
  output logic        read_take,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic word_held;
  logic transfer;
  logic next_held;

  assign transfer  = out_valid & out_ready;
  assign read_take = read_available & ~stopping & (~word_held | transfer);

  // A word withdrawn at an output stop stays held and is presented again
  // once the read side is free; a write side reset loses it.
  always_comb begin
    if (read_lost)
      next_held = 1'b0;
    else if (read_take)
      next_held = 1'b1;
    else if (transfer)
      next_held = 1'b0;
    else
      next_held = word_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      word_held <= next_held;
      out_valid <= next_held & ~stopping & ~read_blocked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else if (read_take)
      out_data <= read_data;
  end

endmodule
