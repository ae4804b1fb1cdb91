// ----------------------------------------------------------------------------
// cascade_stage.sv  History state of one cascade stage
// ----------------------------------------------------------------------------

module cascade_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               tick,
  input  logic               last,
  input  logic               even_arrival,
  input  logic               odd_arrival,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] far_centre,
  input  logic               write_clock,
  input  logic               job_done,
  input  logic               first_done,
  output logic [31:0]        word,
  output logic [3:0]         group,
  output logic [2:0]         bank,
  output logic               half,
  output logic               dirty,
  output logic [3:0]         group_next,
  output logic [2:0]         bank_next,
  output logic               half_next,
  output logic [4:0]         fill_next,
  output logic               dirty_next,
  output logic               job_ready,
  output logic               second_pending,
  output logic signed [15:0] centre_next,
  output logic signed [15:0] centre_tail
);

  localparam logic [4:0] FILL_FULL = 5'd24;

  logic [4:0]         fill;
  logic               pending;
  logic signed [15:0] centre_job;
  logic signed [15:0] centre_pick;
  logic signed [15:0] centre_line [6];

  // Arrivals and plan decisions come in as if this clock were a tick, and
  // the state moves only on ticks, so in_valid stays out of the plan paths.

  // Word index of the newest pair sample
  // Word j = {e[j], e[j-1]} lies in bank floor(j/2) mod 6, so the index is
  // kept as group, bank and half. The flush value is word -1.
  always_comb begin
    group_next = group;
    bank_next  = bank;
    half_next  = half;
    if (odd_arrival) begin
      half_next = ~half;
      if (half) begin
        if (bank == 3'd5) begin
          bank_next  = 3'd0;
          group_next = group + 4'd1;
        end else begin
          bank_next = bank + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 4'hF;
      bank  <= 3'd5;
      half  <= 1'b1;
    end else if (flush) begin
      group <= 4'hF;
      bank  <= 3'd5;
      half  <= 1'b1;
    end else if (tick) begin
      group <= group_next;
      bank  <= bank_next;
      half  <= half_next;
    end
  end

  // Words written since the flush
  assign fill_next = (odd_arrival && fill != FILL_FULL) ? fill + 5'd1 : fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (flush) begin
      fill <= '0;
    end else if (tick) begin
      fill <= fill_next;
    end
  end

  // Write register
  assign dirty_next = odd_arrival | (dirty & ~write_clock);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word  <= '0;
      dirty <= 1'b0;
    end else if (flush) begin
      word  <= '0;
      dirty <= 1'b0;
    end else if (tick) begin
      dirty <= dirty_next;
      if (odd_arrival) begin
        word <= {sample, word[31:16]};
      end
    end
  end

  // Pending output
  assign job_ready = pending | odd_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      second_pending <= 1'b0;
    end else if (flush) begin
      pending        <= 1'b0;
      second_pending <= 1'b0;
    end else if (tick) begin
      pending <= job_ready & ~job_done;
      if (first_done) begin
        second_pending <= 1'b1;
      end else if (job_done) begin
        second_pending <= 1'b0;
      end
    end
  end

  // Centre line
  // On the arrival of e[k] the line holds o[k] to o[k-5]; the engine extends
  // it by six more for the last stage.
  assign centre_tail  = centre_line[5];
  assign centre_pick  = last ? far_centre : centre_line[5];
  assign centre_next  = odd_arrival ? centre_pick : centre_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_job <= '0;
      for (int index = 0; index < 6; index++) begin
        centre_line[index] <= '0;
      end
    end else if (flush) begin
      centre_job <= '0;
      for (int index = 0; index < 6; index++) begin
        centre_line[index] <= '0;
      end
    end else if (tick) begin
      centre_job <= centre_next;
      if (even_arrival) begin
        centre_line[0] <= sample;
        for (int index = 1; index < 6; index++) begin
          centre_line[index] <= centre_line[index - 1];
        end
      end
    end
  end

  // Schedule checks
  one_job: assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(tick && odd_arrival && pending));

  one_word: assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(tick && odd_arrival && dirty && !write_clock));

endmodule
