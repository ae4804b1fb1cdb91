// ----------------------------------------------------------------------------
// tonopah_src_tb.sv  Self-checking testbench of the resampler block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tonopah_src_tb;

  import src_reference_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int OUT_PERIOD_PS   = 16000;
  localparam int RING_PERIOD_PS  = 50000;
  localparam int FIFO_LOSS_WORDS = 16;
  localparam int GAP_CREDIT      = 24;
  localparam real GAP_HOLD_NS    = 3000.0;
  localparam real WATCHDOG_NS    = 2.5e6;

  // Inputs change a little after the clock edge, as from a neighbour's
  // flops, so the gated clocks inside the block never race them
  localparam real DRIVE_DELAY    = 0.2;

  // Register map
  localparam logic [6:0]  ADDR_ID       = 7'h00;
  localparam logic [6:0]  ADDR_CONTROL  = 7'h01;
  localparam logic [6:0]  ADDR_STEP     = 7'h02;
  localparam logic [6:0]  ADDR_COMMAND  = 7'h03;
  localparam logic [6:0]  ADDR_STATUS   = 7'h04;
  localparam logic [6:0]  ADDR_DISCARD  = 7'h05;
  localparam logic [6:0]  ADDR_OVERFLOW = 7'h06;
  localparam logic [31:0] ID_VALUE      = 32'h5352_4331;

  localparam logic [31:0] SMP_STOP      = 32'h1;
  localparam logic [31:0] SMP_RESTART   = 32'h2;
  localparam logic [31:0] OUT_STOP      = 32'h4;
  localparam logic [31:0] OUT_RESTART   = 32'h8;

  localparam logic [31:0] SMP_STOPPED   = 32'h1;
  localparam logic [31:0] OUT_STOPPED   = 32'h2;
  localparam logic [31:0] SMP_BUSY      = 32'h4;
  localparam logic [31:0] OUT_BUSY      = 32'h8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_sample    = 1'b0;
  logic        rst_sample_n  = 1'b0;
  logic [55:0] smp_data      = '0;
  logic        smp_valid     = 1'b0;
  logic        smp_stop_req  = 1'b0;
  wire         smp_stop_ack;
  logic        clk_out       = 1'b0;
  logic        rst_out_n     = 1'b0;
  wire  [63:0] out_data;
  wire         out_valid;
  logic        out_ready     = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_ring_n    = 1'b0;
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
  // Run settings and failures
  // ==========================================================================

  string test_name;
  int    seed;
  int    error_limit;
  int    error_count = 0;
  int    sample_period_ps;
  bit    checks_on = 1'b0;

  // A run stops at once on its last allowed failure, so that no later
  // line follows the verdict
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit)
      $fatal(0, "BENCH FAIL");
  endfunction

  // The time goes through a real variable because the simulator reads
  // $realtime inside an integer cast as whole nanoseconds
  function automatic longint now_ps();
    real now_ns;

    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_step();
    return STEP_MIN + ($urandom % (STEP_MAX - STEP_MIN + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A clock runs, halts low, or carries short pulses at random intervals
  typedef enum int {CLOCK_RUN, CLOCK_HALT, CLOCK_RUNT} clock_mode_t;

  clock_mode_t sample_clock_mode = CLOCK_RUN;
  clock_mode_t out_clock_mode    = CLOCK_RUN;
  clock_mode_t ring_clock_mode   = CLOCK_RUN;

  task automatic runt_pulse(ref logic clock);
    #(real'(random_range(1500, 9000)) / 1000.0);
    clock = 1'b1;
    #(0.4);
    clock = 1'b0;
  endtask

  initial begin : sample_clock_generator
    #(2.0);
    forever begin
      if (sample_clock_mode == CLOCK_RUN) begin
        clk_sample = 1'b1;
        #(real'(sample_period_ps / 2) / 1000.0);
        clk_sample = 1'b0;
        #(real'(sample_period_ps - sample_period_ps / 2) / 1000.0);
      end else if (sample_clock_mode == CLOCK_HALT) begin
        #(real'(sample_period_ps) / 1000.0);
      end else begin
        runt_pulse(clk_sample);
      end
    end
  end

  initial begin : out_clock_generator
    #(5.3);
    forever begin
      if (out_clock_mode == CLOCK_RUN) begin
        clk_out = 1'b1;
        #(real'(OUT_PERIOD_PS / 2) / 1000.0);
        clk_out = 1'b0;
        #(real'(OUT_PERIOD_PS / 2) / 1000.0);
      end else if (out_clock_mode == CLOCK_HALT) begin
        #(real'(OUT_PERIOD_PS) / 1000.0);
      end else begin
        runt_pulse(clk_out);
      end
    end
  end

  initial begin : ring_clock_generator
    #(11.7);
    forever begin
      if (ring_clock_mode == CLOCK_RUN) begin
        clk_ring = 1'b1;
        #(real'(RING_PERIOD_PS / 2) / 1000.0);
        clk_ring = 1'b0;
        #(real'(RING_PERIOD_PS / 2) / 1000.0);
      end else if (ring_clock_mode == CLOCK_HALT) begin
        #(real'(RING_PERIOD_PS) / 1000.0);
      end else begin
        runt_pulse(clk_ring);
      end
    end
  end

  // ==========================================================================
  // Segments of the delivered stream
  // ==========================================================================

  // One segment runs from a sample restart to the next stop or reset
  class segment;
    int          number;
    int          decim_field;
    logic [31:0] step;
    src_model    model;
    int          inputs;
    int          next;
    int          gaps;
    int          required;
    int          written;
    bit          ended;
    bit          reset_ended;
    longint      reset_out_edge;
    longint      input_edges [$];

    function new(int index, int field, logic [31:0] step_value);
      number = index;
      decim_field = field;
      step = clamp_step(step_value);
      model = new(field, step_value);
      inputs = 0;
      next = 0;
      gaps = 0;
      required = 0;
      written = 0;
      ended = 0;
      reset_ended = 0;
      reset_out_edge = 0;
    endfunction
  endclass

  segment      segments [$];
  segment      current_segment;
  int          check_index = -1;
  longint      out_edges = 0;

  // Configuration as the sample domain holds it
  int          loaded_decim = 0;
  logic [31:0] loaded_step  = STEP_MIN;

  // Gap permission and drop accounting
  int          gap_credit = 0;
  real         gap_until = 0.0;
  bit          out_stop_window = 1'b0;
  bit          out_stopped_confirmed = 1'b0;
  int          gap_words = 0;
  int          loss_allowance = 0;
  bit          tail_drops_possible = 1'b0;
  real         withdraw_until = 0.0;

  function automatic bit gap_allowed();
    return out_stop_window || (gap_credit > 0) || ($realtime < gap_until);
  endfunction

  function automatic void arm_gap();
    gap_credit = GAP_CREDIT;
    gap_until = $realtime + GAP_HOLD_NS;
  endfunction

  function automatic int tail_clocks(int field);
    return 48 + 8 * (2 << effective_decim(field));
  endfunction

  // Lane write of an output, counted from the west word that holds its
  // newest sample. The cascade settings first wait for further accepted
  // words, since the engine advances only on input.
  localparam int FURTHER_WORDS [7] = '{0, 0, 10, 22, 36, 56, 88};
  localparam int WRITE_CLOCKS  [7] = '{12, 12, 13, 13, 13, 13, 13};

  // Words in the FIFO by the last gated edge. The rest were still in the
  // pipeline and are lost.
  function automatic int written_words(segment s, longint last_gated_edge);
    int decim;
    int input_index;
    int last_needed;

    decim = effective_decim(s.decim_field);
    input_index = 0;
    foreach (s.model.word_edges[i]) begin
      while (input_index < s.input_edges.size() &&
             s.input_edges[input_index] != s.model.word_edges[i])
        input_index++;
      last_needed = input_index + FURTHER_WORDS[decim];
      if (last_needed >= s.input_edges.size() ||
          s.input_edges[last_needed] + WRITE_CLOCKS[decim] > last_gated_edge)
        return i;
    end
    return s.model.words.size();
  endfunction

  // Words of a segment that can still reach the east port
  function automatic int deliverable(segment s);
    return s.ended ? s.written : s.model.words.size();
  endfunction

  function automatic void begin_segment();
    segment s;

    s = new(segments.size(), loaded_decim, loaded_step);
    segments.push_back(s);
    current_segment = s;
  endfunction

  function automatic void end_segment(bit by_reset, longint edge_number);
    segment s;

    if (current_segment == null)
      return;
    s = current_segment;
    s.ended = 1;
    s.reset_ended = by_reset;
    if (by_reset)
      s.reset_out_edge = out_edges;
    if (gap_allowed())
      tail_drops_possible = 1;

    // Words complete well before the stop must reach the east port
    s.required = 0;
    foreach (s.model.word_edges[i])
      if (s.model.word_edges[i] + tail_clocks(s.decim_field) <= edge_number)
        s.required = i + 1;

    // The bench sees the acknowledge high two edges after the last gated
    // edge, and a reset asserts after the last counted edge
    s.written = written_words(s, by_reset ? edge_number : edge_number - 2);
    current_segment = null;
  endfunction

  function automatic int find_word(segment s, int from, logic [63:0] word);
    for (int i = from; i < deliverable(s); i++)
      if (s.model.words[i] == word)
        return i;
    return -1;
  endfunction

  function automatic void leave_segment(int index, bit gap_ok);
    segment s;

    if (index < 0)
      return;
    s = segments[index];
    if (!s.ended)
      fail($sformatf("segment %0d left while it still runs", s.number));
    else if (!s.reset_ended && !gap_ok && s.next < s.required)
      fail($sformatf("segment %0d ended after %0d words, %0d were complete before its stop",
                     s.number, s.next, s.required));
  endfunction

  function automatic void record_gap(segment s, int count);
    s.gaps += count;
    gap_words += count;
  endfunction

  longint delivered_words = 0;

  // Delivered word against the model words of its segment
  function automatic void deliver(logic [63:0] word);
    segment s;
    int     index;
    bit     gap_ok;

    delivered_words++;
    gap_ok = gap_allowed();
    if (gap_credit > 0)
      gap_credit--;

    // Next word of the segment in delivery
    if (check_index >= 0) begin
      s = segments[check_index];
      if (!(s.reset_ended && out_edges > s.reset_out_edge + 4)) begin
        if (s.next < deliverable(s) && s.model.words[s.next] == word) begin
          s.next++;
          return;
        end
        if (gap_ok) begin
          index = find_word(s, s.next + 1, word);
          if (index >= 0) begin
            record_gap(s, index - s.next);
            s.next = index + 1;
            return;
          end
        end
      end
    end

    // First word of a later segment
    for (int t = check_index + 1; t < segments.size(); t++) begin
      s = segments[t];
      index = -1;
      if (deliverable(s) > 0 && s.model.words[0] == word)
        index = 0;
      else if (gap_ok)
        index = find_word(s, 1, word);
      if (index >= 0) begin
        for (int u = check_index; u < t; u++)
          leave_segment(u, gap_ok);
        check_index = t;
        record_gap(s, index);
        s.next = index + 1;
        return;
      end
    end

    if (check_index >= 0 && segments[check_index].next < deliverable(segments[check_index]))
      fail($sformatf("delivered %016h, expected %016h (segment %0d word %0d, D field %0d, step %08h)",
                     word, segments[check_index].model.words[segments[check_index].next],
                     check_index, segments[check_index].next, segments[check_index].decim_field,
                     segments[check_index].step));
    else
      fail($sformatf("delivered %016h, which no segment holds (segment %0d)", word, check_index));
  endfunction

  // ==========================================================================
  // West port
  // ==========================================================================

  // West port as the bench sees it through the acknowledge
  typedef enum int {WEST_STOPPED, WEST_OPENING, WEST_ACCEPTING} west_phase_t;

  west_phase_t west_phase = WEST_STOPPED;
  logic        ack_before = 1'b0;
  logic        request_before = 1'b0;
  longint      sample_edges = 0;
  bit          west_request = 1'b0;
  int          source_valid_percent = 100;
  bit          source_vector = 1'b0;
  logic [55:0] vector_in [65536];
  logic [63:0] vector_out [65536];
  logic [31:0] vector_cfg [4];
  int          vector_in_count = 0;
  longint      window_first_edge = -1;
  longint      window_clocks = 0;
  longint      window_input_words = 0;
  longint      window_start_ps = 0;
  longint      window_end_ps = 0;
  longint      window_output_words = 0;

  function automatic logic [55:0] random_word();
    return {$urandom, $urandom} & 56'hFF_FFFF_FFFF_FFFF;
  endfunction

  always @(posedge clk_sample) begin : west_port
    logic ack_now;
    logic request_now;
    int   index;

    ack_now = smp_stop_ack;
    request_now = smp_stop_req;
    sample_edges++;

    if (!rst_sample_n) begin
      if (west_phase == WEST_ACCEPTING)
        end_segment(1, sample_edges);
      west_phase = WEST_STOPPED;
      if (checks_on && ack_now !== 1'b1)
        fail("smp_stop_ack low while rst_sample_n is low");
    end else if (checks_on) begin

      // Stop seen, then first accepting edge
      if (west_phase == WEST_ACCEPTING && ack_now !== 1'b0) begin
        end_segment(0, sample_edges);
        west_phase = WEST_STOPPED;
      end
      if (west_phase == WEST_OPENING) begin
        if (ack_now !== 1'b0) begin
          west_phase = WEST_STOPPED;
        end else begin
          begin_segment();
          west_phase = WEST_ACCEPTING;
        end
      end

      // Accepted word
      if (west_phase == WEST_ACCEPTING && smp_valid) begin
        current_segment.model.push_word(smp_data, sample_edges);
        current_segment.inputs++;
        current_segment.input_edges.push_back(sample_edges);
        if (window_first_edge >= 0 && sample_edges >= window_first_edge &&
            sample_edges < window_first_edge + window_clocks)
          window_input_words++;
      end
      if (sample_edges == window_first_edge) begin
        window_start_ps = now_ps();
        window_end_ps = window_start_ps + window_clocks * sample_period_ps;
      end

      // Acknowledge fall: the second edge after it accepts
      if (ack_before === 1'b1 && ack_now === 1'b0) begin
        if (request_before !== 1'b0)
          fail("smp_stop_ack fell at an edge with smp_stop_req high");
        west_phase = WEST_OPENING;
      end
      if (ack_now !== 1'b0 && ack_now !== 1'b1)
        fail("smp_stop_ack unknown");
    end
    ack_before = ack_now;
    request_before = request_now;

    // Next word
    if (west_phase != WEST_STOPPED && source_vector) begin
      index = (west_phase == WEST_ACCEPTING) ? current_segment.inputs : 0;
      smp_valid <= #(DRIVE_DELAY) 1'b1;
      smp_data <= #(DRIVE_DELAY) (index < vector_in_count) ? vector_in[index] : random_word();
    end else begin
      smp_valid <= #(DRIVE_DELAY) (random_range(1, 100) <= source_valid_percent);
      smp_data <= #(DRIVE_DELAY) random_word();
    end
  end

  // ==========================================================================
  // East port
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  bit          hold_valid = 1'b0;
  logic [63:0] hold_data;
  bit          represent_pending = 1'b0;
  logic [63:0] represent_word;

  function automatic bit withdraw_allowed();
    return out_stop_window || ($realtime < withdraw_until);
  endfunction

  always @(posedge clk_out) begin : east_port
    logic        valid_now;
    logic [63:0] data_now;
    logic        ready_now;

    valid_now = out_valid;
    data_now = out_data;
    ready_now = out_ready;
    out_edges++;

    if (checks_on && !rst_out_n) begin
      if (valid_now !== 1'b0)
        fail("out_valid high while rst_out_n is low");
      hold_valid = 0;
    end else if (checks_on) begin
      if (valid_now !== 1'b0 && valid_now !== 1'b1)
        fail("out_valid unknown");
      if (ready_now === 1'b0)
        arm_gap();

      // Held word
      if (hold_valid) begin
        if (valid_now === 1'b1) begin
          if (data_now !== hold_data)
            fail($sformatf("out_data changed from %016h to %016h while held", hold_data, data_now));
        end else if (!withdraw_allowed()) begin
          fail($sformatf("out_valid fell without a transfer of %016h", hold_data));
        end else if (out_stop_window && $realtime >= withdraw_until) begin
          represent_pending = 1;
          represent_word = hold_data;
        end
      end

      // Withdrawn word comes back first
      if (valid_now === 1'b1 && represent_pending) begin
        if (data_now !== represent_word)
          fail($sformatf("withdrawn word %016h came back as %016h", represent_word, data_now));
        represent_pending = 0;
      end

      if (out_stopped_confirmed && valid_now !== 1'b0)
        fail("out_valid high while the output domain is stopped");

      if (valid_now === 1'b1 && ready_now === 1'b1) begin
        deliver(data_now);
        if (now_ps() >= window_start_ps && now_ps() < window_end_ps)
          window_output_words++;
      end
      hold_valid = (valid_now === 1'b1) && (ready_now !== 1'b1);
      hold_data = data_now;
    end

    case (ready_mode)
      READY_HIGH:   out_ready <= #(DRIVE_DELAY) 1'b1;
      READY_LOW:    out_ready <= #(DRIVE_DELAY) 1'b0;
      default:      out_ready <= #(DRIVE_DELAY) (random_range(1, 100) <= ready_percent);
    endcase
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  logic        ring_drive_live = 1'b0;
  int          ring_drive_position = 0;
  logic        expect_frame = 1'b0;
  int          expect_position = 0;
  logic [47:0] returned_bits;
  logic [47:0] returned_frames [$];
  bit          ring_reset_seen = 1'b0;
  bit          ring_cut = 1'b0;
  logic        ring_ack_before = 1'b0;
  logic        ring_request_before = 1'b0;
  logic        ring_open_marker = 1'b0;
  int          ring_opens = 0;
  int          frame_bit_index = 0;
  longint      frame_last_edge_ps = 0;
  longint      ring_reset_start_ps = -1;
  event        frame_bit;
  event        frame_last_bit;

  // Register copies
  logic [2:0]  control_copy = '0;
  logic [31:0] step_copy = STEP_MIN;
  bit          ring_stop_flag = 1'b1;

  always @(posedge clk_ring) begin : ring_monitor
    logic ack_now;

    ack_now = ring_stop_ack;
    if (checks_on && !rst_ring_n) begin

      // A reset asserted at this very edge may not have reached the outputs
      // yet, as in hardware, so the check starts at the next edge
      if (now_ps() != ring_reset_start_ps) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 1'b0)
          fail("ring outputs high while rst_ring_n is low");
        if (ack_now !== 1'b1)
          fail("ring_stop_ack low while rst_ring_n is low");
      end
    end else if (checks_on && ring_reset_seen) begin
      ring_reset_seen = 0;
    end else if (checks_on) begin

      // Output one cycle after the input bit
      if (ring_out_frame !== expect_frame) begin
        fail($sformatf("ring_out_frame %b, expected %b (bit %0d)", ring_out_frame, expect_frame,
                       expect_position));
      end else if (expect_frame) begin
        returned_bits[expect_position] = ring_out_data;
        if (expect_position == 47)
          returned_frames.push_back(returned_bits);
      end
      if (ring_out_data !== 1'b0 && !expect_frame && ack_now === 1'b1)
        fail("ring_out_data high while the ring domain is stopped");

      // Acknowledge falls only with the request low
      if (ring_ack_before === 1'b1 && ack_now === 1'b0 && ring_request_before !== 1'b0)
        fail("ring_stop_ack fell at an edge with ring_stop_req high");

      // Marker at the edge after the acknowledge fell
      if (ring_ack_before === 1'b1 && ack_now === 1'b0) begin
        ring_open_marker = ring_in_frame;
        ring_opens++;
      end
      if (ack_now !== 1'b0 && ack_now !== 1'b1)
        fail("ring_stop_ack unknown");
    end
    ring_ack_before = ack_now;
    ring_request_before = ring_stop_req;
    expect_frame = ring_in_frame && ring_drive_live;
    expect_position = ring_drive_position;
  end

  // One frame, then two idle cycles; returns what the node sent on
  task automatic ring_frame(input logic [7:0] hop, input bit write, input logic [6:0] address,
                            input logic [31:0] data, input bit live, output logic [47:0] returned);
    logic [47:0] frame;

    frame = {data, address, write, hop};
    returned = '0;
    ring_cut = 0;
    for (int i = 0; i < 48; i++) begin
      @(posedge clk_ring);
      if (i == 47)
        frame_last_edge_ps = now_ps();

      // Each bit driven here is sampled at the next edge. A bit 0 sampled
      // at or before the second edge after ring_stop_ack falls makes the
      // whole frame lost, and a bit sampled after the last gated edge of a
      // ring stop cuts the frame from that bit on.
      if (i == 0 && ring_stop_ack !== 1'b0)
        ring_cut = 1;
      if (ring_stop_req !== 1'b0)
        ring_cut = 1;

      ring_in_frame <= #(DRIVE_DELAY) 1'b1;
      ring_in_data <= #(DRIVE_DELAY) frame[i];
      ring_drive_live <= live && !ring_cut;
      ring_drive_position <= i;
      frame_bit_index = i;
      ->frame_bit;
      if (i == 47)
        ->frame_last_bit;
    end
    @(posedge clk_ring);
    ring_in_frame <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) 1'b0;
    ring_drive_live <= 1'b0;
    @(posedge clk_ring);
    #(1.0);
    if (live && !ring_cut) begin
      if (returned_frames.size() == 0)
        fail($sformatf("no frame returned for address %02h", address));
      else
        returned = returned_frames.pop_front();
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] returned;

    ring_frame(8'h00, 1'b1, address, data, 1'b1, returned);
    if (returned !== {data, address, 1'b1, 8'hFF})
      fail($sformatf("write frame to %02h returned %012h", address, returned));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] returned;

    ring_frame(8'h00, 1'b0, address, $urandom, 1'b1, returned);
    if (returned[15:0] !== {address, 1'b0, 8'hFF})
      fail($sformatf("read frame from %02h returned header %04h", address, returned[15:0]));
    data = returned[47:16];
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;

    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h read %08h, expected %08h", address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(ADDR_STATUS, status);
    if (status[31:4] !== '0)
      fail($sformatf("STATUS %08h has bits above 3", status));
  endtask

  // Polls STATUS until the masked bits settle
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;

    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS stays %08h waiting for %s", status, what));
  endtask

  task automatic write_config(input int field, input logic [31:0] step);
    ring_write(ADDR_CONTROL, field);
    control_copy = field[2:0];
    ring_write(ADDR_STEP, step);
    step_copy = clamp_step(step);
  endtask

  task automatic check_config();
    ring_expect(ADDR_CONTROL, {29'd0, control_copy});
    ring_expect(ADDR_STEP, step_copy);
  endtask

  // ==========================================================================
  // Domain commands
  // ==========================================================================

  task automatic sample_stop();
    ring_write(ADDR_COMMAND, SMP_STOP);
    ring_stop_flag = 1;
    if (!west_request)
      wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "the sample stop");
  endtask

  // Loads the registers' configuration at the restart
  task automatic sample_restart();
    loaded_decim = control_copy;
    loaded_step = step_copy;
    ring_write(ADDR_COMMAND, SMP_RESTART);
    ring_stop_flag = 0;
    if (!west_request)
      wait_status(SMP_STOPPED | SMP_BUSY, 0, "the sample restart");
  endtask

  task automatic output_stop();
    out_stop_window = 1;
    ring_write(ADDR_COMMAND, OUT_STOP);
    if (out_clock_mode == CLOCK_RUN) begin
      wait_status(OUT_STOPPED | OUT_BUSY, OUT_STOPPED, "the output stop");
      out_stopped_confirmed = 1;
    end
  endtask

  task automatic output_restart();
    out_stopped_confirmed = 0;
    ring_write(ADDR_COMMAND, OUT_RESTART);
    if (out_clock_mode == CLOCK_RUN) begin
      wait_status(OUT_STOPPED | OUT_BUSY, 0, "the output restart");
      out_stop_window = 0;
      arm_gap();
    end
  endtask

  task automatic wait_sample_clocks(int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic wait_out_clocks(int count);
    repeat (count) @(posedge clk_out);
  endtask

  task automatic wait_ring_clocks(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Restarts the sample domain with a new setting
  task automatic reconfigure(input int field, input logic [31:0] step);
    if (!ring_stop_flag)
      sample_stop();
    write_config(field, step);
    sample_restart();
  endtask

  task automatic wait_segment_running(input string what);
    for (int i = 0; i < 400 && west_phase != WEST_ACCEPTING; i++)
      @(posedge clk_sample);
    if (west_phase != WEST_ACCEPTING)
      fail($sformatf("sample domain not running after %s", what));
  endtask

  // Words complete in the model now reach the east port within the given time
  task automatic expect_progress(input int clocks);
    segment s;
    int     target;

    s = current_segment;
    if (s == null) begin
      fail("no segment running for a progress check");
      return;
    end
    target = s.model.words.size();
    wait_sample_clocks(clocks);
    if (check_index < s.number || s.next < target)
      fail($sformatf("segment %0d delivered %0d of %0d words within %0d clocks", s.number,
                     (check_index < s.number) ? 0 : s.next, target, clocks));
  endtask

  function automatic int progress_clocks(int field);
    return 96 + 10 * (2 << effective_decim(field));
  endfunction

  // ==========================================================================
  // West and ring stop handshakes
  // ==========================================================================

  task automatic wait_sample_ack(input logic value, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_sample);
      if (smp_stop_ack === value)
        return;
    end
    fail($sformatf("smp_stop_ack not %b within %0d clocks (%s)", value, limit, what));
  endtask

  task automatic wait_ring_ack(input logic value, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_ring);
      if (ring_stop_ack === value)
        return;
    end
    fail($sformatf("ring_stop_ack not %b within %0d clocks (%s)", value, limit, what));
  endtask

  task automatic raise_west_request();
    @(posedge clk_sample);
    smp_stop_req <= #(DRIVE_DELAY) 1'b1;
    west_request = 1;
  endtask

  task automatic lower_west_request(input bit expect_restart);
    wait_sample_clocks(3);
    smp_stop_req <= #(DRIVE_DELAY) 1'b0;
    west_request = 0;
    if (expect_restart)
      wait_sample_ack(1'b0, 40, "west restart");
  endtask

  task automatic disturb_sample_clock(input clock_mode_t mode, input real duration_ns);
    sample_clock_mode = mode;
    #(duration_ns);
    sample_clock_mode = CLOCK_RUN;
  endtask

  // Full west stop; the clock may halt or carry short pulses while stopped
  task automatic west_stop(input clock_mode_t mode, input int hold);
    raise_west_request();
    wait_sample_ack(1'b1, 40, "west stop");
    if (mode != CLOCK_RUN)
      disturb_sample_clock(mode, real'(hold) * 12.0);
    else
      wait_sample_clocks(hold);
    lower_west_request(!ring_stop_flag);
  endtask

  task automatic ring_stop(input clock_mode_t mode, input bit lost_frame, input bit reset_inside);
    logic [47:0] returned;

    @(posedge clk_ring);
    ring_stop_req <= #(DRIVE_DELAY) 1'b1;
    wait_ring_ack(1'b1, 20, "ring stop");

    // A frame that arrives while stopped is lost
    if (lost_frame)
      ring_frame(8'h00, 1'b1, ADDR_CONTROL, {29'd0, ~control_copy}, 1'b0, returned);

    if (mode != CLOCK_RUN) begin
      ring_clock_mode = mode;
      #(400.0);
      if (reset_inside)
        pulse_ring_reset(60.0);
      #(300.0);
      ring_clock_mode = CLOCK_RUN;
    end else if (reset_inside) begin
      pulse_ring_reset(120.0);
    end
    wait_ring_clocks(3);
    ring_stop_req <= #(DRIVE_DELAY) 1'b0;
    wait_ring_ack(1'b0, 20, "ring restart");
    wait_ring_clocks(3);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every unread FIFO word is lost: a word of an earlier segment may still
  // pass in the few output clocks the read side takes to see the reset
  task automatic pulse_sample_reset(input real width_ns);
    #(real'(random_range(100, 9000)) / 1000.0);
    rst_sample_n = 1'b0;
    end_segment(1, sample_edges);
    west_phase = WEST_STOPPED;
    for (int i = (check_index < 0) ? 0 : check_index; i < segments.size(); i++)
      if (!segments[i].reset_ended) begin
        segments[i].reset_ended = 1;
        segments[i].reset_out_edge = out_edges;
      end
    ring_stop_flag = 1;
    withdraw_until = $realtime + 20.0 * OUT_PERIOD_PS / 1000.0;
    represent_pending = 0;
    gap_words = 0;
    loss_allowance = 0;
    tail_drops_possible = 0;
    #(width_ns);
    rst_sample_n = 1'b1;
  endtask

  task automatic pulse_out_reset(input real width_ns);
    #(real'(random_range(100, 9000)) / 1000.0);
    rst_out_n = 1'b0;
    out_stopped_confirmed = 0;
    represent_pending = 0;
    loss_allowance += FIFO_LOSS_WORDS;
    tail_drops_possible = 1;
    withdraw_until = $realtime + width_ns + 20.0 * OUT_PERIOD_PS / 1000.0;
    out_stop_window = 1;
    #(width_ns);
    rst_out_n = 1'b1;
    out_stop_window = 0;
    arm_gap();
  endtask

  task automatic pulse_ring_reset(input real width_ns);
    #(real'(random_range(100, 9000)) / 1000.0);
    ring_reset_start_ps = now_ps();
    rst_ring_n = 1'b0;
    ring_reset_seen = 1;
    ring_cut = 1;
    ring_drive_live <= 1'b0;
    returned_frames.delete();
    control_copy = '0;
    step_copy = STEP_MIN;
    #(width_ns);
    rst_ring_n = 1'b1;
  endtask

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  // Counted drops against the gaps seen; a reset of the output side may
  // also lose its unread words, which no counter holds
  task automatic check_counters(output int discard, output int overflow);
    logic [31:0] value;
    int          counted;
    int          lower;

    ring_read(ADDR_DISCARD, value);
    if (value[31:16] !== '0)
      fail($sformatf("DISCARD %08h has bits above 15", value));
    discard = value[15:0];
    ring_read(ADDR_OVERFLOW, value);
    if (value[31:16] !== '0)
      fail($sformatf("OVERFLOW %08h has bits above 15", value));
    overflow = value[15:0];

    counted = discard + overflow;
    lower = gap_words - loss_allowance;
    if (counted < lower || (!tail_drops_possible && counted > gap_words))
      fail($sformatf("DISCARD %0d + OVERFLOW %0d, but %0d words are missing (%0d may be lost unread)",
                     discard, overflow, gap_words, loss_allowance));
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic bit load_case(int number);
    string name;
    int    handle;

    foreach (vector_cfg[i]) vector_cfg[i] = 32'hFFFF_FFFF;
    foreach (vector_in[i]) vector_in[i] = 'x;
    foreach (vector_out[i]) vector_out[i] = 'x;
    name = $sformatf("tests/cases/case%0d_cfg.hex", number);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", name));
      return 0;
    end
    $fclose(handle);
    $readmemh(name, vector_cfg);
    $readmemh($sformatf("tests/cases/case%0d_in.hex", number), vector_in);
    $readmemh($sformatf("tests/cases/case%0d_out.hex", number), vector_out);
    if (vector_cfg[2] > 65536 || vector_cfg[3] > 65536 || vector_cfg[2] == 0) begin
      fail($sformatf("case %0d has a bad configuration file", number));
      return 0;
    end
    vector_in_count = vector_cfg[2];
    if (vector_in[vector_in_count - 1] === 'x || vector_out[vector_cfg[3] - 1] === 'x) begin
      fail($sformatf("case %0d vector files are shorter than stated", number));
      return 0;
    end
    return 1;
  endfunction

  // The bench's own model against the vectors of the model of record
  function automatic void check_model_case(int number);
    src_model model;

    model = new(vector_cfg[0], vector_cfg[1]);
    for (int i = 0; i < vector_in_count; i++)
      model.push_word(vector_in[i], i);
    if (model.words.size() != vector_cfg[3])
      fail($sformatf("case %0d: model gives %0d words, vectors hold %0d", number,
                     model.words.size(), vector_cfg[3]));
    for (int i = 0; i < vector_cfg[3] && i < model.words.size(); i++)
      if (model.words[i] !== vector_out[i]) begin
        fail($sformatf("case %0d: model word %0d is %016h, vector %016h", number, i,
                       model.words[i], vector_out[i]));
        break;
      end
  endfunction

  // ==========================================================================
  // Power-up and end of run
  // ==========================================================================

  // The resets are released for a few ring clocks before they assert. A
  // two-state simulator starts every flop at zero, and a reset held from time
  // zero gives the flops behind a closed gate no falling edge to act on.
  task automatic power_up();
    rst_sample_n = 1'b1;
    rst_out_n = 1'b1;
    rst_ring_n = 1'b1;
    #(200.0);

    rst_sample_n = 1'b0;
    rst_out_n = 1'b0;
    rst_ring_n = 1'b0;
    #(130.0);
    checks_on = 1;
    #(real'(random_range(1000, 40000)) / 1000.0);
    rst_ring_n = 1'b1;
    #(real'(random_range(1000, 40000)) / 1000.0);
    rst_out_n = 1'b1;
    #(real'(random_range(1000, 40000)) / 1000.0);
    rst_sample_n = 1'b1;
    wait_ring_ack(1'b0, 20, "power-up");
    wait_ring_clocks(3);
    ring_expect(ADDR_ID, ID_VALUE);
  endtask

  function automatic int greatest_divisor(int a, int b);
    int t;

    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // ==========================================================================
  // test=workload
  // ==========================================================================

  // The window holds a whole number of sample clocks that is also a whole
  // number of output clocks (16,000 and 12,121 at 12.121 ns). Both clocks
  // then stand in the same phase at its ends, so the east port's delivery
  // pattern repeats exactly and the output count carries no phase error.
  task automatic run_workload();
    real input_msps;
    real output_msps;
    real window_ns;

    source_valid_percent = 100;
    reconfigure(0, STEP_MIN);
    wait_segment_running("the first restart");
    wait_sample_clocks(400);

    window_clocks = OUT_PERIOD_PS / greatest_divisor(sample_period_ps, OUT_PERIOD_PS);
    if (window_clocks % 2 != 0)
      window_clocks *= 2;
    while (window_clocks < 4000)
      window_clocks *= 2;
    window_ns = real'(window_clocks * sample_period_ps) / 1000.0;
    window_input_words = 0;
    window_output_words = 0;
    window_first_edge = sample_edges + 4;
    wait (sample_edges > window_first_edge);
    #(window_ns + 500.0);

    input_msps = 4.0e6 * real'(window_input_words) / real'(window_clocks * sample_period_ps);
    output_msps = 4.0e6 * real'(window_output_words) / real'(window_clocks * sample_period_ps);
    $display("window %0d sample clocks: %0d words in, %0d words out", window_clocks,
             window_input_words, window_output_words);
    $display("FIGURE input_msps %0.3f", input_msps);
    $display("FIGURE output_msps %0.3f", output_msps);
    expect_progress(progress_clocks(0));
  endtask

  // ==========================================================================
  // test=settings
  // ==========================================================================

  task automatic run_vector_case(input int number);
    segment s;
    int     limit;
    int     count;

    if (!load_case(number))
      return;
    check_model_case(number);
    count = vector_cfg[3];

    source_vector = 1;
    reconfigure(vector_cfg[0], vector_cfg[1]);
    wait_segment_running($sformatf("case %0d restart", number));
    s = current_segment;
    limit = vector_in_count + progress_clocks(vector_cfg[0]) + 400;
    for (int i = 0; i < limit && !(check_index == s.number && s.next >= count); i++)
      @(posedge clk_sample);
    if (!(check_index == s.number && s.next >= count))
      fail($sformatf("case %0d: %0d of %0d words delivered", number,
                     (check_index == s.number) ? s.next : 0, count));
    for (int i = 0; i < count && i < s.model.words.size(); i++)
      if (s.model.words[i] !== vector_out[i]) begin
        fail($sformatf("case %0d: segment word %0d is %016h, vector %016h", number, i,
                       s.model.words[i], vector_out[i]));
        break;
      end
    source_vector = 0;
    $display("case %0d: D field %0d step %08h, %0d words in, %0d words checked", number,
             vector_cfg[0], vector_cfg[1], vector_in_count, count);
  endtask

  task automatic run_random_setting(input int field, input logic [31:0] step, input int words);
    reconfigure(field, step);
    wait_segment_running("a random setting");
    wait_sample_clocks(words);
    expect_progress(progress_clocks(field));
    $display("random setting: D field %0d step %08h, %0d words checked", field, step,
             current_segment.next);
  endtask

  task automatic run_settings();
    int order [5];

    for (int k = 0; k < 8; k++)
      run_vector_case(k);

    source_valid_percent = 80;
    order = '{7, random_range(0, 1), random_range(2, 3), random_range(4, 5), 2};
    foreach (order[i])
      run_random_setting(order[i], random_step(), 600 + 16 * (2 << effective_decim(order[i])));
  endtask

  // ==========================================================================
  // test=stops
  // ==========================================================================

  int stop_events = 0;

  function automatic int small_field();
    return random_range(0, 2);
  endfunction

  task automatic traffic(input int low, input int high);
    wait_sample_clocks(random_range(low, high));
  endtask

  task automatic expect_no_restart(input int clocks, input string what);
    int segments_before;

    segments_before = segments.size();
    wait_sample_clocks(clocks);
    if (segments.size() != segments_before || smp_stop_ack !== 1'b1)
      fail($sformatf("sample domain restarted %s", what));
  endtask

  // A reset while the west port holds the domain stopped
  task automatic reset_in_west_stop(input clock_mode_t mode);
    int discard;
    int overflow;

    raise_west_request();
    wait_sample_ack(1'b1, 40, "west stop before a reset");
    sample_clock_mode = mode;
    #(150.0);
    pulse_sample_reset(40.0);
    #(150.0);
    sample_clock_mode = CLOCK_RUN;
    lower_west_request(0);
    expect_no_restart(40, "after a reset in a west stop");
    wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "stopped after the reset");
    check_counters(discard, overflow);
    if (discard != 0 || overflow != 0)
      fail("DISCARD or OVERFLOW not cleared by rst_sample_n");
    write_config(small_field(), random_step());
    sample_restart();
    stop_events++;
  endtask

  // A reset while the ring holds the output domain stopped
  task automatic reset_in_output_stop(input clock_mode_t mode);
    output_stop();
    out_clock_mode = mode;
    #(200.0);
    pulse_out_reset(40.0);
    #(200.0);
    out_clock_mode = CLOCK_RUN;
    out_stop_window = 1;
    wait_status(OUT_STOPPED | OUT_BUSY, 0, "the output restart after its reset");
    out_stop_window = 0;
    arm_gap();
    stop_events++;
  endtask

  // Configuration written between west stops loads only at a ring restart
  task automatic split_configuration();
    int          old_field;
    logic [31:0] old_step;

    old_field = loaded_decim;
    old_step = loaded_step;
    raise_west_request();
    wait_sample_ack(1'b1, 40, "west stop before a configuration write");
    ring_write(ADDR_CONTROL, (old_field + 1) % 3);
    control_copy = (old_field + 1) % 3;
    lower_west_request(1);
    wait_segment_running("a west restart");
    if (current_segment.decim_field != old_field || current_segment.step != old_step)
      fail("bench lost the loaded configuration");
    traffic(200, 300);
    ring_write(ADDR_STEP, random_step());
    ring_read(ADDR_STEP, step_copy);
    sample_stop();
    sample_restart();
    traffic(200, 300);
    stop_events += 2;
  endtask

  // A west request around a ring restart: an acknowledge already high is
  // served at once, and the clock is disturbed right after it
  int served_at_once = 0;

  task automatic request_at_ring_restart(input int delay, output int fall_clocks);
    int  counted;

    sample_stop();
    loaded_decim = control_copy;
    loaded_step = step_copy;
    counted = -1;
    fork
      begin
        ring_write(ADDR_COMMAND, SMP_RESTART);
        ring_stop_flag = 0;
      end
      begin
        @(frame_last_bit);
        if (delay < 0) begin
          counted = 0;
          while (smp_stop_ack === 1'b1 && counted < 400) begin
            @(posedge clk_sample);
            counted++;
          end
        end else begin
          repeat (delay) @(posedge clk_sample);
          smp_stop_req <= #(DRIVE_DELAY) 1'b1;
          west_request = 1;
          @(posedge clk_sample);
          if (smp_stop_ack === 1'b1) begin
            served_at_once++;
            disturb_sample_clock(CLOCK_RUNT, 120.0);
          end else begin
            wait_sample_ack(1'b1, 40, "west stop at a ring restart");
          end
        end
      end
    join
    fall_clocks = counted;
    if (delay >= 0) begin
      lower_west_request(1);
      stop_events++;
    end
    wait_status(SMP_STOPPED | SMP_BUSY, 0, "the ring restart");
    stop_events++;
    traffic(60, 120);
  endtask

  task automatic ring_restart_window();
    int fall;
    int ignored;

    request_at_ring_restart(-1, fall);
    for (int d = fall - 6; d <= fall + 2; d++)
      request_at_ring_restart((d < 0) ? 0 : d, ignored);
    $display("ring restart window: acknowledge fell %0d clocks after the frame, %0d of 9 requests served at once",
             fall, served_at_once);
    if (served_at_once == 0)
      fail("no west request met an acknowledge already high");
  endtask

  // Ring stop first, then the west request; the restart waits for both
  task automatic ring_then_west(input clock_mode_t mode);
    logic [31:0] status;

    sample_stop();
    raise_west_request();
    @(posedge clk_sample);
    if (smp_stop_ack !== 1'b1)
      fail("smp_stop_ack low after a west request during a ring stop");
    sample_clock_mode = CLOCK_HALT;
    write_config(small_field(), random_step());
    loaded_decim = control_copy;
    loaded_step = step_copy;
    ring_write(ADDR_COMMAND, SMP_RESTART);
    ring_stop_flag = 0;

    // A configuration write while the command waits is ignored
    ring_write(ADDR_CONTROL, control_copy ^ 3'd1);
    read_status(status);
    if ((status & (SMP_STOPPED | SMP_BUSY)) != (SMP_STOPPED | SMP_BUSY))
      fail($sformatf("STATUS %08h while a restart waits for the west request", status));
    check_config();
    sample_clock_mode = mode;
    #(300.0);
    sample_clock_mode = CLOCK_RUN;
    wait_sample_clocks(6);
    read_status(status);
    if ((status & (SMP_STOPPED | SMP_BUSY)) != (SMP_STOPPED | SMP_BUSY))
      fail($sformatf("STATUS %08h after a disturbed clock with a restart waiting", status));
    lower_west_request(1);
    wait_status(SMP_STOPPED | SMP_BUSY, 0, "the waiting restart");
    traffic(100, 200);
    stop_events += 2;
  endtask

  // West request first, then a ring stop; the domain stops once
  task automatic west_then_ring();
    int segments_before;

    raise_west_request();
    wait_sample_ack(1'b1, 40, "west stop before a ring stop");
    segments_before = segments.size();
    ring_write(ADDR_COMMAND, SMP_STOP);
    ring_stop_flag = 1;
    wait_sample_clocks(random_range(0, 20));
    lower_west_request(0);
    wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "the ring stop after a west stop");
    if (segments.size() != segments_before)
      fail("sample domain restarted between a west stop and a ring stop");
    sample_restart();
    traffic(100, 200);
    stop_events += 2;
  endtask

  // A restart command that waits for the output clock
  task automatic output_command_halted();
    logic [31:0] status;

    output_stop();
    out_clock_mode = CLOCK_HALT;
    out_stopped_confirmed = 0;
    ring_write(ADDR_COMMAND, OUT_RESTART);
    read_status(status);
    if ((status & (OUT_STOPPED | OUT_BUSY)) != (OUT_STOPPED | OUT_BUSY))
      fail($sformatf("STATUS %08h while an output restart waits for its clock", status));
    #(300.0);
    out_clock_mode = CLOCK_RUN;
    wait_status(OUT_STOPPED | OUT_BUSY, 0, "the waiting output restart");
    out_stop_window = 0;
    arm_gap();
    stop_events++;
  endtask

  task automatic output_event(input bit halt);
    output_stop();
    if (halt) begin
      out_clock_mode = CLOCK_HALT;
      #(real'(random_range(200, 1500)));
      out_clock_mode = CLOCK_RUN;
    end else begin
      traffic(50, 400);
    end
    output_restart();
    stop_events++;
  endtask

  // A word held by a low out_ready at the stop is presented again
  task automatic output_event_held();
    ready_mode = READY_LOW;
    wait_out_clocks(4);
    output_stop();
    ready_mode = READY_HIGH;
    traffic(50, 200);
    output_restart();
    stop_events++;
  endtask

  task automatic ring_event(input clock_mode_t mode, input bit lost_frame);
    ring_stop(mode, lost_frame, 0);
    if (lost_frame)
      check_config();
    stop_events++;
  endtask

  // Draws per kind, in the order of the case below
  int kinds_drawn [9];

  task automatic random_event();
    int kind;

    // Draw the kind once before the case, because Verilator evaluates the
    // case expression again for each item that it compares
    kind = random_range(0, 9);
    kinds_drawn[(kind == 0) ? 0 : kind - 1]++;
    case (kind)
      0, 1:    begin west_stop(CLOCK_RUN, random_range(1, 40)); stop_events++; end
      2:       begin west_stop(CLOCK_HALT, random_range(10, 60)); stop_events++; end
      3:       begin west_stop(CLOCK_RUNT, random_range(10, 60)); stop_events++; end
      4:       begin reconfigure(small_field(), random_step()); stop_events++; end
      5:       output_event(0);
      6:       output_event(1);
      7:       ring_event(CLOCK_RUN, 1);
      8:       ring_event(CLOCK_RUNT, 0);
      default: begin
        fork
          west_stop(CLOCK_HALT, random_range(20, 60));
          ring_stop(CLOCK_HALT, 0, 0);
        join
        stop_events += 2;
      end
    endcase
  endtask

  localparam int RANDOM_EVENTS = 48;

  task automatic run_stops();
    real start_ns;
    real random_start_ns;
    int  fixed_events;
    int  discard;
    int  overflow;

    source_valid_percent = 90;
    reconfigure(0, random_step());
    wait_segment_running("the first restart");
    traffic(200, 300);
    start_ns = $realtime;

    // Fixed sequence
    reset_in_west_stop(CLOCK_HALT);
    traffic(100, 200);
    reset_in_west_stop(CLOCK_RUNT);
    traffic(100, 200);
    reset_in_output_stop(CLOCK_HALT);
    reset_in_output_stop(CLOCK_RUNT);
    ring_stop(CLOCK_HALT, 0, 1);
    check_config();
    ring_stop(CLOCK_RUNT, 1, 1);
    check_config();
    stop_events += 2;
    split_configuration();
    ring_restart_window();
    ring_then_west(CLOCK_RUNT);
    ring_then_west(CLOCK_HALT);
    west_then_ring();
    output_command_halted();
    output_event_held();
    fixed_events = stop_events;
    random_start_ns = $realtime;

    // Random events, counted apart from the fixed ones
    while (stop_events - fixed_events < RANDOM_EVENTS)
      begin
        random_event();
        traffic(20, 150);
      end

    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);
    $display("random draws, sample: west run %0d, west halted %0d, west runt %0d, new setting %0d",
             kinds_drawn[0], kinds_drawn[1], kinds_drawn[2], kinds_drawn[3]);
    $display("random draws, output: clock running %0d, clock halted %0d",
             kinds_drawn[4], kinds_drawn[5]);
    $display("random draws, ring: lost frame %0d, runt pulses %0d, with a west stop %0d",
             kinds_drawn[6], kinds_drawn[7], kinds_drawn[8]);
    $display("FIGURE stop_fixed_events %0d", fixed_events);
    $display("FIGURE stop_fixed_cycles %0d",
             longint'((random_start_ns - start_ns) * 1000.0) / sample_period_ps);
    $display("FIGURE stop_events %0d", stop_events - fixed_events);
    $display("FIGURE stop_cycles %0d",
             longint'(($realtime - random_start_ns) * 1000.0) / sample_period_ps);
  endtask

  // ==========================================================================
  // test=resets
  // ==========================================================================

  // Unread words wait in the FIFO; out_ready is high again before the reset
  task automatic fill_fifo();
    ready_mode = READY_LOW;
    wait_out_clocks(14);
    ready_mode = READY_HIGH;
    @(posedge clk_out);
  endtask

  // Clocks from the west capture to the last FIFO lane write at D = 2
  localparam int LANE_LATENCY = 12;

  // After rst_out_n rises, the gated output clock first ticks at the fifth
  // clk_out edge (two release flops, OPENING, FIRST). The read side's
  // acknowledge synchronizer needs two of those ticks, so its reset-pending
  // flop falls at the seventh edge at the earliest. The write side sees it
  // low through two flops and commits from the third clk_sample edge after
  // that. At D = 2 and r = 1 a word completes every second clock, so the
  // first word delivered shows where the write side resumed.
  task automatic output_reset_resume();
    real         period_ns;
    real         sample_edge_ns;
    real         out_edge_ns;
    real         phase_ns;
    longint      resume_edge;
    longint      written_edge;
    logic [63:0] word;
    bit          seen;
    int          index;
    int          discard;
    int          overflow;

    source_valid_percent = 100;
    ready_mode = READY_HIGH;
    reconfigure(0, STEP_MIN);
    wait_segment_running("a restart at D = 2 and r = 1");
    traffic(200, 300);

    // The seventh edge is placed 1 to 7 ns after a clk_sample edge, so that
    // it meets none and three of them fall between edges 5 and 7. A read side
    // that took the acknowledge before its gate opened would then let a word
    // through that was written before the bound.
    period_ns = real'(sample_period_ps) / 1000.0;
    @(posedge clk_sample);
    sample_edge_ns = $realtime;
    do begin
      @(posedge clk_out);
      out_edge_ns = $realtime;
      phase_ns = out_edge_ns + 144.0 - sample_edge_ns;
      phase_ns = phase_ns - period_ns * $floor(phase_ns / period_ns);
    end while (phase_ns < 1.0 || phase_ns > 7.0);

    // rst_out_n rises 36 to 45 ns after that edge, so edge 1 is 48 ns after it
    pulse_out_reset(36.0);
    seen = 0;
    resume_edge = 0;
    fork
      begin
        repeat (7) @(posedge clk_out);
        if ($realtime < out_edge_ns + 143.5 || $realtime > out_edge_ns + 144.5)
          fail($sformatf("seventh clk_out edge after rst_out_n at %0.3f ns, expected %0.3f ns",
                         $realtime, out_edge_ns + 144.0));
        @(posedge clk_sample);
        #(0.1);
        resume_edge = sample_edges + 2;
      end
      for (int i = 0; i < 200 && !seen; i++) begin
        @(negedge clk_out);
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          seen = 1;
          word = out_data;
        end
      end
    join

    if (!seen) begin
      fail("no word delivered within 200 clk_out cycles of rst_out_n");
      return;
    end
    index = find_word(current_segment, 0, word);
    if (index < 0) begin
      fail($sformatf("first word %016h after rst_out_n is not in the running segment", word));
    end else begin
      written_edge = current_segment.model.word_edges[index] + LANE_LATENCY;
      $display("output reset at full rate: first word written at the earliest resume edge plus %0d",
               written_edge - resume_edge);
      if (written_edge < resume_edge)
        fail($sformatf("word %0d delivered after rst_out_n was written %0d clocks before the write side could resume",
                       index, resume_edge - written_edge));
    end
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);
  endtask

  // A frame of ones for the next node is on ring_out_data as rst_ring_n
  // asserts, and the reset must clear both outputs before the next ring edge
  task automatic ring_reset_in_ones();
    logic [47:0] returned;

    fork
      ring_frame(8'h01, 1'b1, ADDR_STEP, 32'hFFFF_FFFF, 1'b1, returned);
      begin
        wait (ring_drive_position == 24);
        @(posedge clk_ring);
        #(2.0);
        if (ring_out_frame !== 1'b1 || ring_out_data !== 1'b1)
          fail("data bit of a frame of ones not on the ring outputs");
        pulse_ring_reset(70.0);
      end
      begin
        @(negedge rst_ring_n);
        #(1.0);
        if (ring_out_frame !== 1'b0 || ring_out_data !== 1'b0)
          fail("ring outputs still high 1 ns after rst_ring_n asserted in a frame");
      end
    join
    wait_ring_ack(1'b0, 20, "ring restart after a reset in a frame of ones");
    wait_ring_clocks(3);
    check_config();
  endtask

  task automatic run_resets();
    int          discard;
    int          overflow;
    logic [47:0] returned;
    logic [31:0] status;

    source_valid_percent = 100;
    reconfigure(0, random_step());
    wait_segment_running("the first restart");
    traffic(300, 400);

    // Drops of both kinds, so that the sample reset has counts to clear
    output_stop();
    traffic(100, 200);
    output_restart();
    ready_mode = READY_LOW;
    wait_out_clocks(60);
    ready_mode = READY_HIGH;
    traffic(200, 300);
    check_counters(discard, overflow);
    if (discard == 0 || overflow == 0)
      fail("no drops of both kinds before the sample reset");

    // Sample reset with unread words
    fill_fifo();
    pulse_sample_reset(real'(random_range(5, 60)));
    @(posedge clk_sample);
    if (smp_stop_ack !== 1'b1)
      fail("smp_stop_ack low in the first clock after rst_sample_n");
    expect_no_restart(60, "after rst_sample_n without a ring restart");
    check_counters(discard, overflow);
    if (discard != 0 || overflow != 0)
      fail("DISCARD or OVERFLOW not cleared by rst_sample_n");
    sample_restart();
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));

    // One-period output reset with unread words
    fill_fifo();
    pulse_out_reset(16.0);
    @(posedge clk_out);
    if (out_valid !== 1'b0)
      fail("out_valid high in the first clock after rst_out_n");
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);

    // Longer output reset under random backpressure
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    traffic(100, 200);
    pulse_out_reset(real'(random_range(100, 400)));
    ready_mode = READY_HIGH;
    @(posedge clk_out);
    if (out_valid !== 1'b0)
      fail("out_valid high in the first clock after rst_out_n");
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);

    // Output reset at the full rate
    output_reset_resume();

    // Ring reset in the middle of a frame
    fork
      ring_frame(8'h00, 1'b0, ADDR_ID, $urandom, 1'b1, returned);
      begin
        #(real'(random_range(300, 2000)));
        pulse_ring_reset(70.0);
      end
    join
    wait_ring_ack(1'b0, 20, "ring restart after its reset");
    wait_ring_clocks(3);
    check_config();
    ring_reset_in_ones();

    // Ring reset, then a frame in the first cycle after the release
    pulse_ring_reset(real'(random_range(30, 120)));
    ring_frame(8'h00, 1'b1, ADDR_CONTROL, 32'h5, 1'b0, returned);
    wait_ring_ack(1'b0, 20, "ring restart after its reset");
    wait_ring_clocks(3);
    check_config();
    traffic(100, 200);

    // Ring reset with both other domains stopped by ring commands
    sample_stop();
    output_stop();
    pulse_ring_reset(real'(random_range(30, 120)));
    ring_frame(8'h00, 1'b1, ADDR_STEP, STEP_MAX, 1'b0, returned);
    wait_ring_clocks(3);
    read_status(status);
    if (status != (SMP_STOPPED | OUT_STOPPED))
      fail($sformatf("STATUS %08h after a ring reset with both domains stopped", status));
    check_config();
    wait_sample_clocks(200);
    write_config(random_range(1, 2), random_step());
    output_restart();
    sample_restart();
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));

    // Ring reset just after a command; either outcome, consistently
    out_stop_window = 1;
    ring_write(ADDR_COMMAND, OUT_STOP);
    pulse_ring_reset(60.0);
    wait_ring_clocks(12);
    read_status(status);
    if (status[1]) begin
      out_stopped_confirmed = 1;
      traffic(100, 200);
      output_restart();
    end else begin
      out_stop_window = 0;
      arm_gap();
    end
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);

    // In test_mode each reset reaches its domain without the synchronizer
    test_mode = 1'b1;
    pulse_ring_reset(real'(random_range(30, 120)));
    wait_ring_ack(1'b0, 20, "ring restart after its reset in test_mode");
    wait_ring_clocks(3);
    check_config();
    pulse_out_reset(real'(random_range(20, 60)));
    traffic(100, 200);
    pulse_sample_reset(real'(random_range(20, 60)));
    expect_no_restart(40, "after rst_sample_n in test_mode");
    write_config(random_range(0, 2), random_step());
    sample_restart();
    traffic(300, 400);
    expect_progress(progress_clocks(loaded_decim));
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // test=backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int discard;
    int overflow;
    int discard_before;
    int overflow_before;
    int gaps_before;
    int during_first;
    int during_second;
    logic [31:0] value;

    source_valid_percent = 100;
    reconfigure(0, STEP_MIN);
    wait_segment_running("the first restart");
    traffic(200, 300);

    // Random out_ready and long stalls fill the FIFO
    ready_mode = READY_RANDOM;
    ready_percent = 45;
    wait_sample_clocks(1500);
    ready_mode = READY_LOW;
    wait_out_clocks(60);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_sample_clocks(1500);
    ready_mode = READY_HIGH;
    wait_sample_clocks(400);
    check_counters(discard, overflow);
    if (discard != 0)
      fail($sformatf("DISCARD %0d with the output domain running", discard));
    if (overflow == 0)
      fail("no OVERFLOW after the FIFO was held full");
    $display("backpressure: %0d words dropped on a full FIFO", overflow);

    // Output stop of more than 1,000 sample clocks
    discard_before = discard;
    overflow_before = overflow;
    gaps_before = gap_words;
    output_stop();
    wait_sample_clocks(500);
    ring_read(ADDR_DISCARD, value);
    during_first = value[15:0];
    wait_sample_clocks(500);
    ring_read(ADDR_DISCARD, value);
    during_second = value[15:0];
    ring_read(ADDR_OVERFLOW, value);
    if (value[15:0] != overflow_before)
      fail("OVERFLOW counted while the output domain was stopped");
    output_restart();
    wait_sample_clocks(400);
    check_counters(discard, overflow);
    if (!(discard_before < during_first && during_first < during_second && during_second <= discard))
      fail($sformatf("DISCARD read %0d, %0d, %0d, %0d around an output stop", discard_before,
                     during_first, during_second, discard));
    if (discard - discard_before != gap_words - gaps_before)
      fail($sformatf("DISCARD rose by %0d, %0d words missing", discard - discard_before,
                     gap_words - gaps_before));
    $display("backpressure: %0d words discarded in an output stop", discard - discard_before);

    // Other settings under random backpressure
    reconfigure(1, STEP_MAX);
    wait_segment_running("a restart at D = 4");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_sample_clocks(1500);
    reconfigure(2, random_step());
    wait_segment_running("a restart at D = 8");
    ready_percent = 15;
    wait_sample_clocks(1500);
    ready_mode = READY_HIGH;
    traffic(200, 300);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);
  endtask

  // ==========================================================================
  // test=ring
  // ==========================================================================

  task automatic expect_forwarded(input logic [7:0] hop, input bit write, input logic [6:0] address,
                                  input logic [31:0] data);
    logic [47:0] returned;

    ring_frame(hop, write, address, data, 1'b1, returned);
    if (returned !== {data, address, write, hop - 8'd1})
      fail($sformatf("frame %012h for another node returned as %012h",
                     {data, address, write, hop}, returned));
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [6:0]  address;
    int          segments_before;
    int          step_values [8];
    int          step_expected [8];

    // Reset values
    ring_expect(ADDR_ID, ID_VALUE);
    ring_expect(ADDR_CONTROL, 32'h0);
    ring_expect(ADDR_STEP, STEP_MIN);
    ring_expect(ADDR_COMMAND, 32'h0);
    ring_expect(ADDR_STATUS, SMP_STOPPED);
    ring_expect(ADDR_DISCARD, 32'h0);
    ring_expect(ADDR_OVERFLOW, 32'h0);

    // CONTROL keeps its field alone
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFD);
    ring_expect(ADDR_CONTROL, 32'h5);
    value = $urandom;
    ring_write(ADDR_CONTROL, value);
    ring_expect(ADDR_CONTROL, {29'd0, value[2:0]});
    ring_write(ADDR_CONTROL, 32'h7);
    ring_expect(ADDR_CONTROL, 32'h7);

    // STEP clamps to its range
    step_values = '{32'h0, 32'h3FFF_FFFF, 32'h4000_0000, 32'h4000_0001, 32'h6ABC_DEF1,
                    32'h8000_0000, 32'h8000_0001, 32'hFFFF_FFFF};
    step_expected = '{STEP_MIN, STEP_MIN, STEP_MIN, 32'h4000_0001, 32'h6ABC_DEF1,
                      STEP_MAX, STEP_MAX, STEP_MAX};
    foreach (step_values[i]) begin
      ring_write(ADDR_STEP, step_values[i]);
      ring_expect(ADDR_STEP, step_expected[i]);
    end

    // Read-only registers and unlisted addresses
    ring_write(ADDR_ID, 32'h0);
    ring_write(ADDR_STATUS, 32'hF);
    ring_write(ADDR_DISCARD, 32'hFFFF);
    ring_write(ADDR_OVERFLOW, 32'hFFFF);
    ring_write(ADDR_COMMAND, 32'h0);
    ring_expect(ADDR_ID, ID_VALUE);
    ring_expect(ADDR_STATUS, SMP_STOPPED);
    ring_expect(ADDR_DISCARD, 32'h0);
    ring_expect(ADDR_OVERFLOW, 32'h0);
    ring_expect(ADDR_COMMAND, 32'h0);
    foreach (step_values[i]) begin
      address = (i == 0) ? 7'h07 : (i == 1) ? 7'h7F : (i == 2) ? 7'h08 : 7'h09 + $urandom % 7'h76;
      ring_write(address, $urandom);
      ring_expect(address, 32'h0);
    end
    ring_expect(ADDR_CONTROL, 32'h7);
    ring_expect(ADDR_STEP, STEP_MAX);

    // Frames for other nodes pass with HOP less one
    expect_forwarded(8'h01, 1'b1, ADDR_CONTROL, 32'h2);
    expect_forwarded(8'h02, 1'b0, ADDR_ID, 32'hA5A5_5A5A);
    expect_forwarded(8'h80, 1'b1, ADDR_STEP, 32'h5000_0000);
    expect_forwarded(8'hFF, 1'b0, ADDR_STATUS, $urandom);
    for (int i = 0; i < 4; i++)
      expect_forwarded(8'h01 + $urandom % 8'hFE, $urandom, $urandom, $urandom);
    ring_expect(ADDR_CONTROL, 32'h7);
    ring_expect(ADDR_STEP, STEP_MAX);

    // Adjacent frames in arrival order
    ring_write(ADDR_CONTROL, 32'h3);
    ring_expect(ADDR_CONTROL, 32'h3);
    ring_expect(ADDR_CONTROL, 32'h3);
    ring_write(ADDR_CONTROL, 32'h1);
    ring_expect(ADDR_CONTROL, 32'h1);
    control_copy = 3'd1;
    step_copy = STEP_MAX;

    // Commands with traffic running
    source_valid_percent = 90;
    write_config(1, random_step());
    sample_restart();
    wait_segment_running("the first restart");
    traffic(200, 300);
    ring_expect(ADDR_STATUS, 32'h0);

    // Stop and restart of one domain in one write issue nothing
    segments_before = segments.size();
    ring_write(ADDR_COMMAND, SMP_STOP | SMP_RESTART);
    ring_write(ADDR_COMMAND, OUT_STOP | OUT_RESTART);
    ring_expect(ADDR_STATUS, 32'h0);
    traffic(100, 200);
    if (segments.size() != segments_before || current_segment == null)
      fail("a write of both sample command bits stopped the domain");
    ring_expect(ADDR_STATUS, 32'h0);

    // Both domains in one write
    out_stop_window = 1;
    ring_write(ADDR_COMMAND, SMP_STOP | OUT_STOP);
    ring_stop_flag = 1;
    wait_status(32'hF, SMP_STOPPED | OUT_STOPPED, "both stops");
    out_stopped_confirmed = 1;
    traffic(100, 200);
    loaded_decim = control_copy;
    loaded_step = step_copy;
    out_stopped_confirmed = 0;
    ring_write(ADDR_COMMAND, SMP_RESTART | OUT_RESTART);
    ring_stop_flag = 0;
    wait_status(32'hF, 32'h0, "both restarts");
    out_stop_window = 0;
    arm_gap();
    traffic(200, 300);

    // A second command while the first waits is ignored
    raise_west_request();
    wait_sample_ack(1'b1, 40, "west stop with commands waiting");
    sample_clock_mode = CLOCK_HALT;
    ring_write(ADDR_COMMAND, SMP_STOP);
    ring_stop_flag = 1;
    ring_write(ADDR_COMMAND, SMP_RESTART);
    ring_write(ADDR_CONTROL, control_copy ^ 3'd2);
    ring_write(ADDR_STEP, STEP_MIN + 32'h1234_5678);
    read_status(status);
    if ((status & (SMP_STOPPED | SMP_BUSY)) != (SMP_STOPPED | SMP_BUSY))
      fail($sformatf("STATUS %08h with a sample command waiting", status));
    check_config();
    sample_clock_mode = CLOCK_RUN;
    wait_sample_clocks(4);
    lower_west_request(0);
    wait_status(SMP_STOPPED | SMP_BUSY, SMP_STOPPED, "the waiting stop");
    expect_no_restart(100, "by a restart written while a stop waited");
    write_config(2, random_step());
    sample_restart();
    traffic(200, 300);

    // Frames sent while the ring is stopped are lost
    ring_event(CLOCK_RUN, 1);
    expect_forwarded(8'h03, 1'b1, ADDR_STEP, 32'h0);
    ring_write(ADDR_CONTROL, 32'h6);
    ring_expect(ADDR_CONTROL, 32'h6);
    control_copy = 3'd6;

    // Back-to-back reads of changing registers
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      if (status != 32'h0)
        fail($sformatf("STATUS %08h while both domains run", status));
    end
    expect_progress(progress_clocks(loaded_decim));
  endtask

  // ==========================================================================
  // test=ring_open
  // ==========================================================================

  // Returns just after the edge at which ring_stop_ack falls
  task automatic wait_ring_open(input string what);
    for (int i = 0; i < 40; i++) begin
      @(posedge clk_ring);
      #(1.0);
      if (ring_stop_ack === 1'b0)
        return;
    end
    fail($sformatf("ring_stop_ack not low within 40 clocks (%s)", what));
  endtask

  // One frame as the ring domain opens, after a ring stop or a ring reset.
  // Its bit 0 arrives at the second rising edge after ring_stop_ack falls,
  // or at the third with late set.
  task automatic first_frame(input bit by_reset, input bit late, input bit write);
    logic [2:0] field;

    if (by_reset) begin
      pulse_ring_reset(real'(random_range(30, 120)));
      wait_ring_open("a frame at the end of a ring reset");
    end else begin
      @(posedge clk_ring);
      ring_stop_req <= #(DRIVE_DELAY) 1'b1;
      wait_ring_ack(1'b1, 20, "ring stop before a frame at the restart");
      wait_ring_clocks(random_range(1, 6));
      ring_stop_req <= #(DRIVE_DELAY) 1'b0;
      wait_ring_open("a frame at the end of a ring stop");
    end
    if (late)
      wait_ring_clocks(1);

    if (write) begin
      field = control_copy + 3'(random_range(1, 7));
      ring_write(ADDR_CONTROL, {29'd0, field});
      control_copy = field;
      ring_expect(ADDR_CONTROL, {29'd0, control_copy});
    end else begin
      ring_expect(ADDR_ID, ID_VALUE);
    end
  endtask

  // A write or read of CONTROL whose bit at the second edge after
  // ring_stop_ack falls is the given position. A negative position puts
  // bit 0 that many edges after that edge.
  task automatic frame_at_stop_end(input int position, input bit write);
    logic [2:0]  field;
    logic [47:0] returned;
    int          start;

    @(posedge clk_ring);
    ring_stop_req <= #(DRIVE_DELAY) 1'b1;
    wait_ring_ack(1'b1, 20, "ring stop before a frame across its end");
    wait_ring_clocks(random_range(1, 4));
    field = control_copy + 3'(random_range(1, 7));

    // The request is first sampled low one edge after it is driven, and
    // the acknowledge falls one edge later
    start = 2 - position;
    if (start > 0) begin
      @(posedge clk_ring);
      ring_stop_req <= #(DRIVE_DELAY) 1'b0;
      repeat (start - 1) @(posedge clk_ring);
      ring_frame(8'h00, write, ADDR_CONTROL, {29'd0, field}, 1'b1, returned);
    end else begin
      fork
        ring_frame(8'h00, write, ADDR_CONTROL, {29'd0, field}, 1'b1, returned);
        begin
          do @(frame_bit); while (frame_bit_index != -start);
          ring_stop_req <= #(DRIVE_DELAY) 1'b0;
        end
      join
    end

    if (ring_open_marker !== (position >= 0) || ring_cut != (position >= 0))
      fail($sformatf("ring_stop_ack did not fall two edges after ring_stop_req was sampled low (bit %0d)",
                     position));
    if (!ring_cut) begin
      if (write)
        control_copy = field;
      if (returned !== {29'd0, control_copy, ADDR_CONTROL, write, 8'hFF})
        fail($sformatf("frame from bit 0 at the %0d edge after ring_stop_ack fell returned %012h",
                       1 - position, returned));
    end
    ring_expect(ADDR_CONTROL, {29'd0, control_copy});
  endtask

  // The same after rst_ring_n, with bit 0 sampled the given number of edges
  // after the second edge that follows the release
  int frames_lost_at_open = 0;
  int frames_handled_at_open = 0;

  task automatic frame_at_reset_end(input int start, input bit write);
    logic [2:0]  field;
    logic [47:0] returned;

    @(posedge clk_ring);
    ring_reset_at(real'(random_range(5, 45)), real'(random_range(30, 120)));
    field = 3'(random_range(1, 7));
    repeat (start) @(posedge clk_ring);
    ring_frame(8'h00, write, ADDR_CONTROL, {29'd0, field}, 1'b1, returned);
    wait_ring_open("a frame across the end of a ring reset");

    if (ring_cut) begin
      frames_lost_at_open++;
    end else begin
      frames_handled_at_open++;
      if (write)
        control_copy = field;
      if (returned !== {29'd0, control_copy, ADDR_CONTROL, write, 8'hFF})
        fail($sformatf("frame from the %0d edge after a ring reset returned %012h", start + 2, returned));
    end
    if (ring_cut != ring_open_marker)
      fail("a frame judged lost by ring_stop_ack does not run at the second edge after its fall");
    ring_expect(ADDR_CONTROL, {29'd0, control_copy});
  endtask

  task automatic run_ring_open();
    int positions [9] = '{47, 46, 24, 5, 2, 1, 0, -1, -2};

    for (int late = 0; late < 2; late++) begin
      first_frame(0, late[0], 1);
      first_frame(0, late[0], 0);
      first_frame(1, late[0], 1);
      first_frame(1, late[0], 0);
    end
    check_config();

    // Frames already running as the domain opens
    foreach (positions[i]) begin
      frame_at_stop_end(positions[i], 1);
      if (positions[i] >= 0 && positions[i] <= 2)
        frame_at_stop_end(positions[i], 0);
    end
    for (int start = 0; start < 8; start++) begin
      frame_at_reset_end(start, 1);
      if (start < 2)
        frame_at_reset_end(start, 0);
    end
    $display("ring_open: %0d frames lost and %0d handled across the end of a ring reset",
             frames_lost_at_open, frames_handled_at_open);
    if (frames_lost_at_open == 0 || frames_handled_at_open == 0)
      fail("frames across the end of a ring reset did not reach both sides of the opening edge");
    check_config();
  endtask

  // ==========================================================================
  // test=ring_close
  // ==========================================================================

  // A frame whose bit at the first edge that samples ring_stop_req high is
  // the given position. Above 47 the request rises after the frame. The
  // clock is disturbed in the stop.
  task automatic stop_at_bit(input int position, input clock_mode_t mode, input bit write,
                             input logic [6:0] address, input logic [31:0] data,
                             input logic [31:0] value);
    logic [47:0] returned;
    logic [47:0] forwarded;

    forwarded = {write ? data : value, address, write, 8'hFF};
    fork
      ring_frame(8'h00, write, address, data, 1'b1, returned);
      begin
        if (position <= 47) begin
          do @(frame_bit); while (frame_bit_index != position);
        end else begin
          @(frame_last_bit);
          wait_ring_clocks(position - 47);
        end
        ring_stop_req <= #(DRIVE_DELAY) 1'b1;
        wait_ring_ack(1'b1, 20, "ring stop in a frame");
        ring_clock_mode = mode;
        #(real'(random_range(200, 600)));
        ring_clock_mode = CLOCK_RUN;
        wait_ring_clocks(3);
        ring_stop_req <= #(DRIVE_DELAY) 1'b0;
        wait_ring_ack(1'b0, 20, "ring restart after a stop in a frame");
      end
    join
    wait_ring_clocks(3);

    // A cut frame leaves as far as its bit at the last gated edge
    if (position >= 47) begin
      if (returned !== forwarded)
        fail($sformatf("frame to %02h with its bit 47 %0d edges before the last gated edge returned %012h",
                       address, position - 47, returned));
    end else begin
      for (int i = 0; i <= position; i++)
        if (returned_bits[i] !== forwarded[i]) begin
          fail($sformatf("frame to %02h cut after bit %0d left with bit %0d wrong", address, position, i));
          break;
        end
    end
  endtask

  task automatic run_ring_close();
    int          cuts [9] = '{0, 1, 7, 8, 15, 16, 31, 45, 46};
    logic [31:0] commands [4] = '{OUT_STOP, SMP_STOP, SMP_STOP, OUT_STOP};
    int          command_cuts [4] = '{46, 3, 46, 8};
    logic [2:0]  field;
    logic [31:0] step;
    logic [31:0] status;
    int          segments_before;

    source_valid_percent = 90;
    reconfigure(small_field(), random_step());
    wait_segment_running("the first restart");
    traffic(100, 200);

    // Configuration writes
    for (int late = 0; late < 3; late++) begin
      field = control_copy + 3'(random_range(1, 7));
      stop_at_bit(47 + late, (late == 1) ? CLOCK_RUNT : CLOCK_HALT, 1'b1, ADDR_CONTROL, {29'd0, field}, 0);
      control_copy = field;
      ring_expect(ADDR_CONTROL, {29'd0, control_copy});
    end
    field = (control_copy == 3'd1) ? 3'd2 : 3'd1;
    stop_at_bit(47, CLOCK_RUNT, 1'b1, ADDR_CONTROL, {29'd0, field}, 0);
    control_copy = field;
    step = random_step();
    stop_at_bit(47, CLOCK_HALT, 1'b1, ADDR_STEP, step, 0);
    step_copy = clamp_step(step);
    check_config();

    // Writes and a read cut before bit 47
    foreach (cuts[i]) begin
      field = control_copy + 3'(random_range(1, 7));
      stop_at_bit(cuts[i], i[0] ? CLOCK_RUNT : CLOCK_HALT, 1'b1, ADDR_CONTROL, {29'd0, field}, 0);
      ring_expect(ADDR_CONTROL, {29'd0, control_copy});
    end
    stop_at_bit(20, CLOCK_HALT, 1'b1, ADDR_STEP, random_step(), 0);
    stop_at_bit(46, CLOCK_RUNT, 1'b1, ADDR_STEP, random_step(), 0);
    stop_at_bit(30, CLOCK_HALT, 1'b0, ADDR_ID, $urandom, ID_VALUE);
    check_config();

    // Cut commands to both running domains
    foreach (commands[i]) begin
      segments_before = segments.size();
      stop_at_bit(command_cuts[i], i[0] ? CLOCK_RUNT : CLOCK_HALT, 1'b1, ADDR_COMMAND, commands[i], 0);
      traffic(40, 80);
      read_status(status);
      if (status != 32'h0 || segments.size() != segments_before || smp_stop_ack !== 1'b0)
        fail($sformatf("command %0h cut after bit %0d took effect (STATUS %08h)", commands[i],
                       command_cuts[i], status));
    end

    // Output stop command
    out_stop_window = 1;
    stop_at_bit(47, CLOCK_HALT, 1'b1, ADDR_COMMAND, OUT_STOP, 0);
    wait_status(OUT_STOPPED | OUT_BUSY, OUT_STOPPED, "an output stop written as the ring stopped");
    out_stopped_confirmed = 1;
    traffic(100, 200);
    output_restart();

    // The sample domain loads the values written at the stops
    sample_stop();
    sample_restart();
    wait_segment_running("a restart with the values written at ring stops");
    traffic(200, 300);
    expect_progress(progress_clocks(loaded_decim));
  endtask

  // ==========================================================================
  // test=ring_reset
  // ==========================================================================

  // pulse_ring_reset at an exact time
  task automatic ring_reset_at(input real delay_ns, input real width_ns);
    #(delay_ns);
    ring_reset_start_ps = now_ps();
    rst_ring_n = 1'b0;
    ring_reset_seen = 1;
    ring_cut = 1;
    ring_drive_live <= 1'b0;
    returned_frames.delete();
    control_copy = '0;
    step_copy = STEP_MIN;
    #(width_ns);
    rst_ring_n = 1'b1;
  endtask

  // The ring raises a command's request one clock after the edge of its
  // bit 47. The ring reset asserts the given time after that edge.
  task automatic command_with_reset(input logic [31:0] command, input real delay_ns);
    fork
      ring_write(ADDR_COMMAND, command);
      begin
        @(frame_last_bit);
        wait_ring_clocks(2);
        ring_reset_at(delay_ns, real'(random_range(20, 200)));
      end
    join
    wait_ring_ack(1'b0, 20, "ring restart after a reset at a command");
    wait_ring_clocks(12);
  endtask

  task automatic run_ring_reset();
    logic [31:0] status;
    int          segments_before;
    int          committed = 0;
    int          cancelled = 0;
    int          discard;
    int          overflow;
    int          gaps_before;

    source_valid_percent = 90;
    reconfigure(small_field(), random_step());
    wait_segment_running("the first restart");
    traffic(200, 300);

    // Output restart to the running output domain
    for (real delay = 24.3; delay < 113.0; delay += 4.0) begin
      command_with_reset(OUT_RESTART, delay);
      read_status(status);
      if (status != 32'h0)
        fail($sformatf("STATUS %08h after a ring reset %0.1f ns into an output restart of the running domain",
                       status, delay));
      traffic(20, 60);
    end
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);

    // Sample restart to the running sample domain
    for (real delay = 12.3; delay < 85.0; delay += 4.0) begin
      segments_before = segments.size();
      command_with_reset(SMP_RESTART, delay);
      read_status(status);
      if (status != 32'h0 || segments.size() != segments_before || smp_stop_ack !== 1'b0)
        fail($sformatf("sample domain stopped by a ring reset %0.1f ns into a restart (STATUS %08h)",
                       delay, status));
      traffic(20, 60);
    end
    expect_progress(progress_clocks(loaded_decim));

    // Sample restart to the stopped sample domain after new settings. The
    // domain either stays stopped or runs with them, never with reset values.
    for (real delay = 12.3; delay < 85.0; delay += 6.0) begin
      if (!ring_stop_flag)
        sample_stop();

      // Neither value is a reset value, so a restart on those shows in the words
      write_config(random_range(1, 2), random_step() | 32'h1);
      loaded_decim = control_copy;
      loaded_step = step_copy;
      command_with_reset(SMP_RESTART, delay);
      wait_sample_clocks(20);
      if (smp_stop_ack === 1'b0) begin
        committed++;
        ring_stop_flag = 0;
        wait_segment_running("a restart at a ring reset");
        traffic(100, 200);
        expect_progress(progress_clocks(loaded_decim));
      end else begin
        cancelled++;
        expect_no_restart(60, $sformatf("after a ring reset %0.1f ns into its restart command", delay));
      end
      read_status(status);
      if (status != (ring_stop_flag ? SMP_STOPPED : 32'h0))
        fail($sformatf("STATUS %08h after a ring reset %0.1f ns into a sample restart", status, delay));
    end
    $display("ring_reset: %0d sample restarts committed, %0d cancelled by the ring reset", committed,
             cancelled);
    if (ring_stop_flag) begin
      write_config(small_field(), random_step());
      sample_restart();
    end
    traffic(200, 300);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);

    // Sample stop to the running sample domain. The stop either commits and
    // stands or has no effect, and the output domain runs on.
    committed = 0;
    cancelled = 0;
    for (real delay = 12.3; delay < 85.0; delay += 6.0) begin
      segments_before = segments.size();
      command_with_reset(SMP_STOP, delay);
      wait_sample_clocks(20);
      read_status(status);
      if (smp_stop_ack === 1'b1) begin
        committed++;
        ring_stop_flag = 1;
        if (status != SMP_STOPPED || segments.size() != segments_before || current_segment != null)
          fail($sformatf("sample stop committed at a ring reset %0.1f ns in, with STATUS %08h", delay, status));
        expect_no_restart(60, $sformatf("after a stop committed at a ring reset %0.1f ns in", delay));
        write_config(random_range(1, 2), random_step());
        sample_restart();
        wait_segment_running("a restart after a stop at a ring reset");
        traffic(60, 120);
      end else begin
        cancelled++;
        if (status != 32'h0 || segments.size() != segments_before || current_segment == null)
          fail($sformatf("sample stop cancelled by a ring reset %0.1f ns in, with STATUS %08h", delay, status));
        traffic(20, 60);
      end
    end
    $display("ring_reset: %0d sample stops committed, %0d cancelled by the ring reset", committed, cancelled);
    if (committed == 0 || cancelled == 0)
      fail("ring resets across sample stop commands gave one outcome only");
    expect_progress(progress_clocks(loaded_decim));

    // Output stop to the running output domain. A cancelled stop must lose
    // no word.
    committed = 0;
    cancelled = 0;
    for (real delay = 24.3; delay < 113.0; delay += 8.0) begin
      segments_before = segments.size();
      gaps_before = gap_words;
      out_stop_window = 1;
      command_with_reset(OUT_STOP, delay);
      wait_out_clocks(20);
      read_status(status);
      if (status[1]) begin
        committed++;
        out_stopped_confirmed = 1;
        if (status != OUT_STOPPED || segments.size() != segments_before)
          fail($sformatf("output stop committed at a ring reset %0.1f ns in, with STATUS %08h", delay, status));
        traffic(60, 120);
        read_status(status);
        if (status != OUT_STOPPED)
          fail($sformatf("output stop committed at a ring reset %0.1f ns in, then STATUS %08h", delay, status));
        output_restart();
      end else begin
        cancelled++;
        out_stop_window = 0;
        traffic(20, 60);
        if (status != 32'h0 || segments.size() != segments_before || gap_words != gaps_before)
          fail($sformatf("output stop cancelled by a ring reset %0.1f ns in, with STATUS %08h and %0d words lost",
                         delay, status, gap_words - gaps_before));
      end
    end
    $display("ring_reset: %0d output stops committed, %0d cancelled by the ring reset", committed, cancelled);
    if (committed == 0 || cancelled == 0)
      fail("ring resets across output stop commands gave one outcome only");
    traffic(200, 300);
    expect_progress(progress_clocks(loaded_decim));
    check_counters(discard, overflow);
  endtask

  // ==========================================================================
  // test=ring_hold
  // ==========================================================================

  // Sweep offsets count clk_sample edges from edge t, the first edge at which
  // the target's synchronizer shows a command's request. The last offset
  // raises the west request long after the command's handshake has ended.
  localparam int HOLD_LATE = 40;

  int hold_committed = 0;
  int hold_voided    = 0;
  int hold_dropped   = 0;

  // The ring raises the request one clk_ring edge after the edge of bit 47.
  // The synchronizer takes the next two clk_sample edges, so edge t is the
  // third. The west request is driven after edge t + offset - 1, so it is
  // first sampled at t + offset.
  //
  // The rise is counted from the edge time that ring_frame records, because
  // the simulator may hold that task for its delayed drives before
  // frame_last_bit fires. A clk_sample edge in the same time step as the rise
  // may or may not see it, since nothing orders the two clocks' events, so
  // edge t is then either the one counted here or the next.
  task automatic west_request_at(input int offset, output real raised_ns, output bit stopped,
                                 output bit ambiguous);
    longint request_ps;
    longint first_ps;
    int     edges;

    @(frame_last_bit);
    request_ps = frame_last_edge_ps + 2 * longint'(RING_PERIOD_PS);
    @(posedge clk_sample);
    first_ps = now_ps();
    edges = 0;
    while (first_ps + longint'(edges) * sample_period_ps < request_ps)
      edges++;
    ambiguous = (first_ps + longint'(edges) * sample_period_ps == request_ps);
    repeat (edges + 1 + offset) @(posedge clk_sample);

    raised_ns = real'(now_ps() - request_ps + RING_PERIOD_PS) / 1000.0 + DRIVE_DELAY;
    smp_stop_req <= #(DRIVE_DELAY) 1'b1;
    west_request = 1;

    // Acknowledge after edge t + offset - 1
    #(DRIVE_DELAY);
    stopped = (smp_stop_ack === 1'b1);
  endtask

  // Mismatch at the ports for a west request first sampled at edge t + offset,
  // or an empty string. The domain runs before each point, so a stop committed
  // at t + 3 raises smp_stop_ack after edge t + 5, and a committed restart
  // shows nothing there.
  function automatic string hold_mismatch(input bit restart, input int offset, input bit held,
                                          input bit stopped);
    if (offset <= 3 && (held || (stopped && !restart)))
      return "command committed after a west stop that reached it first";
    if (offset > 3 && offset < 6 && !held)
      return "SMP_BUSY low after a commit held by the west stop";
    if (stopped != (!restart && offset >= 6))
      return $sformatf("smp_stop_ack %b as the west request rose", stopped);
    return "";
  endfunction

  // A command, a west stop whose first high sample is at t + offset, a ring
  // reset in the stop, and a restart with a new setting before the request
  // falls
  task automatic hold_point(input logic [31:0] command, input int offset);
    string       point;
    string       mismatch;
    string       outcome;
    string       reading;
    bit          restart;
    bit          stopped;
    bit          ambiguous;
    bit          late_fits;
    int          effective;
    real         raised_ns;
    logic [31:0] status;
    int          field;
    logic [31:0] step;

    restart = (command == SMP_RESTART);
    if (restart)
      write_config((loaded_decim + 1) % 3, random_step());
    field = (control_copy + random_range(1, 2)) % 3;
    step = random_step();

    fork
      ring_write(ADDR_COMMAND, command);
      west_request_at(offset, raised_ns, stopped, ambiguous);
    join
    point = $sformatf("%s with the west request at t%s%0d, %0.1f ns after bit 47",
                      restart ? "restart" : "stop", (offset < 0) ? "" : "+", offset, raised_ns);
    wait_sample_ack(1'b1, 40, point);

    // Ring reset in the west stop
    wait_sample_clocks(random_range(2, 10));
    pulse_ring_reset(real'(random_range(20, 200)));
    wait_ring_ack(1'b0, 20, "ring restart after a reset in a west stop");
    wait_ring_clocks(3);
    read_status(status);
    if ((status & ~SMP_BUSY) != SMP_STOPPED)
      fail($sformatf("STATUS %08h after the ring reset (%s)", status, point));

    // A command committed at t + 3 holds its acknowledge through the stop, so
    // SMP_BUSY stays high while the hold began inside the handshake. Where
    // edge t may be one later, either reading of the offset is accepted.
    mismatch = hold_mismatch(restart, offset, status[2], stopped);
    late_fits = ambiguous && (hold_mismatch(restart, offset - 1, status[2], stopped) == "");
    effective = (mismatch != "" && late_fits) ? offset - 1 : offset;
    if (mismatch != "" && !late_fits)
      fail($sformatf("%s (%s)", mismatch, point));
    if (effective >= 4)
      outcome = status[2] ? "committed" : "committed, handshake ended before the stop";
    else if (effective > 0)
      outcome = "captured and voided";
    else
      outcome = "not captured";
    if (!ambiguous)
      reading = "";
    else if (mismatch == "" && late_fits)
      reading = " (request rose at a clk_sample edge, either edge t fits)";
    else if (effective != offset)
      reading = " (request rose at a clk_sample edge, edge t was the next one)";
    else
      reading = " (request rose at a clk_sample edge, edge t was the one counted)";
    $display("ring_hold: %s: command %s%s", point, outcome, reading);

    // A second command is ignored while the first is in flight, so the
    // restart follows its handshake
    if (status[2]) begin
      ring_stop_flag = !restart;
      lower_west_request(restart);
      wait_status(SMP_STOPPED | SMP_BUSY, restart ? 32'h0 : SMP_STOPPED, $sformatf("the end of the command (%s)", point));
      reconfigure(field, step);
    end else begin
      write_config(field, step);
      loaded_decim = control_copy;
      loaded_step = step_copy;
      ring_write(ADDR_COMMAND, SMP_RESTART);
      ring_stop_flag = 0;
      read_status(status);
      if (status != (SMP_STOPPED | SMP_BUSY))
        fail($sformatf("STATUS %08h with the new restart waiting for the west request (%s)", status, point));
      lower_west_request(0);
      wait_status(SMP_STOPPED | SMP_BUSY, 0, $sformatf("the new restart (%s)", point));
    end
    wait_segment_running(point);
    traffic(60, 120);
    expect_progress(progress_clocks(loaded_decim));
    read_status(status);
    if (status != 32'h0)
      fail($sformatf("STATUS %08h after the new restart (%s)", status, point));

    if (effective >= 4)
      hold_committed++;
    else if (effective > 0)
      hold_voided++;
    else
      hold_dropped++;
  endtask

  task automatic run_ring_hold();
    int          offsets [15] = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 11, 14, 17, 20, HOLD_LATE};
    logic [31:0] commands [2] = '{SMP_STOP, SMP_RESTART};
    int          discard;
    int          overflow;

    source_valid_percent = 90;
    reconfigure(small_field(), random_step());
    wait_segment_running("the first restart");
    traffic(200, 300);

    foreach (commands[c]) begin
      hold_committed = 0;
      hold_voided = 0;
      hold_dropped = 0;
      foreach (offsets[i]) begin
        hold_point(commands[c], offsets[i]);
        traffic(20, 60);
      end
      $display("ring_hold: %s: %0d committed, %0d captured and voided, %0d not captured",
               (commands[c] == SMP_RESTART) ? "restart" : "stop", hold_committed, hold_voided,
               hold_dropped);
      if (hold_voided == 0 || hold_committed == 0)
        fail("west stops across the command gave no voided capture or no commit");
    end
    check_counters(discard, overflow);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period_argument;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 1;
    if (!$value$plusargs("period_ns=%f", period_argument))
      period_argument = 12.121;
    sample_period_ps = $rtoi(period_argument * 1000.0 + 0.5);
    void'($urandom(seed));
    $display("test=%s seed=%0d sample period %0d ps", test_name, seed, sample_period_ps);

    power_up();
    case (test_name)
      "workload":     run_workload();
      "settings":     run_settings();
      "stops":        run_stops();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "ring_open":    run_ring_open();
      "ring_close":   run_ring_close();
      "ring_reset":   run_ring_reset();
      "ring_hold":    run_ring_hold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d segments, %0d words delivered, %0d missing in gaps, %0.1f us simulated",
             segments.size(), delivered_words, gap_words, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
