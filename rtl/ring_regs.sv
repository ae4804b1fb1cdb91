// ----------------------------------------------------------------------------
// ring_regs.sv  Control ring registers and domain commands
// ----------------------------------------------------------------------------

module ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  read_address,
  output logic [31:0] read_value,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        smp_stopped,
  input  logic        out_stopped,
  input  logic        smp_command_ack,
  input  logic        out_command_ack,
  input  logic [15:0] discard_gray,
  input  logic [15:0] overflow_gray,
  input  logic        count_reset,
  output logic        count_reset_ack,
  output logic [2:0]  decim,
  output logic [31:0] step,
  output logic        smp_command_request,
  output logic        smp_command_restart,
  output logic        out_command_request,
  output logic        out_command_restart
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_ID       = 7'h00;
  localparam logic [6:0]  ADDR_CONTROL  = 7'h01;
  localparam logic [6:0]  ADDR_STEP     = 7'h02;
  localparam logic [6:0]  ADDR_COMMAND  = 7'h03;
  localparam logic [6:0]  ADDR_STATUS   = 7'h04;
  localparam logic [6:0]  ADDR_DISCARD  = 7'h05;
  localparam logic [6:0]  ADDR_OVERFLOW = 7'h06;

  localparam logic [31:0] ID_VALUE      = 32'h5352_4331;
  localparam logic [31:0] STEP_MIN      = 32'h4000_0000;
  localparam logic [31:0] STEP_MAX      = 32'h8000_0000;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic        smp_stopped_seen;
  logic        out_stopped_seen;
  logic        smp_ack_seen;
  logic        out_ack_seen;
  logic [15:0] discard_seen;
  logic [15:0] overflow_seen;
  logic        count_reset_seen;

  sync_bit #(.STAGES(2)) u_smp_stopped_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (smp_stopped),
    .data_out (smp_stopped_seen)
  );

  sync_bit #(.STAGES(2)) u_out_stopped_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (out_stopped),
    .data_out (out_stopped_seen)
  );

  sync_bit #(.STAGES(2)) u_smp_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (smp_command_ack),
    .data_out (smp_ack_seen)
  );

  sync_bit #(.STAGES(2)) u_out_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (out_command_ack),
    .data_out (out_ack_seen)
  );

  // The counts take one more flop than the count reset flag, so that the
  // flag is seen no later than the first cleared bit
  for (genvar i = 0; i < 16; i++) begin : g_count_sync
    sync_bit #(.STAGES(3)) u_discard_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (discard_gray[i]),
      .data_out (discard_seen[i])
    );

    sync_bit #(.STAGES(3)) u_overflow_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (overflow_gray[i]),
      .data_out (overflow_seen[i])
    );
  end

  sync_bit #(.STAGES(2)) u_count_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (count_reset),
    .data_out (count_reset_seen)
  );

  assign count_reset_ack = count_reset_seen;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        smp_busy;
  logic        out_busy;
  logic [31:0] step_clamped;

  assign smp_busy = smp_command_request | smp_ack_seen;
  assign out_busy = out_command_request | out_ack_seen;

  always_comb begin
    if (write_data < STEP_MIN)
      step_clamped = STEP_MIN;
    else if (write_data > STEP_MAX)
      step_clamped = STEP_MAX;
    else
      step_clamped = write_data;
  end

  // The sample domain copies these at a committed restart, so they hold
  // while a sample command is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim <= 3'd0;
      step  <= STEP_MIN;
    end else if (write_enable && !smp_busy) begin
      if (write_address == ADDR_CONTROL)
        decim <= write_data[2:0];
      if (write_address == ADDR_STEP)
        step <= step_clamped;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic command_write;
  logic smp_issue;
  logic out_issue;

  // One stop and one restart bit of a domain together issue nothing
  assign command_write = write_enable & (write_address == ADDR_COMMAND);
  assign smp_issue     = command_write & ~smp_busy & (write_data[0] ^ write_data[1]);
  assign out_issue     = command_write & ~out_busy & (write_data[2] ^ write_data[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_command_request <= 1'b0;
      smp_command_restart <= 1'b0;
    end else if (smp_issue) begin
      smp_command_request <= 1'b1;
      smp_command_restart <= write_data[1];
    end else if (smp_ack_seen) begin
      smp_command_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_command_request <= 1'b0;
      out_command_restart <= 1'b0;
    end else if (out_issue) begin
      out_command_request <= 1'b1;
      out_command_restart <= write_data[3];
    end else if (out_ack_seen) begin
      out_command_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] discard_count;
  logic [15:0] overflow_count;
  logic [1:0]  count_hold;
  logic        counts_cleared;

  // Zero while the sample reset is seen and three clocks after, so that
  // the bits it cleared have settled in the synchronizers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_hold <= 2'd0;
    else if (count_reset_seen)
      count_hold <= 2'd3;
    else if (count_hold != 2'd0)
      count_hold <= count_hold - 2'd1;
  end

  assign counts_cleared = count_reset_seen | (count_hold != 2'd0);

  // Gray to binary
  for (genvar i = 0; i < 16; i++) begin : g_count_binary
    assign discard_count[i]  = ^discard_seen[15:i];
    assign overflow_count[i] = ^overflow_seen[15:i];
  end

  always_comb begin
    case (read_address)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CONTROL:  read_value = {29'd0, decim};
      ADDR_STEP:     read_value = step;
      ADDR_STATUS:   read_value = {28'd0, out_busy, smp_busy, out_stopped_seen, smp_stopped_seen};
      ADDR_DISCARD:  read_value = counts_cleared ? 32'd0 : {16'd0, discard_count};
      ADDR_OVERFLOW: read_value = counts_cleared ? 32'd0 : {16'd0, overflow_count};
      default:       read_value = 32'd0;
    endcase
  end

endmodule
