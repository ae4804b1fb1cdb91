// ----------------------------------------------------------------------------
// xprop_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         RESET_NS      = 200.0;
  localparam real         WATCHDOG_NS   = 2.0e6;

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

  logic        clk_sample    = 1'b0;
  logic        rst_sample_n  = 1'b1;
  logic [55:0] smp_data      = '0;
  logic        smp_valid     = 1'b0;
  logic        smp_stop_req  = 1'b0;
  wire         smp_stop_ack;
  logic        clk_out       = 1'b0;
  logic        rst_out_n     = 1'b1;
  wire  [63:0] out_data;
  wire         out_valid;
  logic        out_ready     = 1'b1;
  logic        clk_ring      = 1'b0;
  logic        rst_ring_n    = 1'b1;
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
  // Failures
  // ==========================================================================

  integer error_count = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 20)
      $display("xprop: error at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("XPROP FAIL: time-out after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : sample_clock
    forever begin
      #(6.060);
      clk_sample = 1'b1;
      #(6.061);
      clk_sample = 1'b0;
    end
  end

  initial begin : output_clock
    #(3.3);
    forever begin
      clk_out = 1'b1;
      #(8.0);
      clk_out = 1'b0;
      #(8.0);
    end
  end

  initial begin : ring_clock
    #(7.9);
    forever begin
      clk_ring = 1'b1;
      #(25.0);
      clk_ring = 1'b0;
      #(25.0);
    end
  end

  // ==========================================================================
  // West stream
  // ==========================================================================

  always @(negedge clk_sample) begin : west_stream
    smp_valid <= 1'b1;
    smp_data  <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Each domain's outputs are checked in the middle of every cycle, from the
  // first cycle after its reset was first asserted
  bit     sample_armed = 1'b0;
  bit     out_armed    = 1'b0;
  bit     ring_armed   = 1'b0;
  integer sample_checks = 0;
  integer out_checks    = 0;
  integer ring_checks   = 0;
  integer transfers     = 0;
  integer unknown_words = 0;

  always @(negedge clk_sample) begin : sample_check
    if (sample_armed) begin
      sample_checks = sample_checks + 1;
      if ($isunknown(smp_stop_ack))
        fail("smp_stop_ack unknown");
    end
  end

  always @(negedge clk_out) begin : output_check
    if (out_armed) begin
      out_checks = out_checks + 1;
      if ($isunknown(out_valid))
        fail("out_valid unknown");
      else if (out_valid && out_ready === 1'b1) begin
        transfers = transfers + 1;
        if ($isunknown(out_data))
          unknown_words = unknown_words + 1;
      end
    end
  end

  always @(negedge clk_ring) begin : ring_check
    if (ring_armed) begin
      ring_checks = ring_checks + 1;
      if ($isunknown(ring_out_data))
        fail("ring_out_data unknown");
      if ($isunknown(ring_out_frame))
        fail("ring_out_frame unknown");
      if ($isunknown(ring_stop_ack))
        fail("ring_stop_ack unknown");
    end
  end

  // ==========================================================================
  // Control ring
  // ==========================================================================

  logic [47:0] out_bits;
  integer      out_position   = 0;
  logic [47:0] returned_frame = '0;
  bit          frame_returned = 1'b0;

  always @(negedge clk_ring) begin : ring_monitor
    if (ring_out_frame === 1'b1) begin
      if (out_position < 48)
        out_bits[out_position] = ring_out_data;
      out_position = out_position + 1;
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
    integer      i;

    frame = {data, address, write, 8'h00};
    frame_returned = 1'b0;
    for (i = 0; i < 48; i = i + 1) begin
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

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [47:0] returned;
    logic [31:0] status;
    integer      i;

    for (i = 0; i < 40; i = i + 1) begin
      ring_frame(1'b0, ADDR_STATUS, 32'd0, returned);
      status = returned[47:16];
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("STATUS stays %08h waiting for %s", status, what));
  endtask

  task automatic sample_restart(input integer decim, input logic [31:0] step);
    ring_write(ADDR_CONTROL, decim);
    ring_write(ADDR_STEP, step);
    ring_write(ADDR_COMMAND, SMP_RESTART);
    wait_status(SMP_STOPPED | SMP_BUSY, 32'd0, "the sample restart");
  endtask

  task automatic sample_stop();
    ring_write(ADDR_COMMAND, SMP_STOP);
    wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "the sample stop");
  endtask

  task automatic wait_ring_running();
    integer i;

    for (i = 0; i < 40 && ring_stop_ack !== 1'b0; i = i + 1)
      @(posedge clk_ring);
    if (ring_stop_ack !== 1'b0)
      fail("ring domain does not start");
    repeat (4) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every flop starts unknown. The resets are asserted before the first
  // clock edge, and every check is armed once they have acted. The
  // bad-input case +unreset_output leaves the output domain's reset high.
  initial begin : arm
    #(2.0);
    rst_sample_n = 1'b0;
    rst_out_n    = $test$plusargs("unreset_output") ? 1'b1 : 1'b0;
    rst_ring_n   = 1'b0;
    #(1.0);
    sample_armed = 1'b1;
    out_armed    = 1'b1;
    ring_armed   = 1'b1;
  end

  initial begin : run
    #(RESET_NS);
    @(negedge clk_ring);
    rst_sample_n = 1'b1;
    rst_out_n    = 1'b1;
    rst_ring_n   = 1'b1;
    wait_ring_running();

    // cascade in use: every bank is read before it is written
    sample_restart(2, 32'h4000_0000);
    repeat (1500) @(posedge clk_sample);

    // each reset alone in mid-traffic, released between clock edges so
    // that the release cycle does not depend on event order
    @(negedge clk_out);
    rst_out_n = 1'b0;
    #(36.0);
    rst_out_n = 1'b1;
    repeat (300) @(posedge clk_sample);

    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(120.0);
    rst_ring_n = 1'b1;
    wait_ring_running();
    repeat (300) @(posedge clk_sample);

    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    #(40.0);
    rst_sample_n = 1'b1;
    sample_restart(6, 32'h5555_5555);
    repeat (3000) @(posedge clk_sample);

    sample_stop();

    if (sample_checks == 0 || out_checks == 0 || ring_checks == 0)
      fail("a domain was never checked");
    if (transfers == 0)
      fail("no word was transferred");

    $display("xprop: %0d sample, %0d output and %0d ring cycles checked, %0d words transferred, %0d with unknown data",
             sample_checks, out_checks, ring_checks, transfers, unknown_words);
    if (error_count == 0)
      $display("XPROP PASS: no control output unknown after reset over %0d cycles",
               sample_checks + out_checks + ring_checks);
    else
      $display("XPROP FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
