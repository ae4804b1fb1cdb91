// ----------------------------------------------------------------------------
// farrow_ctrl.sv  Farrow window, phase accumulator and phase pipeline
// ----------------------------------------------------------------------------

module farrow_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [1:0]   in_count,
  input  logic [31:0]  in_data,
  input  logic [31:0]  step,
  output logic [1:0]   lane_valid,
  output logic [127:0] lane_taps,
  output logic [35:0]  lane_a1,
  output logic [35:0]  lane_a2,
  output logic [35:0]  lane_a3
);

  // 2^18 / 6, rounded
  localparam int K6 = 43691;

  // ==========================================================================
  // Transfer register
  // ==========================================================================

  logic [1:0]  transfer_count;
  logic [31:0] transfer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_count <= '0;
      transfer_data  <= '0;
    end else begin
      transfer_count <= flush ? 2'd0 : in_count;
      transfer_data  <= in_data;
    end
  end

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Entry 0 is the newest sample received
  logic [15:0] history [4];
  logic [15:0] window  [5];

  always_comb begin
    if (transfer_count[1]) begin
      window[0] = transfer_data[31:16];
      window[1] = transfer_data[15:0];
      window[2] = history[0];
      window[3] = history[1];
      window[4] = history[2];
    end else begin
      window[0] = transfer_data[15:0];
      window[1] = history[0];
      window[2] = history[1];
      window[3] = history[2];
      window[4] = history[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        history[i] <= '0;
    end else if (flush) begin
      for (int i = 0; i < 4; i++)
        history[i] <= '0;
    end else if (transfer_count != 2'd0) begin
      for (int i = 0; i < 4; i++)
        history[i] <= window[i];
    end
  end

  // ==========================================================================
  // Phase buffer
  // ==========================================================================

  // Positions depend only on the output count, so the phase pipeline runs
  // ahead of the data by output index and parks the phases of the next four
  // outputs here. They are read two at a time from read_pointer. Entry delta
  // is the distance in samples to the base sample of the output after it.
  logic [15:0] buffer_a1    [4];
  logic [15:0] buffer_a2    [4];
  logic [15:0] buffer_a3    [4];
  logic [1:0]  buffer_delta [4];
  logic [1:0]  read_pointer;
  logic [1:0]  read_next;
  logic        write_half;
  logic [2:0]  occupancy;

  assign read_next = read_pointer + 2'd1;

  // ==========================================================================
  // Output position loop
  // ==========================================================================

  // next_integer is the integer part of the next output's position, counted
  // from the second newest sample received. The output is complete once it
  // falls below zero.
  logic [1:0]        next_integer;
  logic signed [2:0] first_integer;
  logic signed [2:0] second_integer;
  logic signed [2:0] third_integer;
  logic              emit_first;
  logic              emit_second;
  logic [1:0]        taken;

  assign first_integer  = $signed({1'b0, next_integer}) - $signed({1'b0, transfer_count});
  assign emit_first     = first_integer[2];
  assign second_integer = first_integer + $signed({1'b0, buffer_delta[read_pointer]});
  assign emit_second    = emit_first & second_integer[2];
  assign third_integer  = second_integer + $signed({1'b0, buffer_delta[read_next]});
  assign taken          = {1'b0, emit_first} + {1'b0, emit_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_integer <= 2'd2;
    else if (flush)
      next_integer <= 2'd2;
    else if (emit_second)
      next_integer <= third_integer[1:0];
    else if (emit_first)
      next_integer <= second_integer[1:0];
    else
      next_integer <= first_integer[1:0];
  end

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  // The first output's newest sample is window entry 0 or 1, the second
  // output's is always entry 0
  logic first_offset;

  assign first_offset = ~first_integer[0];
  assign lane_valid   = {emit_second, emit_first};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_taps[16*(3 - i) +: 16]      = first_offset ? window[i + 1] : window[i];
      lane_taps[64 + 16*(3 - i) +: 16] = window[i];
    end
  end

  assign lane_a1 = {2'b00, buffer_a1[read_next], 2'b00, buffer_a1[read_pointer]};
  assign lane_a2 = {2'b00, buffer_a2[read_next], 2'b00, buffer_a2[read_pointer]};
  assign lane_a3 = {2'b00, buffer_a3[read_next], 2'b00, buffer_a3[read_pointer]};

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  // The phase pipeline moves on when the buffer will have room for a pair.
  // The accumulator holds the fraction of the first position of the next
  // pair, and the integer parts leave it as deltas. They are taken modulo 4,
  // which holds every delta from 1 to 2.
  logic [2:0]  remaining;
  logic        advance;
  logic        push;
  logic [29:0] accumulator;
  logic [32:0] first_sum;
  logic [32:0] second_sum;

  assign remaining = occupancy - {1'b0, taken};
  assign advance   = remaining <= 3'd2;

  prefix_adder #(
    .WIDTH (32)
  ) u_first_adder (
    .a   ({2'b00, accumulator}),
    .b   (step),
    .sum (first_sum)
  );

  prefix_adder #(
    .WIDTH (32)
  ) u_second_adder (
    .a   ({2'b00, accumulator}),
    .b   ({step[30:0], 1'b0}),
    .sum (second_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else if (flush)
      accumulator <= '0;
    else if (advance)
      accumulator <= second_sum[29:0];
  end

  // ==========================================================================
  // Phase pipeline
  // ==========================================================================

  logic [2:0]  stage_valid;
  logic [17:0] mu      [2];
  logic [1:0]  delta_1 [2];
  logic [15:0] a1_3    [2];
  logic [15:0] a2_3    [2];
  logic [15:0] a3_3    [2];
  logic [1:0]  delta_3 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else if (flush)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[1:0], 1'b1};
  end

  // Stage 1: fractions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        mu[s]      <= '0;
        delta_1[s] <= '0;
      end
    end else if (advance) begin
      mu[0]      <= accumulator[29:12];
      mu[1]      <= first_sum[29:12];
      delta_1[0] <= first_sum[31:30];
      delta_1[1] <= second_sum[31:30] - first_sum[31:30];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [35:0] square_sum;
    logic [35:0] square_carry;
    logic [36:0] square_total;
    logic [33:0] a1_sum;
    logic [33:0] a1_carry;
    logic [34:0] a1_total;
    logic [17:0] square;
    logic [15:0] a1_2;
    logic [17:0] mu_2;
    logic [1:0]  delta_2;
    logic [35:0] cube_sum;
    logic [35:0] cube_carry;
    logic [36:0] cube_total;
    logic [33:0] a2_sum;
    logic [33:0] a2_carry;
    logic [34:0] a2_total;
    logic [17:0] cube;
    logic [33:0] a3_sum;
    logic [33:0] a3_carry;
    logic [34:0] a3_total;

    // Stage 2: mu squared and a1
    carry_save_squarer #(
      .A_WIDTH (18)
    ) u_square (
      .a     (mu[s]),
      .sum   (square_sum),
      .carry (square_carry)
    );

    prefix_adder #(
      .WIDTH (36)
    ) u_square_adder (
      .a   (square_sum),
      .b   (square_carry),
      .sum (square_total)
    );

    constant_multiplier #(
      .A_WIDTH  (18),
      .C_WIDTH  (16),
      .CONSTANT (K6)
    ) u_a1 (
      .a     (mu[s]),
      .sum   (a1_sum),
      .carry (a1_carry)
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_a1_adder (
      .a   (a1_sum),
      .b   (a1_carry),
      .sum (a1_total)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square  <= '0;
        a1_2    <= '0;
        mu_2    <= '0;
        delta_2 <= '0;
      end else if (advance) begin
        square  <= square_total[35:18];
        a1_2    <= a1_total[33:18];
        mu_2    <= mu[s];
        delta_2 <= delta_1[s];
      end
    end

    // Stage 3: mu cubed and a2
    carry_save_multiplier #(
      .A_WIDTH  (18),
      .B_WIDTH  (18),
      .A_SIGNED (1'b0)
    ) u_cube (
      .a     (square),
      .b     (mu_2),
      .sum   (cube_sum),
      .carry (cube_carry)
    );

    prefix_adder #(
      .WIDTH (36)
    ) u_cube_adder (
      .a   (cube_sum),
      .b   (cube_carry),
      .sum (cube_total)
    );

    constant_multiplier #(
      .A_WIDTH  (18),
      .C_WIDTH  (16),
      .CONSTANT (K6)
    ) u_a2 (
      .a     (square),
      .sum   (a2_sum),
      .carry (a2_carry)
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_a2_adder (
      .a   (a2_sum),
      .b   (a2_carry),
      .sum (a2_total)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cube       <= '0;
        a1_3[s]    <= '0;
        a2_3[s]    <= '0;
        delta_3[s] <= '0;
      end else if (advance) begin
        cube       <= cube_total[35:18];
        a1_3[s]    <= a1_2;
        a2_3[s]    <= a2_total[33:18];
        delta_3[s] <= delta_2;
      end
    end

    // a3 on the way into the buffer
    constant_multiplier #(
      .A_WIDTH  (18),
      .C_WIDTH  (16),
      .CONSTANT (K6)
    ) u_a3 (
      .a     (cube),
      .sum   (a3_sum),
      .carry (a3_carry)
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_a3_adder (
      .a   (a3_sum),
      .b   (a3_carry),
      .sum (a3_total)
    );

    assign a3_3[s] = a3_total[33:18];
  end

  // ==========================================================================
  // Buffer write and read
  // ==========================================================================

  assign push = advance & stage_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        buffer_a1[e]    <= '0;
        buffer_a2[e]    <= '0;
        buffer_a3[e]    <= '0;
        buffer_delta[e] <= '0;
      end
    end else if (push) begin
      for (int s = 0; s < 2; s++) begin
        buffer_a1[{write_half, s[0]}]    <= a1_3[s];
        buffer_a2[{write_half, s[0]}]    <= a2_3[s];
        buffer_a3[{write_half, s[0]}]    <= a3_3[s];
        buffer_delta[{write_half, s[0]}] <= delta_3[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_half   <= 1'b0;
      occupancy    <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_half   <= 1'b0;
      occupancy    <= '0;
    end else begin
      read_pointer <= read_pointer + taken;
      write_half   <= write_half ^ push;
      occupancy    <= remaining + (push ? 3'd2 : 3'd0);
    end
  end

  // Phases are ready ahead of the data
  assert property (@(posedge clk) disable iff (flush) occupancy >= {1'b0, taken});

endmodule
