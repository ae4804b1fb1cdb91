// ----------------------------------------------------------------------------
// tonopah_src_harness.svh  Shared design instance, register map and ring frames
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_CONTROL  = 7'h01;
  localparam logic [6:0]  ADDR_STEP     = 7'h02;
  localparam logic [6:0]  ADDR_COMMAND  = 7'h03;
  localparam logic [6:0]  ADDR_STATUS   = 7'h04;

  localparam logic [31:0] SMP_STOP      = 32'h1;
  localparam logic [31:0] SMP_RESTART   = 32'h2;
  localparam logic [31:0] SMP_STOPPED   = 32'h1;
  localparam logic [31:0] SMP_BUSY      = 32'h4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // The including testbench declares rst_sample_n, rst_out_n and rst_ring_n
  // with its own start values, and a fail routine taking a message.
  logic        clk_sample    = 1'b0;
  logic [55:0] smp_data      = '0;
  logic        smp_valid     = 1'b0;
  logic        smp_stop_req  = 1'b0;
  wire         smp_stop_ack;
  logic        clk_out       = 1'b0;
  wire  [63:0] out_data;
  wire         out_valid;
  logic        out_ready     = 1'b1;
  logic        clk_ring      = 1'b0;
  logic        ring_in_data  = 1'b0;
  logic        ring_in_frame = 1'b0;
  wire         ring_out_data;
  wire         ring_out_frame;
  logic        ring_stop_req = 1'b0;
  wire         ring_stop_ack;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [9:0]  scan_in       = '0;
  wire  [9:0]  scan_out;

  tonopah_src dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_stop_req   (smp_stop_req),
    .smp_stop_ack   (smp_stop_ack),
    .clk_out        (clk_out),
    .rst_out_n      (rst_out_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_stop_req  (ring_stop_req),
    .ring_stop_ack  (ring_stop_ack),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  logic [47:0] out_bits;
  int          out_position   = 0;
  logic [47:0] returned_frame = '0;
  bit          frame_returned = 1'b0;

  always @(negedge clk_ring) begin : ring_monitor
    if (ring_out_frame === 1'b1) begin
      if (out_position < 48)
        out_bits[out_position] = ring_out_data;
      out_position++;
    end else if (out_position != 0) begin
      returned_frame = out_bits;
      frame_returned = out_position == 48;
      out_position   = 0;
    end
  end

  // One frame for this node (hop count zero), then three idle cycles
  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [31:0] data,
                            output logic [47:0] returned);
    logic [47:0] frame;

    frame = {data, address, write, 8'h00};
    frame_returned = 1'b0;
    for (int i = 0; i < 48; i++) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data  = frame[i];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = 1'b0;
    repeat (2) @(negedge clk_ring);
    if (!frame_returned)
      fail($sformatf("no frame returned for address %02h", address));
    returned = returned_frame;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] returned;

    ring_frame(1'b1, address, data, returned);
    if (returned !== {data, address, 1'b1, 8'hff})
      fail($sformatf("write to %02h returned %012h", address, returned));
  endtask
