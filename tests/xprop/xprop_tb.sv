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

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        rst_sample_n  = 1'b1;
  logic        rst_out_n     = 1'b1;
  logic        rst_ring_n    = 1'b1;

  `include "tonopah_src_harness.svh"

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
