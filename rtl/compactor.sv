// ----------------------------------------------------------------------------
// compactor.sv  Steers output samples to FIFO entry lanes
// ----------------------------------------------------------------------------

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

  logic [1:0] position;
  logic [1:0] second_position;

  assign second_position = position + 2'd1;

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
      lane_write <= '0;
      lane_data  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_write[i]         <= ~flush & ((in_valid[0] & (position == i[1:0])) | (in_valid[1] & (second_position == i[1:0])));
        lane_data[16*i +: 16] <= (position == i[1:0]) ? in_data[15:0] : in_data[31:16];
      end
    end
  end

  assign word_done = lane_write[3];

endmodule
