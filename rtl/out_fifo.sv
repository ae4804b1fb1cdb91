// ----------------------------------------------------------------------------
// out_fifo.sv  Output FIFO, sample-domain write, output-domain read
// ----------------------------------------------------------------------------

module out_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_flush,
  input  logic [3:0]  lane_write,
  input  logic [63:0] lane_data,
  input  logic        word_done,
  input  logic        output_running,
  output logic [15:0] discard_gray,
  output logic [15:0] overflow_gray,
  output logic        count_reset,
  input  logic        count_reset_ack,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_flush,
  input  logic        read_take,
  output logic [63:0] read_data,
  output logic        read_available,
  output logic        read_blocked,
  output logic        read_lost
);

  localparam int DEPTH = 16;

  logic [63:0] entry [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;

  logic write_pending;
  logic write_ack;
  logic read_pending;
  logic read_ack;

  // ==========================================================================
  // Write side, sample domain
  // ==========================================================================

  logic [3:0]  read_gray_seen;
  logic [3:0]  read_pointer_seen;
  logic        running_seen;
  logic        write_peer_reset;
  logic        write_blocked;
  logic        filling;
  logic        split;
  logic        tainted;
  logic [3:0]  lane_enable;
  logic        done;
  logic        full;
  logic        discard;
  logic        overflow;
  logic        commit;
  logic [3:0]  wrap_entry;

  // read pointer and output running level
  for (genvar i = 0; i < 4; i++) begin : g_read_gray_sync
    sync_bit #(.STAGES(3)) u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  sync_bit #(.STAGES(2)) u_running_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (output_running),
    .data_out (running_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_binary
    assign read_pointer_seen[i] = ^read_gray_seen[3:i];
  end

  fifo_reset_handshake u_write_reset (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .peer_pending (read_pending),
    .peer_ack     (read_ack),
    .pending      (write_pending),
    .ack          (write_ack),
    .peer_reset   (write_peer_reset),
    .blocked      (write_blocked)
  );

  // The compactor's registers still hold the last clock before the stop on
  // the first edge after a restart, so that edge writes nothing.
  assign lane_enable = write_flush ? 4'b0000 : lane_write;
  assign done        = word_done & ~write_flush;

  // commit or drop
  assign full     = (write_pointer - read_pointer_seen) == 4'd15;
  assign discard  = done & (write_blocked | ~running_seen | tainted);
  assign overflow = done & ~discard & full;
  assign commit   = done & ~discard & ~full;

  // A pointer cleared for the read side's reset while a word is partly
  // written leaves that word split across two entries, so it is dropped.
  assign split = write_peer_reset & (done ? lane_enable[0] : (filling | (|lane_enable)));

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      filling <= 1'b0;
    else if (write_flush)
      filling <= 1'b0;
    else if (done)
      filling <= lane_enable[0];
    else if (|lane_enable)
      filling <= 1'b1;
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      tainted <= 1'b0;
    else if (write_flush)
      tainted <= 1'b0;
    else if (split)
      tainted <= 1'b1;
    else if (done)
      tainted <= 1'b0;
  end

  gray_counter #(.WIDTH(4)) u_write_pointer (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .clear        (write_peer_reset),
    .increment    (commit),
    .count_binary (write_pointer),
    .count_gray   (write_gray)
  );

  // Lane 0 written with word_done belongs to the next word
  assign wrap_entry = write_pointer + {3'd0, commit};

  // The entries clear with rst_sample_n while the read side may be copying
  // one. The read side stages every copy until such a reset would have been
  // seen there, so a cleared or changing entry is never presented.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int e = 0; e < DEPTH; e++)
        entry[e] <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (lane_enable[0] && (done ? wrap_entry : write_pointer) == 4'(e))
          entry[e][15:0] <= lane_data[15:0];
        for (int lane = 1; lane < 4; lane++) begin
          if (lane_enable[lane] && write_pointer == 4'(e))
            entry[e][16*lane +: 16] <= lane_data[16*lane +: 16];
        end
      end
    end
  end

  // dropped-word counts
  gray_counter #(.WIDTH(16)) u_discard (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .clear        (1'b0),
    .increment    (discard),
    .count_binary (),
    .count_gray   (discard_gray)
  );

  gray_counter #(.WIDTH(16)) u_overflow (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .clear        (1'b0),
    .increment    (overflow),
    .count_binary (),
    .count_gray   (overflow_gray)
  );

  // The reset clears many Gray bits at once, so it is flagged to the ring,
  // which reads both counts as zero until the flag has been answered
  logic count_reset_ack_seen;

  sync_bit #(.STAGES(2)) u_count_ack_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (count_reset_ack),
    .data_out (count_reset_ack_seen)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      count_reset <= 1'b1;
    else if (count_reset_ack_seen)
      count_reset <= 1'b0;
  end

  // ==========================================================================
  // Read side, output domain
  // ==========================================================================

  localparam int STAGING = 3;

  logic [3:0]         write_gray_seen;
  logic [3:0]         write_pointer_seen;
  logic               read_peer_reset;
  logic               handshake_blocked;
  logic [1:0]         restart_settle;
  logic               copy;
  logic [63:0]        staged_word [STAGING];
  logic [STAGING-1:0] staged_valid;
  logic [STAGING-1:0] stage_free;
  logic [STAGING-1:0] stage_load;

  for (genvar i = 0; i < 4; i++) begin : g_write_gray_sync
    sync_bit #(.STAGES(3)) u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_binary
    assign write_pointer_seen[i] = ^write_gray_seen[3:i];
  end

  fifo_reset_handshake u_read_reset (
    .clk          (read_clk),
    .rst_n        (read_rst_n),
    .peer_pending (write_pending),
    .peer_ack     (write_ack),
    .pending      (read_pending),
    .ack          (read_ack),
    .peer_reset   (read_peer_reset),
    .blocked      (handshake_blocked)
  );

  // The synchronizers stand still while the output gate is closed. After a
  // restart the read side waits until they have refreshed, so that a write
  // side reset during the stop is seen before any word is presented.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      restart_settle <= 2'd0;
    else if (read_flush)
      restart_settle <= 2'd2;
    else if (restart_settle != 2'd0)
      restart_settle <= restart_settle - 2'd1;
  end

  assign read_blocked = handshake_blocked | read_flush | (restart_settle != 2'd0);
  assign read_lost    = read_peer_reset;

  gray_counter #(.WIDTH(4)) u_read_pointer (
    .clk          (read_clk),
    .rst_n        (read_rst_n),
    .clear        (read_peer_reset),
    .increment    (copy),
    .count_binary (read_pointer),
    .count_gray   (read_gray)
  );

  // A copy taken as rst_sample_n asserts may hold a cleared or changing
  // entry. That reset shows on read_peer_reset by the second clock after the
  // copy, so each copy passes three staging registers before it can be
  // presented, and every staged word is dropped when the reset is seen.
  assign copy = (write_pointer_seen != read_pointer) & ~read_blocked & stage_free[0];

  // staging shift with stall
  assign stage_free[STAGING-1] = ~staged_valid[STAGING-1] | read_take;

  for (genvar s = 0; s < STAGING - 1; s++) begin : g_stage_free
    assign stage_free[s] = ~staged_valid[s] | stage_free[s+1];
  end

  assign stage_load[0] = copy;

  for (genvar s = 1; s < STAGING; s++) begin : g_stage_load
    assign stage_load[s] = staged_valid[s-1] & stage_free[s];
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      staged_valid <= '0;
    else if (read_peer_reset)
      staged_valid <= '0;
    else
      staged_valid <= stage_load | (staged_valid & ~stage_free);
  end

  // Entries below the synchronized write pointer are stable
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int s = 0; s < STAGING; s++)
        staged_word[s] <= '0;
    end else begin
      if (stage_load[0])
        staged_word[0] <= entry[read_pointer];
      for (int s = 1; s < STAGING; s++) begin
        if (stage_load[s])
          staged_word[s] <= staged_word[s-1];
      end
    end
  end

  assign read_available = staged_valid[STAGING-1] & ~read_blocked;
  assign read_data      = staged_word[STAGING-1];

endmodule
