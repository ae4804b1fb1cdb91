// ----------------------------------------------------------------------------
// scan_tb.sv  Scan shift through all ten chains at once
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS      = 10;
  localparam int  EXTRA_BITS  = 256;
  localparam int  MAX_CYCLES  = 8192;
  localparam real HALF_PERIOD = 20.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // Every clock port runs at the 25 MHz shift rate
  logic        scan_clock    = 1'b0;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [9:0]  scan_in       = '0;
  wire  [9:0]  scan_out;
  wire         smp_stop_ack;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         ring_out_data;
  wire         ring_out_frame;
  wire         ring_stop_ack;

  tonopah_src dut (
    .clk_sample     (scan_clock),
    .rst_sample_n   (1'b1),
    .smp_data       (56'd0),
    .smp_valid      (1'b0),
    .smp_stop_req   (1'b0),
    .smp_stop_ack   (smp_stop_ack),
    .clk_out        (scan_clock),
    .rst_out_n      (1'b1),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .clk_ring       (scan_clock),
    .rst_ring_n     (1'b1),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_stop_req  (1'b0),
    .ring_stop_ack  (ring_stop_ack),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) scan_clock = ~scan_clock;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // +length<i>=<flops> and +invert<i>=<0|1> come from the netlist tracing
  integer length [0:CHAINS-1];
  logic   invert [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer value;
  integer errors;

  task automatic read_lengths();
    integer i;

    longest = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      length[i] = -1;
      invert[i] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", i), value))
        length[i] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", i), value))
        invert[i] = value != 0;
      if (length[i] < 1) begin
        $display("SCAN FAIL: chain %0d has no traced length", i);
        errors = errors + 1;
      end else if (length[i] > longest)
        longest = length[i];
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 32-bit LFSR per chain (x^32 + x^22 + x^2 + x + 1), each from its
  // own seed, so that neighbouring chains carry different data
  logic [31:0] lfsr [0:CHAINS-1];
  logic        sent     [0:CHAINS-1][0:MAX_CYCLES-1];
  logic        received [0:CHAINS-1][0:MAX_CYCLES-1];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Mismatches when the output is taken as the input delayed by delay clocks
  function automatic integer mismatches(input integer chain, input integer delay);
    integer t;
    integer count;

    count = 0;
    for (t = delay; t < cycles; t = t + 1)
      if (received[chain][t] !== (sent[chain][t - delay] ^ invert[chain]))
        count = count + 1;
    return count;
  endfunction

  // The shortest delay at which every later output bit matches, or -1
  function automatic integer observed_delay(input integer chain);
    integer delay;
    integer t;
    logic   matched;

    for (delay = 0; delay <= cycles - EXTRA_BITS / 2; delay = delay + 1) begin
      matched = 1'b1;
      for (t = delay; t < cycles && matched; t = t + 1)
        if (received[chain][t] !== (sent[chain][t - delay] ^ invert[chain]))
          matched = 1'b0;
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is read on the falling edge, so bit t
  // driven in appears at the output after exactly length rising edges
  initial begin : shift
    integer i;
    integer t;
    integer observed;
    integer wrong;
    integer failed;
    integer flops;

    errors = 0;
    read_lengths();
    cycles = longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    if (errors != 0) begin
      $display("SCAN FAIL: %0d chains without a traced length", errors);
      $finish;
    end

    for (i = 0; i < CHAINS; i = i + 1)
      lfsr[i] = 32'h1357_9bdf ^ (32'h0101_0101 * (i + 1));

    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge scan_clock);
      for (i = 0; i < CHAINS; i = i + 1) begin
        received[i][t] = scan_out[i];
        lfsr[i]        = lfsr_next(lfsr[i]);
        sent[i][t]     = lfsr[i][0];
        scan_in[i]     = lfsr[i][0];
      end
    end

    failed = 0;
    flops  = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      observed = observed_delay(i);
      wrong    = mismatches(i, length[i]);
      flops    = flops + length[i];
      if (observed == length[i] && wrong == 0)
        $display("SCAN PASS: chain %0d length %0d observed %0d, %0d bits compared",
                 i, length[i], observed, cycles - length[i]);
      else begin
        failed = failed + 1;
        if (observed < 0)
          $display("SCAN FAIL: chain %0d length %0d observed none, %0d of %0d bits wrong",
                   i, length[i], wrong, cycles - length[i]);
        else
          $display("SCAN FAIL: chain %0d length %0d observed %0d, %0d of %0d bits wrong",
                   i, length[i], observed, wrong, cycles - length[i]);
      end
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
