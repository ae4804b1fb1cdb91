// ----------------------------------------------------------------------------
// count_reset_tb.sv  Drop counts read across rst_sample_n
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module count_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [6:0]  ADDR_DISCARD  = 7'h05;
  localparam logic [6:0]  ADDR_OVERFLOW = 7'h06;
  localparam logic [31:0] OUT_STOP      = 32'h4;
  localparam logic [31:0] OUT_RESTART   = 32'h8;
  localparam logic [31:0] OUT_STOPPED   = 32'h2;
  localparam logic [31:0] OUT_BUSY      = 32'h8;

  // 170 is Gray 0x00FF, so eight bits fall together at the reset
  localparam int          OLD_COUNT     = 170;
  localparam real         RING_NS       = 50.0;
  localparam real         RESET_NS      = 40.0;
  localparam int          DRAIN_CLOCKS  = 60;
  localparam real         WATCHDOG_NS   = 1.0e7;

  // Reset times before the edge that samples bit 15 of the read, two ring
  // periods around the cycles in which the cleared bits can reach it
  localparam real         LEAD_FIRST_NS = 70.0;
  localparam real         LEAD_LAST_NS  = 170.0;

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
      $display("count_reset: error at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("COUNT RESET FAIL: time-out after %0.0f ns", WATCHDOG_NS);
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
      #(RING_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // ==========================================================================
  // Count nets at the ring registers
  // ==========================================================================

  // A held bit keeps its old value over the reset until its own release,
  // as a reset tree with skew delivers it. Only bits set in the old value
  // are held, so each is forced to one.
  logic [15:0] discard_hold  = '0;
  logic [15:0] overflow_hold = '0;

  for (genvar i = 0; i < 16; i++) begin : g_hold
    always @(discard_hold[i]) begin
      if (discard_hold[i])
        force dut.u_ring_regs.discard_gray[i] = 1'b1;
      else
        release dut.u_ring_regs.discard_gray[i];
    end

    always @(overflow_hold[i]) begin
      if (overflow_hold[i])
        force dut.u_ring_regs.overflow_gray[i] = 1'b1;
      else
        release dut.u_ring_regs.overflow_gray[i];
    end
  end

  function automatic logic [15:0] gray_of(input int count);
    return 16'(count) ^ (16'(count) >> 1);
  endfunction

  // ==========================================================================
  // West port and ring
  // ==========================================================================

  // Every pair of words accepted at D = 2 and r = 1 completes one output word
  task automatic feed(input integer words);
    repeat (words) begin
      @(negedge clk_sample);
      smp_valid = 1'b1;
      smp_data  = {$urandom, $urandom};
    end
    @(negedge clk_sample);
    smp_valid = 1'b0;
    repeat (DRAIN_CLOCKS) @(posedge clk_sample);
  endtask

  task automatic read_count(input logic [6:0] address, output integer count);
    logic [47:0] returned;

    ring_frame(1'b0, address, 32'd0, returned);
    count = returned[31:16];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [47:0] returned;
    logic [31:0] status;

    for (int i = 0; i < 40; i++) begin
      ring_frame(1'b0, ADDR_STATUS, 32'd0, returned);
      status = returned[47:16];
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("STATUS stays %08h waiting for %s", status, what));
  endtask

  task automatic command(input logic [31:0] bits, input logic [31:0] mask, input logic [31:0] value,
                         input string what);
    ring_write(ADDR_COMMAND, bits);
    wait_status(mask, value, what);
  endtask

  // Restart, then feed words until the count stands at OLD_COUNT
  task automatic count_up(input logic [6:0] address, input string name, output bit ready);
    integer count;

    command(SMP_RESTART, SMP_STOPPED | SMP_BUSY, 32'd0, "the sample restart");
    count = 0;
    ready = 1'b0;
    for (int round = 0; round < 4 && count < OLD_COUNT; round++) begin
      feed(2 * (OLD_COUNT - count));
      read_count(address, count);
    end
    if (count != OLD_COUNT)
      fail($sformatf("%s stands at %0d, not %0d, before the reset", name, count, OLD_COUNT));
    else
      ready = 1'b1;
  endtask

  // ==========================================================================
  // Reset across a read
  // ==========================================================================

  integer reads       = 0;
  integer old_reads   = 0;
  integer zero_reads  = 0;
  integer mixed_reads = 0;

  // The bits set in the old Gray value are released one by one in a random
  // order, within 10 ns of the reset
  task automatic release_bits(input logic [6:0] address, input logic [15:0] held, output string order);
    int bits [16];
    int left;
    int pick;
    int bit_index;

    left = 0;
    for (int i = 0; i < 16; i++)
      if (held[i]) begin
        bits[left] = i;
        left++;
      end
    order = "";
    #(0.2 + 0.1 * real'($urandom % 9));
    while (left > 0) begin
      pick = $urandom % left;
      bit_index = bits[pick];
      left--;
      bits[pick] = bits[left];
      if (address == ADDR_DISCARD)
        discard_hold[bit_index] = 1'b0;
      else
        overflow_hold[bit_index] = 1'b0;
      order = {order, $sformatf(" %0d", bit_index)};
      if (left > 0)
        #(0.3 + 0.1 * real'($urandom % 10));
    end
  endtask

  task automatic reset_at_read(input logic [6:0] address, input string name, input real lead_ns);
    logic [47:0] returned;
    logic [15:0] held;
    integer      value;
    string       order;
    bit          ready;
    real         asserted;

    count_up(address, name, ready);
    if (!ready)
      return;
    held = gray_of(OLD_COUNT);

    // Bit 15 is sampled 15.5 ring clocks after the falling edge that drives bit 0
    fork
      ring_frame(1'b0, address, 32'd0, returned);
      begin
        @(negedge clk_ring);
        #(15.5 * RING_NS - lead_ns - 1.0);
        if (address == ADDR_DISCARD)
          discard_hold = held;
        else
          overflow_hold = held;
        #(1.0);
        rst_sample_n = 1'b0;
        asserted = $realtime;
        release_bits(address, held, order);
        #(RESET_NS - ($realtime - asserted));
        rst_sample_n = 1'b1;
      end
    join

    value = returned[31:16];
    reads = reads + 1;
    if (value == OLD_COUNT) begin
      old_reads = old_reads + 1;
    end else if (value == 0) begin
      zero_reads = zero_reads + 1;
    end else begin
      mixed_reads = mixed_reads + 1;
      fail($sformatf("%s read %0d (Gray %04h), neither %0d nor 0, reset %0.1f ns before bit 15, releases%s",
                     name, value, gray_of(value), OLD_COUNT, lead_ns, order));
    end
  endtask

  task automatic sweep(input logic [6:0] address, input string name, input real step_ns);
    integer first;
    integer steps;

    first = reads;
    steps = $rtoi((LEAD_LAST_NS - LEAD_FIRST_NS) / step_ns + 0.5);
    for (int i = 0; i <= steps; i++)
      reset_at_read(address, name, LEAD_FIRST_NS + step_ns * real'(i));
    $display("count_reset: %s read %0d times across rst_sample_n", name, reads - first);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    #(2.0);
    rst_sample_n = 1'b0;
    rst_out_n    = 1'b0;
    rst_ring_n   = 1'b0;
    #(200.0);
    @(negedge clk_ring);
    rst_sample_n = 1'b1;
    rst_out_n    = 1'b1;
    rst_ring_n   = 1'b1;
    for (int i = 0; i < 40 && ring_stop_ack !== 1'b0; i++)
      @(posedge clk_ring);
    repeat (4) @(posedge clk_ring);

    // DISCARD counts the words completed while the output domain is stopped
    command(OUT_STOP, OUT_STOPPED | OUT_BUSY, OUT_STOPPED, "the output stop");
    sweep(ADDR_DISCARD, "DISCARD", 2.0);

    // OVERFLOW counts the words that meet a full FIFO
    command(OUT_RESTART, OUT_STOPPED | OUT_BUSY, 32'd0, "the output restart");
    out_ready = 1'b0;
    sweep(ADDR_OVERFLOW, "OVERFLOW", 4.0);

    if (old_reads == 0 || zero_reads == 0)
      fail($sformatf("the sweep gave %0d old and %0d zero reads, so it missed the crossing", old_reads,
                     zero_reads));
    $display("count_reset: %0d reads, %0d of the old count, %0d zero, %0d neither", reads, old_reads,
             zero_reads, mixed_reads);
    if (error_count == 0)
      $display("COUNT RESET PASS: %0d reads across rst_sample_n, each %0d or 0", reads, OLD_COUNT);
    else
      $display("COUNT RESET FAIL: %0d errors, %0d of %0d reads neither %0d nor 0", error_count, mixed_reads,
               reads, OLD_COUNT);
    $finish;
  end

endmodule
