// ----------------------------------------------------------------------------
// latency_tb.sv  Wideband latency, west capture to FIFO lane write
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "latency_probes.svh"

module latency_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          LATENCY_BOUND = 18;
  localparam int          SEGMENT_WORDS = 150;
  localparam int          MINIMUM_WORDS = 100;
  localparam real         WATCHDOG_NS   = 4.0e6;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        rst_sample_n  = 1'b0;
  logic        rst_out_n     = 1'b0;
  logic        rst_ring_n    = 1'b0;

  `include "tonopah_src_harness.svh"

  // ==========================================================================
  // Failures
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("latency: error at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("LATENCY FAIL: time-out after %0.0f ns", WATCHDOG_NS);
    $fatal(1);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // sample_edge counts rising edges of clk_sample and moves just before the
  // edge, so every process woken by that edge sees its number
  longint sample_edge   = 0;
  bit     sample_halted = 1'b0;

  initial begin : sample_clock
    forever begin
      #(6.060);
      if (!sample_halted) begin
        sample_edge++;
        clk_sample = 1'b1;
      end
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

  int valid_percent = 100;

  always @(negedge clk_sample) begin : west_stream
    smp_valid <= $urandom_range(99) < valid_percent;
    smp_data  <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  // One segment runs from the first gated edge after a restart to the stop
  class segment;
    string       label;
    int          decim;
    logic [31:0] step;
    int          words;
    int          outputs;
    int          minimum;
    int          maximum;

    function new(string name, int decim_field, logic [31:0] step_value);
      label   = name;
      decim   = decim_field;
      step    = step_value;
      words   = 0;
      outputs = 0;
      minimum = 1 << 30;
      maximum = -1;
    endfunction
  endclass

  segment      segments [$];
  segment      current;
  longint      capture_edge [$];
  string       next_label = "";
  int          next_decim = 0;
  logic [31:0] next_step  = 32'h4000_0000;

  // ==========================================================================
  // West capture
  // ==========================================================================

  longint west_last_edge = -10;
  longint ack_fall_edge  = -10;
  bit     ack_before     = 1'b1;

  // smp_stop_ack is registered on the free-running clock, so it is read
  // between edges
  always @(negedge clk_sample) begin : acknowledge_watch
    if (ack_before && !smp_stop_ack)
      ack_fall_edge = sample_edge;
    ack_before = smp_stop_ack;
  end

  // A gated edge after a clock without one is the flush edge of a restart,
  // and it also takes the first word of the new segment
  always @(posedge `LATENCY_WEST_CLOCK ) begin : west_capture
    if (west_last_edge != sample_edge - 1) begin
      if (sample_edge != ack_fall_edge + 2)
        fail($sformatf("first gated edge %0d is not the second edge after the acknowledge fell at %0d",
                       sample_edge, ack_fall_edge));
      current = new(next_label, next_decim, next_step);
      segments.push_back(current);
      capture_edge.delete();
    end
    west_last_edge = sample_edge;
    if (smp_valid) begin
      capture_edge.push_back(sample_edge);
      current.words++;
    end
  end

  // ==========================================================================
  // FIFO lane writes
  // ==========================================================================

  longint fifo_last_edge = -10;
  int     output_index   = 0;

  // Output j of a segment lies at position j * STEP. Its newest input is
  // Farrow sample n + 2, which is halfband 1 output n + 2 at D = 2 (two per
  // west word) and halfband 2 output n + 2 at D = 4 (one per west word).
  function automatic void measure(int index);
    longint position;
    longint newest;
    longint word;
    int     slot;
    int     latency;

    position = longint'(index) * longint'({32'd0, current.step});
    newest   = (position >>> 30) + 2;
    word     = (current.decim == 0) ? newest / 2 : newest;

    if (word >= longint'(capture_edge.size())) begin
      fail($sformatf("output %0d written at edge %0d before west word %0d was captured",
                     index, sample_edge, word));
      return;
    end

    slot    = int'(word);
    latency = int'(sample_edge - capture_edge[slot]);
    current.outputs++;
    if (latency < current.minimum)
      current.minimum = latency;
    if (latency > current.maximum)
      current.maximum = latency;
  endfunction

  // Output j goes to lane j mod 4, so the lanes written in one clock must
  // run on from the lane of the next output
  function automatic void record_writes(logic [3:0] lanes);
    int         count;
    logic [3:0] expected;

    count    = $countones(lanes);
    expected = 4'b0000;
    for (int k = 0; k < count; k++)
      expected[(output_index + k) % 4] = 1'b1;
    if (lanes != expected) begin
      fail($sformatf("lanes %04b written for output %0d", lanes, output_index));
      output_index += count;
      return;
    end

    for (int k = 0; k < count; k++) begin
      measure(output_index);
      output_index++;
    end
  endfunction

  // The FIFO writes nothing on the flush edge of a restart
  always @(posedge `LATENCY_FIFO_CLOCK ) begin : fifo_write
    logic [3:0] lanes;

    lanes = `LATENCY_LANE_WRITE ;
    if (fifo_last_edge != sample_edge - 1)
      output_index = 0;
    else if (lanes != 4'b0000)
      record_writes(lanes);
    fifo_last_edge = sample_edge;
  end

  // ==========================================================================
  // Control ring
  // ==========================================================================

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] returned;

    ring_frame(1'b0, address, 32'd0, returned);
    if (returned[15:0] !== {address, 1'b0, 8'hff})
      fail($sformatf("read of %02h returned header %04h", address, returned[15:0]));
    data = returned[47:16];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;

    for (int i = 0; i < 40; i++) begin
      ring_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS stays %08h waiting for %s", status, what));
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  task automatic sample_stop();
    ring_write(ADDR_COMMAND, SMP_STOP);
    wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "the sample stop");
  endtask

  task automatic sample_restart(input string label);
    next_label = label;
    ring_write(ADDR_COMMAND, SMP_RESTART);
    wait_status(SMP_STOPPED | SMP_BUSY, 32'd0, "the sample restart");
  endtask

  // The clock halts while the gate is closed, as in a recalibration
  task automatic west_stop(input string label);
    next_label = label;
    @(negedge clk_sample);
    smp_stop_req = 1'b1;
    @(posedge clk_sample);
    for (int i = 0; i < 20 && !smp_stop_ack; i++)
      @(posedge clk_sample);
    if (!smp_stop_ack)
      fail("smp_stop_ack stays low");
    @(negedge clk_sample);
    sample_halted = 1'b1;
    #(250.0);
    sample_halted = 1'b0;
    repeat (4) @(posedge clk_sample);
    @(negedge clk_sample);
    smp_stop_req = 1'b0;
  endtask

  task automatic sample_reset(input string label);
    @(posedge clk_sample);
    #(3.0);
    rst_sample_n = 1'b0;
    #(40.0);
    rst_sample_n = 1'b1;
    repeat (4) @(posedge clk_sample);
    if (!smp_stop_ack)
      fail("smp_stop_ack low after the sample reset");
    sample_restart(label);
  endtask

  // Waits for the segment opened after count_before and its words
  task automatic wait_words(input int count_before);
    for (int i = 0; i < 4 * SEGMENT_WORDS + 200; i++) begin
      @(posedge clk_sample);
      if (segments.size() > count_before && current.words >= SEGMENT_WORDS)
        return;
    end
    fail($sformatf("segment '%s' did not take %0d words", next_label, SEGMENT_WORDS));
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  task automatic run_setting(input int decim, input logic [31:0] step, input bit running);
    int opened;

    if (running)
      sample_stop();
    ring_write(ADDR_CONTROL, decim);
    ring_write(ADDR_STEP, step);
    next_decim = decim;
    next_step  = step;

    valid_percent = 100;
    opened = segments.size();
    sample_restart("ring restart");
    wait_words(opened);

    valid_percent = 70;
    opened = segments.size();
    west_stop("west restart");
    wait_words(opened);

    valid_percent = 100;
    opened = segments.size();
    sample_reset("sample reset");
    wait_words(opened);

    valid_percent = 70;
    opened = segments.size();
    sample_stop();
    sample_restart("ring stop");
    wait_words(opened);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void report();
    int    minimum [2];
    int    maximum [2];
    int    outputs [2];
    int    decim;
    bit    passed;
    string verdict;

    for (int i = 0; i < 2; i++) begin
      minimum[i] = 1 << 30;
      maximum[i] = -1;
      outputs[i] = 0;
    end

    $display("latency: segment  D  STEP      event         words  outputs  min  max");
    foreach (segments[s]) begin
      $display("latency: %7d  %1d  %08h  %-12s  %5d  %7d  %3d  %3d",
               s, 2 << segments[s].decim, segments[s].step, segments[s].label,
               segments[s].words, segments[s].outputs, segments[s].minimum, segments[s].maximum);
      if (segments[s].words < MINIMUM_WORDS)
        fail($sformatf("segment %0d took only %0d words", s, segments[s].words));
      if (segments[s].outputs == 0)
        fail($sformatf("segment %0d measured no output", s));
      decim = segments[s].decim;
      if (decim > 1) begin
        fail($sformatf("segment %0d has D = %0d", s, 2 << decim));
        continue;
      end
      outputs[decim] += segments[s].outputs;
      if (segments[s].outputs != 0 && segments[s].minimum < minimum[decim])
        minimum[decim] = segments[s].minimum;
      if (segments[s].maximum > maximum[decim])
        maximum[decim] = segments[s].maximum;
    end

    passed = error_count == 0;
    for (int i = 0; i < 2; i++) begin
      if (outputs[i] == 0 || minimum[i] != maximum[i] || maximum[i] > LATENCY_BOUND)
        passed = 1'b0;
    end

    verdict = $sformatf("D=2 %0d..%0d clocks over %0d outputs, D=4 %0d..%0d clocks over %0d outputs, bound %0d",
                        minimum[0], maximum[0], outputs[0], minimum[1], maximum[1], outputs[1], LATENCY_BOUND);
    if (passed) begin
      $display("LATENCY PASS: %s", verdict);
      $finish;
    end else begin
      $display("LATENCY FAIL: %s, %0d errors", verdict, error_count);
      $fatal(1);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    repeat (4) @(posedge clk_ring);
    rst_sample_n = 1'b1;
    rst_out_n    = 1'b1;
    rst_ring_n   = 1'b1;

    for (int i = 0; i < 40 && ring_stop_ack; i++)
      @(posedge clk_ring);
    if (ring_stop_ack)
      fail("ring domain does not start");
    repeat (4) @(posedge clk_ring);

    run_setting(0, 32'h4000_0000, 1'b0);
    run_setting(0, 32'h8000_0000, 1'b1);
    run_setting(0, 32'h5555_5555, 1'b1);
    run_setting(1, 32'h4000_0000, 1'b1);
    run_setting(1, 32'h8000_0000, 1'b1);
    run_setting(1, 32'h5555_5555, 1'b1);

    sample_stop();
    report();
  end

endmodule
