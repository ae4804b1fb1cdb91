// ----------------------------------------------------------------------------
// compactor.sv  Faulty compactor, lane 3 written a clock late
// ----------------------------------------------------------------------------

// The latency testbench must fail on this case, because the latency then
// depends on the word position (Tonopah-SRC Design Review, DR-3).

module compactor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  in_valid,
  input  logic [31:0] in_data,
  output logic [3:0]  lane_write,
  output logic [63:0] lane_data,
  output logic        word_done
);

  logic [1:0]  position;
  logic [1:0]  second;
  logic [3:0]  steer_write;
  logic [63:0] steer_data;
  logic        late_write;
  logic [15:0] late_data;

  assign second = position + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else if (flush)
      position <= '0;
    else
      position <= position + {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  end

  // Lane steer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_write <= '0;
      steer_data  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        steer_write[i]         <= ~flush & ((in_valid[0] & (position == i[1:0])) | (in_valid[1] & (second == i[1:0])));
        steer_data[16*i +: 16] <= (position == i[1:0]) ? in_data[15:0] : in_data[31:16];
      end
    end
  end

  // Lane 3 delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_write <= 1'b0;
      late_data  <= '0;
    end else begin
      late_write <= ~flush & steer_write[3];
      late_data  <= steer_data[63:48];
    end
  end

  assign lane_write = {late_write, steer_write[2:0]};
  assign lane_data  = {late_data, steer_data[47:0]};
  assign word_done  = late_write;

endmodule
