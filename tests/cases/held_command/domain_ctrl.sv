// ----------------------------------------------------------------------------
// domain_ctrl.sv  Faulty controller, capture kept through a west hold
// ----------------------------------------------------------------------------

// The controller of commit 9593e0a. A command captured before smp_stop_req
// rises keeps its count through the hold, so after a ring reset in the hold
// the next command commits with the cancelled one's kind. test=ring_hold
// must fail on it.

module domain_ctrl #(
  parameter bit HAS_REQUEST = 1'b1,
  parameter bit HAS_COMMAND = 1'b1,
  parameter bit FLAG_RESET  = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_request,
  input  logic command_request,
  input  logic command_restart,
  output logic command_ack,
  output logic gate_enable,
  output logic acknowledge,
  output logic flush,
  output logic stopping,
  output logic capture,
  output logic load
);

  typedef enum logic [2:0] {
    STOPPED = 3'd0,
    OPENING = 3'd1,
    FIRST   = 3'd2,
    RUNNING = 3'd3,
    CLOSING = 3'd4
  } state_t;

  state_t state;
  state_t next_state;

  logic request_stop;
  logic stop_flag;
  logic stop_source;
  logic command_waiting;
  logic commit;
  logic captured_restart;

  // ==========================================================================
  // Stop request
  // ==========================================================================

  // The request is used both as it arrives and as registered. The raw level
  // keeps the acknowledge from falling at the edge after a request was
  // launched, and the registered one holds the ring command logic off for one
  // more clock after the request falls, so that its synchronizer has seen two
  // stable edges before it is used again.
  generate
    if (HAS_REQUEST) begin : g_request
      logic request_registered;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          request_registered <= 1'b1;
        else
          request_registered <= stop_request;
      end

      assign request_stop = stop_request | request_registered;
    end else begin : g_no_request
      assign request_stop = 1'b0;
    end
  endgenerate

  // ==========================================================================
  // Ring command handshake
  // ==========================================================================

  // Every register here holds while a stop request is in force, because the
  // clock may then carry runt pulses.
  //
  // The command kind, and the configuration in sample_config, are captured
  // at the first edge that sees the request, and the commit needs the request
  // still present at the synchronizer's input one edge later. A ring reset
  // that can disturb the capture therefore also cancels the commit, and a
  // command never commits with values that a ring reset has cleared.
  generate
    if (HAS_COMMAND) begin : g_command
      logic       command_seen;
      logic       command_enable;
      logic [1:0] seen_count;

      sync_bit #(.STAGES(2)) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (command_request),
        .data_out (command_seen)
      );

      assign command_enable  = ~request_stop;
      assign command_waiting = command_seen & ~command_ack;
      assign capture         = command_enable & command_waiting & (seen_count == 2'd0);
      assign commit          = command_enable & command_waiting & (seen_count == 2'd3);

      // commit three clocks after the capture
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          seen_count <= 2'd0;
        else if (command_enable) begin
          if (!command_waiting)
            seen_count <= 2'd0;
          else if (seen_count != 2'd3)
            seen_count <= seen_count + 2'd1;
        end
      end

      // command kind
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          captured_restart <= 1'b0;
        else if (capture)
          captured_restart <= command_restart;
      end

      // acknowledge
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          command_ack <= 1'b0;
        else if (command_enable) begin
          if (commit)
            command_ack <= 1'b1;
          else if (!command_seen)
            command_ack <= 1'b0;
        end
      end

      // ring stop flag
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          stop_flag <= FLAG_RESET;
        else if (commit)
          stop_flag <= ~captured_restart;
      end
    end else begin : g_no_command
      assign command_waiting  = 1'b0;
      assign capture          = 1'b0;
      assign commit           = 1'b0;
      assign command_ack      = 1'b0;
      assign captured_restart = 1'b0;
      assign stop_flag        = 1'b0;
    end
  endgenerate

  assign stop_source = stop_flag | request_stop;

  // ==========================================================================
  // State sequence
  // ==========================================================================

  // A command waiting in STOPPED keeps the domain there until it is
  // committed, so a restart always runs with the configuration it loads.
  always_comb begin
    next_state = state;
    case (state)
      STOPPED: begin
        if (!stop_source && !command_waiting)
          next_state = OPENING;
      end
      OPENING: begin
        if (stop_source)
          next_state = STOPPED;
        else
          next_state = FIRST;
      end
      FIRST: begin
        next_state = RUNNING;
      end
      RUNNING: begin
        if (stop_source)
          next_state = CLOSING;
      end
      default: begin
        next_state = STOPPED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STOPPED;
      acknowledge <= 1'b1;
      gate_enable <= 1'b0;
      flush       <= 1'b1;
    end else begin
      state       <= next_state;
      acknowledge <= next_state == STOPPED;
      gate_enable <= (next_state == FIRST) | (next_state == RUNNING);
      flush       <= next_state != RUNNING;
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================

  // last gated edge before the gate closes
  assign stopping = (state == RUNNING) & stop_source;

  // configuration load at a restart committed while stopped
  assign load = commit & captured_restart & (state == STOPPED);

endmodule
