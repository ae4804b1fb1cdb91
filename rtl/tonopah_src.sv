// ----------------------------------------------------------------------------
// tonopah_src.sv  Tonopah-SRC decimating resampler, top level
// ----------------------------------------------------------------------------

module tonopah_src (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [55:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_stop_req,
  output logic        smp_stop_ack,
  input  logic        clk_out,
  input  logic        rst_out_n,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        ring_stop_req,
  output logic        ring_stop_ack,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic smp_rst_n;
  logic out_rst_n;
  logic ring_rst_n;

  reset_sync u_smp_reset (
    .clk          (clk_sample),
    .reset_port_n (rst_sample_n),
    .test_mode    (test_mode),
    .rst_n        (smp_rst_n)
  );

  reset_sync u_out_reset (
    .clk          (clk_out),
    .reset_port_n (rst_out_n),
    .test_mode    (test_mode),
    .rst_n        (out_rst_n)
  );

  reset_sync u_ring_reset (
    .clk          (clk_ring),
    .reset_port_n (rst_ring_n),
    .test_mode    (test_mode),
    .rst_n        (ring_rst_n)
  );

  // ==========================================================================
  // Domain controllers and clock gates
  // ==========================================================================

  logic smp_command_request;
  logic smp_command_restart;
  logic smp_command_ack;
  logic smp_gate_enable;
  logic smp_flush;
  logic smp_capture;
  logic smp_load;
  logic smp_gated_clk;

  logic out_command_request;
  logic out_command_restart;
  logic out_command_ack;
  logic out_gate_enable;
  logic out_stopped;
  logic out_flush;
  logic out_stopping;
  logic out_gated_clk;

  logic ring_gate_enable;
  logic ring_flush;
  logic ring_gated_clk;

  // sample: west request, ring stop flag set at reset
  domain_ctrl #(
    .HAS_REQUEST (1'b1),
    .HAS_COMMAND (1'b1),
    .FLAG_RESET  (1'b1)
  ) u_smp_ctrl (
    .clk             (clk_sample),
    .rst_n           (smp_rst_n),
    .stop_request    (smp_stop_req),
    .command_request (smp_command_request),
    .command_restart (smp_command_restart),
    .command_ack     (smp_command_ack),
    .gate_enable     (smp_gate_enable),
    .acknowledge     (smp_stop_ack),
    .flush           (smp_flush),
    .stopping        (),
    .capture         (smp_capture),
    .load            (smp_load)
  );

  // output: ring stop flag only, clear at reset
  domain_ctrl #(
    .HAS_REQUEST (1'b0),
    .HAS_COMMAND (1'b1),
    .FLAG_RESET  (1'b0)
  ) u_out_ctrl (
    .clk             (clk_out),
    .rst_n           (out_rst_n),
    .stop_request    (1'b0),
    .command_request (out_command_request),
    .command_restart (out_command_restart),
    .command_ack     (out_command_ack),
    .gate_enable     (out_gate_enable),
    .acknowledge     (out_stopped),
    .flush           (out_flush),
    .stopping        (out_stopping),
    .capture         (),
    .load            ()
  );

  // ring: north request only
  domain_ctrl #(
    .HAS_REQUEST (1'b1),
    .HAS_COMMAND (1'b0),
    .FLAG_RESET  (1'b0)
  ) u_ring_ctrl (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .stop_request    (ring_stop_req),
    .command_request (1'b0),
    .command_restart (1'b0),
    .command_ack     (),
    .gate_enable     (ring_gate_enable),
    .acknowledge     (ring_stop_ack),
    .flush           (ring_flush),
    .stopping        (),
    .capture         (),
    .load            ()
  );

  clock_gate u_smp_gate (
    .clk         (clk_sample),
    .enable      (smp_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (smp_gated_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk_out),
    .enable      (out_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  clock_gate u_ring_gate (
    .clk         (clk_ring),
    .enable      (ring_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // ==========================================================================
  // Sample configuration
  // ==========================================================================

  logic [2:0]  ring_decim;
  logic [31:0] ring_step;
  logic        bypass;
  logic [2:0]  stages;
  logic        cascade_on;
  logic        farrow_direct;
  logic [31:0] step;

  // On the free-running leaf, because the load comes while the gate is closed
  sample_config u_smp_config (
    .clk           (clk_sample),
    .rst_n         (smp_rst_n),
    .capture       (smp_capture),
    .load          (smp_load),
    .decim         (ring_decim),
    .step          (ring_step),
    .bypass        (bypass),
    .stages        (stages),
    .cascade_on    (cascade_on),
    .farrow_direct (farrow_direct),
    .step_copy     (step)
  );

  // ==========================================================================
  // Data path, sample domain
  // ==========================================================================

  logic        word_valid;
  logic [55:0] word_data;
  logic        hb1_valid;
  logic [31:0] hb1_data;
  logic [1:0]  hb2_count;
  logic [31:0] hb2_data;
  logic        cascade_in_valid;
  logic        cascade_valid;
  logic [15:0] cascade_data;
  logic [1:0]  farrow_count;
  logic [31:0] farrow_data;
  logic [1:0]  lane_valid;
  logic [127:0] lane_taps;
  logic [35:0] lane_a1;
  logic [35:0] lane_a2;
  logic [35:0] lane_a3;
  logic [1:0]  sample_valid;
  logic [31:0] sample_data;
  logic [3:0]  lane_write;
  logic [63:0] lane_data;
  logic        word_done;

  src_west_port u_west (
    .clk        (smp_gated_clk),
    .rst_n      (smp_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  hb1_decim u_hb1 (
    .clk       (smp_gated_clk),
    .rst_n     (smp_rst_n),
    .flush     (smp_flush),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .out_valid (hb1_valid),
    .out_data  (hb1_data)
  );

  hb2_decim u_hb2 (
    .clk       (smp_gated_clk),
    .rst_n     (smp_rst_n),
    .flush     (smp_flush),
    .bypass    (bypass),
    .in_valid  (hb1_valid),
    .in_data   (hb1_data),
    .out_count (hb2_count),
    .out_data  (hb2_data)
  );

  // the engine idles when no cascade stage is in use
  assign cascade_in_valid = hb2_count[0] & cascade_on;

  cascade_engine u_cascade (
    .clk       (smp_gated_clk),
    .rst_n     (smp_rst_n),
    .flush     (smp_flush),
    .stages    (stages),
    .in_valid  (cascade_in_valid),
    .in_data   (hb2_data[15:0]),
    .out_valid (cascade_valid),
    .out_data  (cascade_data)
  );

  // Farrow source
  assign farrow_count = farrow_direct ? hb2_count : {1'b0, cascade_valid};
  assign farrow_data  = farrow_direct ? hb2_data : {16'd0, cascade_data};

  farrow_ctrl u_farrow_ctrl (
    .clk        (smp_gated_clk),
    .rst_n      (smp_rst_n),
    .flush      (smp_flush),
    .step       (step),
    .in_count   (farrow_count),
    .in_data    (farrow_data),
    .lane_valid (lane_valid),
    .lane_taps  (lane_taps),
    .lane_a1    (lane_a1),
    .lane_a2    (lane_a2),
    .lane_a3    (lane_a3)
  );

  farrow_lane u_farrow_lane_0 (
    .clk        (smp_gated_clk),
    .rst_n      (smp_rst_n),
    .flush      (smp_flush),
    .valid      (lane_valid[0]),
    .taps       (lane_taps[63:0]),
    .a1         (lane_a1[17:0]),
    .a2         (lane_a2[17:0]),
    .a3         (lane_a3[17:0]),
    .out_valid  (sample_valid[0]),
    .out_sample (sample_data[15:0])
  );

  farrow_lane u_farrow_lane_1 (
    .clk        (smp_gated_clk),
    .rst_n      (smp_rst_n),
    .flush      (smp_flush),
    .valid      (lane_valid[1]),
    .taps       (lane_taps[127:64]),
    .a1         (lane_a1[35:18]),
    .a2         (lane_a2[35:18]),
    .a3         (lane_a3[35:18]),
    .out_valid  (sample_valid[1]),
    .out_sample (sample_data[31:16])
  );

  compactor u_compactor (
    .clk        (smp_gated_clk),
    .rst_n      (smp_rst_n),
    .flush      (smp_flush),
    .in_valid   (sample_valid),
    .in_data    (sample_data),
    .lane_write (lane_write),
    .lane_data  (lane_data),
    .word_done  (word_done)
  );

  // ==========================================================================
  // Output FIFO and east port
  // ==========================================================================

  logic [15:0] discard_gray;
  logic [15:0] overflow_gray;
  logic        count_reset;
  logic        count_reset_ack;
  logic [63:0] read_data;
  logic        read_available;
  logic        read_blocked;
  logic        read_lost;
  logic        read_take;

  out_fifo u_fifo (
    .write_clk      (smp_gated_clk),
    .write_rst_n    (smp_rst_n),
    .write_flush    (smp_flush),
    .lane_write     (lane_write),
    .lane_data      (lane_data),
    .word_done      (word_done),
    .output_running (out_gate_enable),
    .discard_gray   (discard_gray),
    .overflow_gray  (overflow_gray),
    .count_reset    (count_reset),
    .count_reset_ack (count_reset_ack),
    .read_clk       (out_gated_clk),
    .read_rst_n     (out_rst_n),
    .read_flush     (out_flush),
    .read_take      (read_take),
    .read_data      (read_data),
    .read_available (read_available),
    .read_blocked   (read_blocked),
    .read_lost      (read_lost)
  );

  src_east_port u_east (
    .clk            (out_gated_clk),
    .rst_n          (out_rst_n),
    .stopping       (out_stopping),
    .read_data      (read_data),
    .read_available (read_available),
    .read_blocked   (read_blocked),
    .read_lost      (read_lost),
    .read_take      (read_take),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready)
  );

  // ==========================================================================
  // Control ring
  // ==========================================================================

  logic [6:0]  read_address;
  logic [31:0] read_value;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [31:0] write_data;

  ring_node u_ring_node (
    .clk            (ring_gated_clk),
    .free_clk       (clk_ring),
    .rst_n          (ring_rst_n),
    .flush          (ring_flush),
    .gate_enable    (ring_gate_enable),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .read_address   (read_address),
    .read_value     (read_value),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  ring_regs u_ring_regs (
    .clk                 (ring_gated_clk),
    .rst_n               (ring_rst_n),
    .read_address        (read_address),
    .read_value          (read_value),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .smp_stopped         (smp_stop_ack),
    .out_stopped         (out_stopped),
    .smp_command_ack     (smp_command_ack),
    .out_command_ack     (out_command_ack),
    .discard_gray        (discard_gray),
    .overflow_gray       (overflow_gray),
    .count_reset         (count_reset),
    .count_reset_ack     (count_reset_ack),
    .decim               (ring_decim),
    .step                (ring_step),
    .smp_command_request (smp_command_request),
    .smp_command_restart (smp_command_restart),
    .out_command_request (out_command_request),
    .out_command_restart (out_command_restart)
  );

endmodule
