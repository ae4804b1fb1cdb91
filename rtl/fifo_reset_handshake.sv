// ----------------------------------------------------------------------------
// fifo_reset_handshake.sv  One FIFO side's reset handshake
// ----------------------------------------------------------------------------

module fifo_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_pending,
  input  logic peer_ack,
  output logic pending,
  output logic ack,
  output logic peer_reset,
  output logic blocked
);

  logic peer_ack_seen;
  logic settle;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_bit #(.STAGES(2)) u_pending_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (peer_pending),
    .data_out (peer_reset)
  );

  sync_bit #(.STAGES(2)) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (peer_ack),
    .data_out (peer_ack_seen)
  );

  // ==========================================================================
  // Own reset
  // ==========================================================================

  // Set by this side's reset and held until the other side has cleared its
  // pointer. The other side raises its acknowledge in the clock that clears
  // the pointer, but the pointer crosses through three flops against the
  // acknowledge's two, so transfers wait one more clock after pending falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b1;
    else if (peer_ack_seen)
      pending <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 1'b1;
    else
      settle <= pending;
  end

  // ==========================================================================
  // Other side's reset
  // ==========================================================================

  // The pointer is cleared on every clock with peer_reset high, and the
  // acknowledge rises with the first of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= peer_reset;
  end

  assign blocked = pending | settle | peer_reset;

endmodule
