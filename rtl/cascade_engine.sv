// ----------------------------------------------------------------------------
// cascade_engine.sv  Halving stages on one six-lane MAC array
// ----------------------------------------------------------------------------

module cascade_engine
  import src_coeff_pkg::*;
#(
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

  // Constant row of the lane sum
  // A lane with negative coefficients multiplies the ones' complement of its
  // pair sum, so its product falls short by the magnitude. This row adds the
  // magnitudes back, and the rounding constant 2^16 in every slot that starts
  // an output.
  function automatic logic [33:0] lane_constant(logic [1:0] kind);
    logic signed [17:0] coefficient;
    logic [33:0]        total;
    total = (kind == KIND_SECOND) ? 34'd0 : 34'd65536;
    for (int lane = 0; lane < 6; lane++) begin
      case (kind)
        KIND_FIRST:  coefficient = hb47_pair(lane);
        KIND_SECOND: coefficient = hb47_pair(lane + 6);
        default:     coefficient = hb23_pair(lane);
      endcase
      if (coefficient < 0) begin
        total = total - 34'(coefficient);
      end
    end
    return total;
  endfunction

  localparam logic [33:0] CONSTANT_SHORT  = lane_constant(KIND_SHORT);
  localparam logic [33:0] CONSTANT_FIRST  = lane_constant(KIND_FIRST);
  localparam logic [33:0] CONSTANT_SECOND = lane_constant(KIND_SECOND);

  // Trailing ones of a frame position
  function automatic logic [2:0] trailing_ones_of(logic [4:0] position);
    casez (position)
      5'b????0: return 3'd0;
      5'b???01: return 3'd1;
      5'b??011: return 3'd2;
      5'b?0111: return 3'd3;
      5'b01111: return 3'd4;
      default:  return 3'd5;
    endcase
  endfunction

  // Stage index that owns a frame position
  function automatic logic [2:0] owner_of(logic [4:0] position, logic [2:0] last);
    logic [2:0] ones;
    ones = trailing_ones_of(position);
    return (ones >= last) ? last : ones;
  endfunction

  logic                     engine_on;
  logic                     tick;
  logic [2:0]               last_stage;
  logic [4:0]               position_mask;
  logic [2:0]               flush_last;
  logic [4:0]               flush_mask;
  logic [4:0]               flush_position;
  logic [4:0]               plan_position;
  logic [4:0]               next_position;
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
  logic signed [15:0]       centre_next [STAGES];
  logic signed [15:0]       centre_tail [STAGES];
  logic signed [15:0]       far_line [6];

  logic                     plan_valid;
  logic [1:0]               plan_kind;
  logic [3:0]               plan_group;
  logic [2:0]               plan_bank;
  logic                     plan_half;
  logic [4:0]               plan_fill;
  logic                     plan_dirty;
  logic signed [15:0]       plan_centre;

  logic [2:0]               job_rotation;
  logic [BANKS-1:0]         job_use_bank;
  logic                     job_use_forward;
  logic [BANKS-1:0]         bank_request;
  logic [7:0]               bank_address [BANKS];

  logic [STAGES*8-1:0]      write_address;
  logic [STAGES*32-1:0]     write_data;
  logic [STAGES-1:0]        write_select [BANKS];
  logic [31:0]              bank_read_data [BANKS];
  logic [31:0]              position_word [BANKS];
  logic signed [15:0]       near_sample [NUM_MULT];
  logic signed [15:0]       far_sample [NUM_MULT];
  logic [33:0]              product_sum [NUM_MULT];
  logic [33:0]              product_carry [NUM_MULT];
  logic [13*34-1:0]         lane_rows;
  logic [33:0]              constant_row;
  logic [33:0]              tree_sum;
  logic [33:0]              tree_carry;
  logic [33:0]              addend;
  logic [33:0]              accumulate_next;

  // Pipeline state by step
  logic                     job_valid;
  logic [2:0]               job_stage;
  logic [1:0]               job_kind;
  logic                     job_last;
  logic [3:0]               job_group;
  logic [2:0]               job_bank;
  logic                     job_half;
  logic [4:0]               job_fill;
  logic                     job_dirty;
  logic signed [15:0]       job_centre;
  logic                     address_valid;
  logic [2:0]               address_stage;
  logic [1:0]               address_kind;
  logic                     address_last;
  logic                     address_odd;
  logic signed [15:0]       address_centre;
  logic [2:0]               address_rotation;
  logic [BANKS-1:0]         address_use_bank;
  logic                     address_use_forward;
  logic [31:0]              address_forward;
  logic                     read_valid;
  logic [2:0]               read_stage;
  logic [1:0]               read_kind;
  logic                     read_last;
  logic                     read_odd;
  logic signed [15:0]       read_centre;
  logic [2:0]               read_rotation;
  logic [BANKS-1:0]         read_use_bank;
  logic                     read_use_forward;
  logic [31:0]              read_forward;
  logic                     capture_valid;
  logic [2:0]               capture_stage;
  logic [1:0]               capture_kind;
  logic                     capture_last;
  logic                     capture_odd;
  logic signed [15:0]       capture_centre;
  logic [2:0]               capture_rotation;
  logic [BANKS-1:0]         capture_use_bank;
  logic                     capture_use_forward;
  logic [31:0]              capture_forward;
  logic                     select_valid;
  logic [2:0]               select_stage;
  logic [1:0]               select_kind;
  logic                     select_last;
  logic                     select_odd;
  logic signed [15:0]       select_centre;
  logic                     pair_valid;
  logic [2:0]               pair_stage;
  logic [1:0]               pair_kind;
  logic                     pair_last;
  logic                     pair_odd;
  logic signed [15:0]       pair_centre;
  logic                     product_valid;
  logic [2:0]               product_stage;
  logic [1:0]               product_kind;
  logic                     product_last;
  logic                     product_odd;
  logic signed [15:0]       product_centre;
  logic                     sum_valid;
  logic [2:0]               sum_stage;
  logic [1:0]               sum_kind;
  logic                     sum_last;
  logic                     sum_odd;
  logic signed [15:0]       sum_centre;
  logic [33:0]              lane_sum;
  logic [33:0]              lane_carry;
  logic                     accumulate_valid;
  logic [2:0]               accumulate_stage;
  logic                     accumulate_last;
  logic                     accumulate_odd;
  logic signed [16:0]       scaled;
  logic [33:0]              partial;
  logic                     result_valid;
  logic [2:0]               result_stage;
  logic                     result_last;
  logic                     result_odd;
  logic signed [15:0]       result_data;

  // ==========================================================================
  // Engine clock
  // ==========================================================================
  // The stage count is decoded at flush, when a new setting arrives, so the
  // schedule and the tick do not depend on the configuration register.
  assign flush_last     = (stages == 3'd0) ? 3'd0 : stages - 3'd1;
  assign flush_mask     = ~(5'b11111 << stages);
  assign flush_position = 5'd1 & flush_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_on     <= 1'b0;
      last_stage    <= '0;
      position_mask <= '0;
    end else if (flush) begin
      engine_on     <= (stages != 3'd0);
      last_stage    <= flush_last;
      position_mask <= flush_mask;
    end
  end

  // The engine advances only on clocks that bring it a sample, so a stall
  // leaves every result unchanged.
  assign tick = in_valid & ~flush & engine_on;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A frame has 2^L slots. A slot whose position has s trailing ones belongs
  // to stage index s, and positions 2^(L-1)-1 and 2^L-1 belong to the last
  // stage. Stage index s writes its bank word on the same positions
  // (2^s - 1 modulo 2^(s+1)), so no two stages write in one clock. The owner
  // of the next position is registered with the position.
  assign next_position = (plan_position + 5'd1) & position_mask;

  // The slot planned at the first tick after a flush is position 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_position <= 5'd1;
      owner         <= '0;
      write_clock   <= '0;
      input_odd     <= 1'b0;
    end else if (flush) begin
      plan_position <= flush_position;
      owner         <= owner_of(flush_position, flush_last);
      write_clock   <= '0;
      input_odd     <= 1'b0;
    end else if (tick) begin
      plan_position <= next_position;
      owner         <= owner_of(next_position, last_stage);
      input_odd     <= ~input_odd;
      for (int stage = 0; stage < STAGES; stage++) begin
        write_clock[stage] <= (trailing_ones_of(plan_position) == 3'(stage)) && (3'(stage) <= last_stage);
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
  // Slot plan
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid  <= 1'b0;
      job_stage  <= '0;
      job_kind   <= KIND_SHORT;
      job_last   <= 1'b0;
      job_group  <= '0;
      job_bank   <= '0;
      job_half   <= 1'b0;
      job_fill   <= '0;
      job_dirty  <= 1'b0;
      job_centre <= '0;
    end else if (flush) begin
      job_valid  <= 1'b0;
    end else if (tick) begin
      job_valid  <= plan_valid;
      job_stage  <= owner;
      job_kind   <= plan_kind;
      job_last   <= (owner == last_stage);
      job_group  <= plan_group;
      job_bank   <= plan_bank;
      job_half   <= plan_half;
      job_fill   <= plan_fill;
      job_dirty  <= plan_dirty;
      job_centre <= plan_centre;
    end
  end

  // ==========================================================================
  // Read addresses, one tick after the plan
  // ==========================================================================
  // Bank b holds word k - 2*depth, where k is the stage's newest word. A short
  // slot reads depths 0 to 5, the first slot of the last stage depths 0 to 2
  // and 9 to 11, and its second slot depths 3 to 8.
  for (genvar bank = 0; bank < BANKS; bank++) begin : address_bank
    logic [3:0] offset;
    logic [3:0] depth;
    logic [1:0] borrow;

    always_comb begin
      offset = 4'(job_bank) + 4'(BANKS - bank);
      if (offset >= 4'(BANKS)) begin
        offset = offset - 4'(BANKS);
      end

      case (job_kind)
        KIND_FIRST:  depth = (offset < 4'd3) ? offset : offset + 4'd6;
        KIND_SECOND: depth = (offset < 4'd3) ? offset + 4'd6 : offset;
        default:     depth = offset;
      endcase

      if (depth <= 4'(job_bank)) begin
        borrow = 2'd0;
      end else if (depth <= 4'(job_bank) + 4'd6) begin
        borrow = 2'd1;
      end else begin
        borrow = 2'd2;
      end
    end

    // The newest word is forwarded while it waits in the write register.
    assign bank_address[bank] = {job_stage, job_group - 4'(borrow), job_half};
    assign bank_request[bank] = job_valid & (job_fill > {depth, 1'b0}) & ~(job_dirty & (depth == 4'd0));
  end

  // Position q holds word k - 2*depth(q) from bank (rotation - q) mod 6.
  assign job_rotation    = (job_kind != KIND_SECOND) ? job_bank :
                           (job_bank >= 3'd3)        ? job_bank - 3'd3 : job_bank + 3'd3;
  assign job_use_forward = job_valid & job_dirty & (job_kind != KIND_SECOND);

  for (genvar position = 0; position < BANKS; position++) begin : address_position
    logic [3:0] depth;

    always_comb begin
      case (job_kind)
        KIND_FIRST:  depth = (position < 3) ? 4'(position) : 4'(position + 6);
        KIND_SECOND: depth = 4'(position + 3);
        default:     depth = 4'(position);
      endcase
    end

    if (position == 0) begin : newest
      assign job_use_bank[position] = job_valid & (job_fill > {depth, 1'b0}) & ~job_use_forward;
    end else begin : older
      assign job_use_bank[position] = job_valid & (job_fill > {depth, 1'b0});
    end
  end

  // The forwarded word is taken at the tick after the plan, before the
  // stage's next word can replace it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid       <= 1'b0;
      address_stage       <= '0;
      address_kind        <= KIND_SHORT;
      address_last        <= 1'b0;
      address_odd         <= 1'b0;
      address_centre      <= '0;
      address_rotation    <= '0;
      address_use_bank    <= '0;
      address_use_forward <= 1'b0;
      address_forward     <= '0;
    end else if (flush) begin
      address_valid       <= 1'b0;
    end else if (tick) begin
      address_valid       <= job_valid;
      address_stage       <= job_stage;
      address_kind        <= job_kind;
      address_last        <= job_last;
      address_odd         <= job_half;
      address_centre      <= job_centre;
      address_rotation    <= job_rotation;
      address_use_bank    <= job_use_bank;
      address_use_forward <= job_use_forward;
      address_forward     <= stage_word[job_stage];
    end
  end

  // ==========================================================================
  // History banks
  // ==========================================================================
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
    .read_request  (bank_request[0]),
    .read_address  (bank_address[0]),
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
    .read_request  (bank_request[1]),
    .read_address  (bank_address[1]),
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
    .read_request  (bank_request[2]),
    .read_address  (bank_address[2]),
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
    .read_request  (bank_request[3]),
    .read_address  (bank_address[3]),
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
    .read_request  (bank_request[4]),
    .read_address  (bank_address[4]),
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
    .read_request  (bank_request[5]),
    .read_address  (bank_address[5]),
    .read_data     (bank_read_data[5])
  );

  // The banks read on the tick after the address step, and their data is
  // taken two ticks after the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid          <= 1'b0;
      read_stage          <= '0;
      read_kind           <= KIND_SHORT;
      read_last           <= 1'b0;
      read_odd            <= 1'b0;
      read_centre         <= '0;
      read_rotation       <= '0;
      read_use_bank       <= '0;
      read_use_forward    <= 1'b0;
      read_forward        <= '0;
      capture_valid       <= 1'b0;
      capture_stage       <= '0;
      capture_kind        <= KIND_SHORT;
      capture_last        <= 1'b0;
      capture_odd         <= 1'b0;
      capture_centre      <= '0;
      capture_rotation    <= '0;
      capture_use_bank    <= '0;
      capture_use_forward <= 1'b0;
      capture_forward     <= '0;
    end else if (flush) begin
      read_valid          <= 1'b0;
      capture_valid       <= 1'b0;
    end else if (tick) begin
      read_valid          <= address_valid;
      read_stage          <= address_stage;
      read_kind           <= address_kind;
      read_last           <= address_last;
      read_odd            <= address_odd;
      read_centre         <= address_centre;
      read_rotation       <= address_rotation;
      read_use_bank       <= address_use_bank;
      read_use_forward    <= address_use_forward;
      read_forward        <= address_forward;
      capture_valid       <= read_valid;
      capture_stage       <= read_stage;
      capture_kind        <= read_kind;
      capture_last        <= read_last;
      capture_odd         <= read_odd;
      capture_centre      <= read_centre;
      capture_rotation    <= read_rotation;
      capture_use_bank    <= read_use_bank;
      capture_use_forward <= read_use_forward;
      capture_forward     <= read_forward;
    end
  end

  // ==========================================================================
  // Rotation, bank to lane
  // ==========================================================================
  // A word not written since the flush reads as zero.
  always_comb begin
    for (int position = 0; position < BANKS; position++) begin
      position_word[position] = '0;
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        if (capture_rotation == 3'(rotation) && capture_use_bank[position]) begin
          position_word[position] = bank_read_data[(rotation - position + BANKS) % BANKS];
        end
      end
    end
    if (capture_use_forward) begin
      position_word[0] = capture_forward;
    end
  end

  // Lane l pairs a sample of position l/2 with one of position 5 - l/2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_MULT; lane++) begin
        near_sample[lane] <= '0;
        far_sample[lane]  <= '0;
      end
    end else if (tick) begin
      for (int lane = 0; lane < NUM_MULT; lane += 2) begin
        near_sample[lane]     <= position_word[lane / 2][31:16];
        far_sample[lane]      <= position_word[5 - lane / 2][15:0];
        near_sample[lane + 1] <= position_word[lane / 2][15:0];
        far_sample[lane + 1]  <= position_word[5 - lane / 2][31:16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_stage  <= '0;
      select_kind   <= KIND_SHORT;
      select_last   <= 1'b0;
      select_odd    <= 1'b0;
      select_centre <= '0;
    end else if (flush) begin
      select_valid  <= 1'b0;
    end else if (tick) begin
      select_valid  <= capture_valid;
      select_stage  <= capture_stage;
      select_kind   <= capture_kind;
      select_last   <= capture_last;
      select_odd    <= capture_odd;
      select_centre <= capture_centre;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar lane = 0; lane < NUM_MULT; lane++) begin : lane_pair
    cascade_lane #(.LANE(lane)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .tick          (tick),
      .near_sample   (near_sample[lane]),
      .far_sample    (far_sample[lane]),
      .pair_kind     (select_kind),
      .product_sum   (product_sum[lane]),
      .product_carry (product_carry[lane])
    );

    assign lane_rows[(2*lane)*34 +: 34]     = product_sum[lane];
    assign lane_rows[(2*lane + 1)*34 +: 34] = product_carry[lane];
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
    case (product_kind)
      KIND_FIRST:  constant_row = CONSTANT_FIRST;
      KIND_SECOND: constant_row = CONSTANT_SECOND;
      default:     constant_row = CONSTANT_SHORT;
    endcase
  end

  assign lane_rows[12*34 +: 34] = constant_row;

  carry_save_tree #(
    .ROWS  (13),
    .WIDTH (34)
  ) u_lane_tree (
    .rows  (lane_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum   <= '0;
      lane_carry <= '0;
      sum_valid  <= 1'b0;
      sum_stage  <= '0;
      sum_kind   <= KIND_SHORT;
      sum_last   <= 1'b0;
      sum_odd    <= 1'b0;
      sum_centre <= '0;
    end else if (flush) begin
      sum_valid  <= 1'b0;
    end else if (tick) begin
      lane_sum   <= tree_sum;
      lane_carry <= tree_carry;
      sum_valid  <= product_valid;
      sum_stage  <= product_stage;
      sum_kind   <= product_kind;
      sum_last   <= product_last;
      sum_odd    <= product_odd;
      sum_centre <= product_centre;
    end
  end

  // The centre tap (one half) enters as centre * 2^16. The second slot of
  // the last stage adds the first slot's partial sum instead.
  assign addend          = (sum_kind == KIND_SECOND) ? partial : {{2{sum_centre[15]}}, sum_centre, 16'd0};
  assign accumulate_next = lane_sum + lane_carry + addend;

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
