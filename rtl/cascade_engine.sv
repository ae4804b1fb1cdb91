// ----------------------------------------------------------------------------
// cascade_engine.sv  Halving stages on one six-lane MAC array
// ----------------------------------------------------------------------------

module cascade_engine #(
  parameter int NUM_MULT = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [2:0]  stages,
  output logic        out_valid,
  output logic [15:0] out_data
);

  localparam int STAGES = 5;
  localparam int BANKS  = 6;

  // Slot kinds
  localparam logic [1:0] KIND_SHORT  = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  if (NUM_MULT != 6) begin : lane_count_check
    $fatal(1, "cascade_engine: NUM_MULT must be 6");
  end

  logic                     tick;
  logic [2:0]               last_stage;
  logic [4:0]               position_mask;
  logic [4:0]               plan_position;
  logic [2:0]               trailing_ones;
  logic [2:0]               owner;
  logic [STAGES-1:0]        write_clock;
  logic                     input_odd;

  logic [STAGES-1:0]        even_arrival;
  logic [STAGES-1:0]        odd_arrival;
  logic signed [15:0]       stage_sample [STAGES];
  logic [STAGES-1:0]        stage_last;
  logic [STAGES-1:0]        job_done;
  logic [STAGES-1:0]        first_done;
  logic [31:0]              stage_word [STAGES];
  logic [3:0]               stage_group [STAGES];
  logic [2:0]               stage_bank [STAGES];
  logic [STAGES-1:0]        stage_half;
  logic [STAGES-1:0]        stage_dirty;
  logic [3:0]               group_next [STAGES];
  logic [2:0]               bank_next [STAGES];
  logic [STAGES-1:0]        half_next;
  logic [4:0]               fill_next [STAGES];
  logic [STAGES-1:0]        dirty_next;
  logic [STAGES-1:0]        job_ready;
  logic [STAGES-1:0]        second_pending;
  logic signed [16:0]       centre_next [STAGES];
  logic signed [15:0]       centre_tail [STAGES];
  logic signed [15:0]       far_line [6];

  logic                     plan_valid;
  logic [1:0]               plan_kind;
  logic                     plan_last;
  logic [3:0]               plan_group;
  logic [2:0]               plan_bank;
  logic                     plan_half;
  logic [4:0]               plan_fill;
  logic                     plan_dirty;
  logic signed [16:0]       plan_centre;
  logic [2:0]               plan_rotation;
  logic [BANKS-1:0]         plan_zero;
  logic [BANKS-1:0]         plan_forward;
  logic [BANKS-1:0]         plan_request;
  logic [7:0]               plan_address [BANKS];

  logic [STAGES*8-1:0]      write_address;
  logic [STAGES*32-1:0]     write_data;
  logic [STAGES-1:0]        write_select [BANKS];
  logic [31:0]              forward_data;
  logic [31:0]              bank_read_data [BANKS];
  logic [31:0]              position_word [BANKS];
  logic signed [15:0]       near_sample [NUM_MULT];
  logic signed [15:0]       far_sample [NUM_MULT];
  logic signed [25:0]       product_high [NUM_MULT];
  logic signed [26:0]       product_low [NUM_MULT];
  logic signed [33:0]       product_total;
  logic signed [33:0]       addend;
  logic signed [33:0]       accumulate_next;

  // Pipeline state by step
  logic                     read_valid;
  logic [2:0]               read_stage;
  logic [1:0]               read_kind;
  logic                     read_last;
  logic                     read_odd;
  logic [2:0]               read_rotation;
  logic signed [16:0]       read_centre;
  logic                     capture_valid;
  logic [2:0]               capture_stage;
  logic [1:0]               capture_kind;
  logic                     capture_last;
  logic                     capture_odd;
  logic [2:0]               capture_rotation;
  logic signed [16:0]       capture_centre;
  logic                     select_valid;
  logic [2:0]               select_stage;
  logic [1:0]               select_kind;
  logic                     select_last;
  logic                     select_odd;
  logic [2:0]               select_rotation;
  logic signed [16:0]       select_centre;
  logic                     pair_valid;
  logic [2:0]               pair_stage;
  logic [1:0]               pair_kind;
  logic                     pair_last;
  logic                     pair_odd;
  logic signed [16:0]       pair_centre;
  logic                     product_valid;
  logic [2:0]               product_stage;
  logic [1:0]               product_kind;
  logic                     product_last;
  logic                     product_odd;
  logic signed [16:0]       product_centre;
  logic                     sum_valid;
  logic [2:0]               sum_stage;
  logic [1:0]               sum_kind;
  logic                     sum_last;
  logic                     sum_odd;
  logic signed [16:0]       sum_centre;
  logic signed [33:0]       lane_sum;
  logic                     accumulate_valid;
  logic [2:0]               accumulate_stage;
  logic                     accumulate_last;
  logic                     accumulate_odd;
  logic signed [16:0]       scaled;
  logic signed [33:0]       partial;
  logic                     result_valid;
  logic [2:0]               result_stage;
  logic                     result_last;
  logic                     result_odd;
  logic signed [15:0]       result_data;

  // Engine clock
  // The engine advances only on clocks that bring it a sample, so a stall
  // leaves every result unchanged.
  assign tick       = in_valid & ~flush & (stages != 3'd0);
  assign last_stage = (stages == 3'd0) ? 3'd0 : stages - 3'd1;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A frame has 2^L slots. A slot whose position has s trailing ones belongs
  // to stage index s, and positions 2^(L-1)-1 and 2^L-1 belong to the last
  // stage. Stage index s writes its bank word on the same positions
  // (2^s - 1 modulo 2^(s+1)), so no two stages write in one clock.
  assign position_mask = ~(5'b11111 << stages);

  always_comb begin
    casez (plan_position)
      5'b????0: trailing_ones = 3'd0;
      5'b???01: trailing_ones = 3'd1;
      5'b??011: trailing_ones = 3'd2;
      5'b?0111: trailing_ones = 3'd3;
      5'b01111: trailing_ones = 3'd4;
      default:  trailing_ones = 3'd5;
    endcase
  end

  assign owner = (trailing_ones >= last_stage) ? last_stage : trailing_ones;

  // The slot planned at the first tick after a flush is position 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_position <= 5'd1;
      write_clock   <= '0;
      input_odd     <= 1'b0;
    end else if (flush) begin
      plan_position <= 5'd1 & position_mask;
      write_clock   <= '0;
      input_odd     <= 1'b0;
    end else if (tick) begin
      plan_position <= (plan_position + 5'd1) & position_mask;
      input_odd     <= ~input_odd;
      for (int stage = 0; stage < STAGES; stage++) begin
        write_clock[stage] <= (trailing_ones == 3'(stage)) && (3'(stage) <= last_stage);
      end
    end
  end

  // ==========================================================================
  // Stage histories
  // ==========================================================================
  for (genvar stage = 0; stage < STAGES; stage++) begin : history
    if (stage == 0) begin : from_input
      assign even_arrival[stage] = ~input_odd;
      assign odd_arrival[stage]  = input_odd;
      assign stage_sample[stage] = in_data;
    end else begin : from_result
      assign even_arrival[stage] = result_valid & ~result_last & (result_stage == 3'(stage - 1)) & ~result_odd;
      assign odd_arrival[stage]  = result_valid & ~result_last & (result_stage == 3'(stage - 1)) & result_odd;
      assign stage_sample[stage] = result_data;
    end

    assign stage_last[stage] = (last_stage == 3'(stage));
    assign job_done[stage]   = plan_valid & (owner == 3'(stage)) & (plan_kind != KIND_FIRST);
    assign first_done[stage] = plan_valid & (owner == 3'(stage)) & (plan_kind == KIND_FIRST);

    cascade_stage u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .tick           (tick),
      .last           (stage_last[stage]),
      .even_arrival   (even_arrival[stage]),
      .odd_arrival    (odd_arrival[stage]),
      .sample         (stage_sample[stage]),
      .far_centre     (far_line[5]),
      .write_clock    (write_clock[stage]),
      .job_done       (job_done[stage]),
      .first_done     (first_done[stage]),
      .word           (stage_word[stage]),
      .group          (stage_group[stage]),
      .bank           (stage_bank[stage]),
      .half           (stage_half[stage]),
      .dirty          (stage_dirty[stage]),
      .group_next     (group_next[stage]),
      .bank_next      (bank_next[stage]),
      .half_next      (half_next[stage]),
      .fill_next      (fill_next[stage]),
      .dirty_next     (dirty_next[stage]),
      .job_ready      (job_ready[stage]),
      .second_pending (second_pending[stage]),
      .centre_next    (centre_next[stage]),
      .centre_tail    (centre_tail[stage])
    );

    assign write_address[stage*8 +: 8]   = {3'(stage), stage_group[stage], stage_half[stage]};
    assign write_data[stage*32 +: 32]    = stage_word[stage];
  end

  // Last stage's centre extension
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        far_line[index] <= '0;
      end
    end else if (flush) begin
      for (int index = 0; index < 6; index++) begin
        far_line[index] <= '0;
      end
    end else if (tick && even_arrival[last_stage]) begin
      far_line[0] <= centre_tail[last_stage];
      for (int index = 1; index < 6; index++) begin
        far_line[index] <= far_line[index - 1];
      end
    end
  end

  // ==========================================================================
  // Slot plan, one tick ahead of the read
  // ==========================================================================
  // The plan sees a word that arrives on this same tick, so it works from
  // the stage's next-state values. Like those, it assumes a tick, since its
  // registers load only on ticks.
  always_comb begin
    plan_valid  = 1'b0;
    plan_group  = '0;
    plan_bank   = '0;
    plan_half   = 1'b0;
    plan_fill   = '0;
    plan_dirty  = 1'b0;
    plan_centre = '0;
    plan_kind   = KIND_SHORT;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (owner == 3'(stage)) begin
        plan_valid  = job_ready[stage];
        plan_group  = group_next[stage];
        plan_bank   = bank_next[stage];
        plan_half   = half_next[stage];
        plan_fill   = fill_next[stage];
        plan_dirty  = dirty_next[stage];
        plan_centre = centre_next[stage];
        if (stage_last[stage]) begin
          plan_kind = second_pending[stage] ? KIND_SECOND : KIND_FIRST;
        end
      end
    end
  end

  assign plan_last     = (owner == last_stage);
  assign plan_rotation = (plan_kind != KIND_SECOND) ? plan_bank :
                         (plan_bank >= 3'd3)         ? plan_bank - 3'd3 : plan_bank + 3'd3;

  // Word read from each bank
  // Bank b holds word k - 2*depth, where k is the stage's newest word. A short
  // slot reads depths 0 to 5, the first slot of the last stage depths 0 to 2
  // and 9 to 11, and its second slot depths 3 to 8.
  for (genvar bank = 0; bank < BANKS; bank++) begin : plan_bank_read
    logic [3:0] offset;
    logic [3:0] depth;
    logic [1:0] borrow;

    always_comb begin
      offset = 4'(plan_bank) + 4'(BANKS - bank);
      if (offset >= 4'(BANKS)) begin
        offset = offset - 4'(BANKS);
      end

      case (plan_kind)
        KIND_FIRST:  depth = (offset < 4'd3) ? offset : offset + 4'd6;
        KIND_SECOND: depth = (offset < 4'd3) ? offset + 4'd6 : offset;
        default:     depth = offset;
      endcase

      if (depth <= 4'(plan_bank)) begin
        borrow = 2'd0;
      end else if (depth <= 4'(plan_bank) + 4'd6) begin
        borrow = 2'd1;
      end else begin
        borrow = 2'd2;
      end
    end

    assign plan_address[bank] = {owner, plan_group - 4'(borrow), plan_half};
    assign plan_zero[bank]    = (plan_fill <= {depth, 1'b0});
    assign plan_forward[bank] = plan_valid & plan_dirty & (depth == 4'd0);
    assign plan_request[bank] = plan_valid & ~plan_zero[bank] & ~plan_forward[bank];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_stage    <= '0;
      read_kind     <= KIND_SHORT;
      read_last     <= 1'b0;
      read_odd      <= 1'b0;
      read_rotation <= '0;
      read_centre   <= '0;
    end else if (flush) begin
      read_valid    <= 1'b0;
    end else if (tick) begin
      read_valid    <= plan_valid;
      read_stage    <= owner;
      read_kind     <= plan_kind;
      read_last     <= plan_last;
      read_odd      <= plan_half;
      read_rotation <= plan_rotation;
      read_centre   <= plan_centre;
    end
  end

  // ==========================================================================
  // History banks
  // ==========================================================================
  // The forwarded word is the owner's write register in the clock after the
  // read, before it can take the stage's next word.
  always_comb begin
    forward_data = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (capture_stage == 3'(stage)) begin
        forward_data = stage_word[stage];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_port
    for (genvar stage = 0; stage < STAGES; stage++) begin : write_request
      assign write_select[bank][stage] = write_clock[stage] & stage_dirty[stage] & (stage_bank[stage] == 3'(bank));
    end
  end

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[0]),
    .read_address  (plan_address[0]),
    .read_forward  (plan_forward[0]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[0])
  );

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[1]),
    .read_address  (plan_address[1]),
    .read_forward  (plan_forward[1]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[1])
  );

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[2]),
    .read_address  (plan_address[2]),
    .read_forward  (plan_forward[2]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[2])
  );

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[3]),
    .read_address  (plan_address[3]),
    .read_forward  (plan_forward[3]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[3])
  );

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[4]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[4]),
    .read_address  (plan_address[4]),
    .read_forward  (plan_forward[4]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[4])
  );

  history_bank #(
    .STAGES (STAGES)
  ) u_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tick          (tick),
    .write_select  (write_select[5]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (plan_request[5]),
    .read_address  (plan_address[5]),
    .read_forward  (plan_forward[5]),
    .forward_data  (forward_data),
    .read_data     (bank_read_data[5])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_stage    <= '0;
      capture_kind     <= KIND_SHORT;
      capture_last     <= 1'b0;
      capture_odd      <= 1'b0;
      capture_rotation <= '0;
      capture_centre   <= '0;
      select_valid     <= 1'b0;
      select_stage     <= '0;
      select_kind      <= KIND_SHORT;
      select_last      <= 1'b0;
      select_odd       <= 1'b0;
      select_rotation  <= '0;
      select_centre    <= '0;
    end else if (flush) begin
      capture_valid    <= 1'b0;
      select_valid     <= 1'b0;
    end else if (tick) begin
      capture_valid    <= read_valid;
      capture_stage    <= read_stage;
      capture_kind     <= read_kind;
      capture_last     <= read_last;
      capture_odd      <= read_odd;
      capture_rotation <= read_rotation;
      capture_centre   <= read_centre;
      select_valid     <= capture_valid;
      select_stage     <= capture_stage;
      select_kind      <= capture_kind;
      select_last      <= capture_last;
      select_odd       <= capture_odd;
      select_rotation  <= capture_rotation;
      select_centre    <= capture_centre;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Position q holds word k - 2*depth(q) from bank (rotation - q) mod 6. Lane
  // l pairs a sample of position l/2 with one of position 5 - l/2.
  always_comb begin
    for (int position = 0; position < BANKS; position++) begin
      position_word[position] = '0;
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        if (select_rotation == 3'(rotation)) begin
          position_word[position] = bank_read_data[(rotation - position + BANKS) % BANKS];
        end
      end
    end
  end

  for (genvar lane = 0; lane < NUM_MULT; lane++) begin : lane_pair
    if (lane % 2 == 0) begin : newer_first
      assign near_sample[lane] = position_word[lane / 2][31:16];
      assign far_sample[lane]  = position_word[5 - lane / 2][15:0];
    end else begin : older_first
      assign near_sample[lane] = position_word[lane / 2][15:0];
      assign far_sample[lane]  = position_word[5 - lane / 2][31:16];
    end

    cascade_lane #(.LANE(lane)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .tick          (tick),
      .near_sample   (near_sample[lane]),
      .far_sample    (far_sample[lane]),
      .pair_kind     (select_kind),
      .product_high  (product_high[lane]),
      .product_low   (product_low[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_stage     <= '0;
      pair_kind      <= KIND_SHORT;
      pair_last      <= 1'b0;
      pair_odd       <= 1'b0;
      pair_centre    <= '0;
      product_valid  <= 1'b0;
      product_stage  <= '0;
      product_kind   <= KIND_SHORT;
      product_last   <= 1'b0;
      product_odd    <= 1'b0;
      product_centre <= '0;
    end else if (flush) begin
      pair_valid     <= 1'b0;
      product_valid  <= 1'b0;
    end else if (tick) begin
      pair_valid     <= select_valid;
      pair_stage     <= select_stage;
      pair_kind      <= select_kind;
      pair_last      <= select_last;
      pair_odd       <= select_odd;
      pair_centre    <= select_centre;
      product_valid  <= pair_valid;
      product_stage  <= pair_stage;
      product_kind   <= pair_kind;
      product_last   <= pair_last;
      product_odd    <= pair_odd;
      product_centre <= pair_centre;
    end
  end

  // ==========================================================================
  // Lane sum, accumulate, round
  // ==========================================================================
  always_comb begin
    product_total = '0;
    for (int lane = 0; lane < NUM_MULT; lane++) begin
      product_total = product_total + (34'(product_high[lane]) <<< 9) + 34'(product_low[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum   <= '0;
      sum_valid  <= 1'b0;
      sum_stage  <= '0;
      sum_kind   <= KIND_SHORT;
      sum_last   <= 1'b0;
      sum_odd    <= 1'b0;
      sum_centre <= '0;
    end else if (flush) begin
      sum_valid  <= 1'b0;
    end else if (tick) begin
      lane_sum   <= product_total;
      sum_valid  <= product_valid;
      sum_stage  <= product_stage;
      sum_kind   <= product_kind;
      sum_last   <= product_last;
      sum_odd    <= product_odd;
      sum_centre <= product_centre;
    end
  end

  // The centre tap (one half) and the rounding constant enter as
  // (centre + 1) * 2^16; the second slot of the last stage adds the first
  // slot's partial sum instead.
  assign addend          = (sum_kind == KIND_SECOND) ? partial : {sum_centre[16], sum_centre, 16'd0};
  assign accumulate_next = lane_sum + addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled           <= '0;
      partial          <= '0;
      accumulate_valid <= 1'b0;
      accumulate_stage <= '0;
      accumulate_last  <= 1'b0;
      accumulate_odd   <= 1'b0;
    end else if (flush) begin
      accumulate_valid <= 1'b0;
    end else if (tick) begin
      accumulate_valid <= sum_valid & (sum_kind != KIND_FIRST);
      accumulate_stage <= sum_stage;
      accumulate_last  <= sum_last;
      accumulate_odd   <= sum_odd;
      if (sum_kind == KIND_FIRST) begin
        partial <= accumulate_next;
      end else begin
        scaled <= accumulate_next[33:17];
      end
    end
  end

  // Saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data  <= '0;
      result_valid <= 1'b0;
      result_stage <= '0;
      result_last  <= 1'b0;
      result_odd   <= 1'b0;
      out_valid    <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      out_valid <= tick & accumulate_valid & accumulate_last;
      if (tick) begin
        result_valid <= accumulate_valid;
        result_stage <= accumulate_stage;
        result_last  <= accumulate_last;
        result_odd   <= accumulate_odd;
        if (scaled[16] != scaled[15]) begin
          result_data <= scaled[16] ? 16'sh8000 : 16'sh7FFF;
        end else begin
          result_data <= scaled[15:0];
        end
      end
    end
  end

  assign out_data = result_data;

endmodule
