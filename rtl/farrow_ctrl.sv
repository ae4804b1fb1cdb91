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
  // Sample window
  // ==========================================================================

  // Entry 0 is the newest sample received
  logic [1:0]  transfer_count;
  logic [15:0] window      [5];
  logic [15:0] window_next [5];

  always_comb begin
    if (in_count[1]) begin
      window_next[0] = in_data[31:16];
      window_next[1] = in_data[15:0];
      for (int i = 2; i < 5; i++)
        window_next[i] = window[i - 2];
    end else if (in_count[0]) begin
      window_next[0] = in_data[15:0];
      for (int i = 1; i < 5; i++)
        window_next[i] = window[i - 1];
    end else begin
      for (int i = 0; i < 5; i++)
        window_next[i] = window[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_count <= '0;
      for (int i = 0; i < 5; i++)
        window[i] <= '0;
    end else if (flush) begin
      transfer_count <= '0;
      for (int i = 0; i < 5; i++)
        window[i] <= '0;
    end else begin
      transfer_count <= in_count;
      for (int i = 0; i < 5; i++)
        window[i] <= window_next[i];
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
  logic [1:0]        integer_next;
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

  always_comb begin
    if (emit_second)
      integer_next = third_integer[1:0];
    else if (emit_first)
      integer_next = second_integer[1:0];
    else
      integer_next = first_integer[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_integer <= 2'd2;
    else if (flush)
      next_integer <= 2'd2;
    else
      next_integer <= integer_next;
  end

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  // The first output's newest sample is window entry 0 or 1, the second
  // output's is always entry 0. The first lane's taps are chosen from the
  // next window and position and registered, so that no multiplexer sits
  // between this register and the lane's adders.
  logic        first_offset_next;
  logic [15:0] first_taps [4];

  assign first_offset_next = ~(integer_next[0] ^ in_count[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        first_taps[i] <= '0;
    end else if (flush) begin
      for (int i = 0; i < 4; i++)
        first_taps[i] <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        first_taps[i] <= first_offset_next ? window_next[i + 1] : window_next[i];
    end
  end

  assign lane_valid = {emit_second, emit_first};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_taps[16*(3 - i) +: 16]      = first_taps[i];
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

  // Every multiplier array and every carry-propagate add takes a stage of
  // its own. After a flush the first two phases reach the buffer on the
  // seventh clock. The halfbands deliver no sample for six clocks and an
  // output needs three samples, so the phases still arrive a clock early.
  logic [5:0]  stage_valid;
  logic [17:0] mu      [2];
  logic [1:0]  delta_1 [2];
  logic [15:0] a1_6    [2];
  logic [15:0] a2_6    [2];
  logic [15:0] a3_6    [2];
  logic [1:0]  delta_6 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else if (flush)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[4:0], 1'b1};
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
    logic [33:0] a1_sum;
    logic [33:0] a1_carry;
    logic [35:0] square_sum_2;
    logic [35:0] square_carry_2;
    logic [33:0] a1_sum_2;
    logic [33:0] a1_carry_2;
    logic [17:0] mu_2;
    logic [1:0]  delta_2;
    logic [36:0] square_total;
    logic [34:0] a1_total;
    logic [17:0] square_3;
    logic [15:0] a1_3;
    logic [17:0] mu_3;
    logic [1:0]  delta_3;
    logic [35:0] cube_sum;
    logic [35:0] cube_carry;
    logic [33:0] a2_sum;
    logic [33:0] a2_carry;
    logic [35:0] cube_sum_4;
    logic [35:0] cube_carry_4;
    logic [33:0] a2_sum_4;
    logic [33:0] a2_carry_4;
    logic [15:0] a1_4;
    logic [1:0]  delta_4;
    logic [36:0] cube_total;
    logic [34:0] a2_total;
    logic [17:0] cube_5;
    logic [15:0] a2_5;
    logic [15:0] a1_5;
    logic [1:0]  delta_5;
    logic [33:0] a3_sum;
    logic [33:0] a3_carry;
    logic [33:0] a3_sum_6;
    logic [33:0] a3_carry_6;
    logic [34:0] a3_total;

    // Stage 2: mu squared and a1 arrays
    carry_save_squarer #(
      .A_WIDTH (18)
    ) u_square (
      .a     (mu[s]),
      .sum   (square_sum),
      .carry (square_carry)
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square_sum_2   <= '0;
        square_carry_2 <= '0;
        a1_sum_2       <= '0;
        a1_carry_2     <= '0;
        mu_2           <= '0;
        delta_2        <= '0;
      end else if (advance) begin
        square_sum_2   <= square_sum;
        square_carry_2 <= square_carry;
        a1_sum_2       <= a1_sum;
        a1_carry_2     <= a1_carry;
        mu_2           <= mu[s];
        delta_2        <= delta_1[s];
      end
    end

    // Stage 3: mu squared and a1
    prefix_adder #(
      .WIDTH (36)
    ) u_square_adder (
      .a   (square_sum_2),
      .b   (square_carry_2),
      .sum (square_total)
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_a1_adder (
      .a   (a1_sum_2),
      .b   (a1_carry_2),
      .sum (a1_total)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square_3 <= '0;
        a1_3     <= '0;
        mu_3     <= '0;
        delta_3  <= '0;
      end else if (advance) begin
        square_3 <= square_total[35:18];
        a1_3     <= a1_total[33:18];
        mu_3     <= mu_2;
        delta_3  <= delta_2;
      end
    end

    // Stage 4: mu cubed and a2 arrays
    carry_save_multiplier #(
      .A_WIDTH  (18),
      .B_WIDTH  (18),
      .A_SIGNED (1'b0)
    ) u_cube (
      .a     (square_3),
      .b     (mu_3),
      .sum   (cube_sum),
      .carry (cube_carry)
    );

    constant_multiplier #(
      .A_WIDTH  (18),
      .C_WIDTH  (16),
      .CONSTANT (K6)
    ) u_a2 (
      .a     (square_3),
      .sum   (a2_sum),
      .carry (a2_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cube_sum_4   <= '0;
        cube_carry_4 <= '0;
        a2_sum_4     <= '0;
        a2_carry_4   <= '0;
        a1_4         <= '0;
        delta_4      <= '0;
      end else if (advance) begin
        cube_sum_4   <= cube_sum;
        cube_carry_4 <= cube_carry;
        a2_sum_4     <= a2_sum;
        a2_carry_4   <= a2_carry;
        a1_4         <= a1_3;
        delta_4      <= delta_3;
      end
    end

    // Stage 5: mu cubed and a2
    prefix_adder #(
      .WIDTH (36)
    ) u_cube_adder (
      .a   (cube_sum_4),
      .b   (cube_carry_4),
      .sum (cube_total)
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_a2_adder (
      .a   (a2_sum_4),
      .b   (a2_carry_4),
      .sum (a2_total)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cube_5  <= '0;
        a2_5    <= '0;
        a1_5    <= '0;
        delta_5 <= '0;
      end else if (advance) begin
        cube_5  <= cube_total[35:18];
        a2_5    <= a2_total[33:18];
        a1_5    <= a1_4;
        delta_5 <= delta_4;
      end
    end

    // Stage 6: a3 array
    constant_multiplier #(
      .A_WIDTH  (18),
      .C_WIDTH  (16),
      .CONSTANT (K6)
    ) u_a3 (
      .a     (cube_5),
      .sum   (a3_sum),
      .carry (a3_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a3_sum_6   <= '0;
        a3_carry_6 <= '0;
        a1_6[s]    <= '0;
        a2_6[s]    <= '0;
        delta_6[s] <= '0;
      end else if (advance) begin
        a3_sum_6   <= a3_sum;
        a3_carry_6 <= a3_carry;
        a1_6[s]    <= a1_5;
        a2_6[s]    <= a2_5;
        delta_6[s] <= delta_5;
      end
    end

    // a3 on the way into the buffer
    prefix_adder #(
      .WIDTH (34)
    ) u_a3_adder (
      .a   (a3_sum_6),
      .b   (a3_carry_6),
      .sum (a3_total)
    );

    assign a3_6[s] = a3_total[33:18];
  end

  // ==========================================================================
  // Buffer write and read
  // ==========================================================================

  assign push = advance & stage_valid[5];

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
        buffer_a1[{write_half, s[0]}]    <= a1_6[s];
        buffer_a2[{write_half, s[0]}]    <= a2_6[s];
        buffer_a3[{write_half, s[0]}]    <= a3_6[s];
        buffer_delta[{write_half, s[0]}] <= delta_6[s];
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
