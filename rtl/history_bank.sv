// ----------------------------------------------------------------------------
// history_bank.sv  One history SRAM with its port registers
// ----------------------------------------------------------------------------

module history_bank #(
  parameter int STAGES = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 tick,
  input  logic [STAGES-1:0]    write_select,
  input  logic [STAGES*8-1:0]  write_address,
  input  logic [STAGES*32-1:0] write_data,
  input  logic                 read_request,
  input  logic [7:0]           read_address,
  output logic [31:0]          read_data
);

  logic [7:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic        write_chip_select_n;
  logic        read_chip_select_n;
  logic        request;
  logic [7:0]  address;
  logic        read_issued;
  logic        held;
  logic [31:0] sram_read_data;
  logic [31:0] capture;
  logic [31:0] capture_previous;

  // Write port
  always_comb begin
    bank_write_address = '0;
    bank_write_data    = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (write_select[stage]) begin
        bank_write_address = bank_write_address | write_address[stage*8 +: 8];
        bank_write_data    = bank_write_data | write_data[stage*32 +: 32];
      end
    end
  end

  assign write_chip_select_n = ~(tick & (|write_select));

  // Read address, one clock early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      address <= '0;
    end else if (flush) begin
      request <= 1'b0;
    end else if (tick) begin
      request <= read_request;
      address <= read_address;
    end
  end

  assign read_chip_select_n = ~(tick & request);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (write_chip_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (bank_write_address),
    .din0   (bank_write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_chip_select_n),
    .addr1  (address),
    .dout1  (sram_read_data)
  );

  // Read capture
  // Read data is valid only in the half cycle after the falling edge, so it
  // is captured on the next edge even when that edge is a stall, with no
  // logic ahead of the register. If a stall follows the next read as well,
  // the older word moves to capture_previous and held selects it until the
  // engine's next tick. Words not requested are masked in the engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      held        <= 1'b0;
    end else begin
      read_issued <= tick;
      if (tick) begin
        held <= 1'b0;
      end else if (read_issued) begin
        held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture          <= '0;
      capture_previous <= '0;
    end else if (read_issued) begin
      capture_previous <= capture;
      capture          <= sram_read_data;
    end
  end

  assign read_data = held ? capture_previous : capture;

  // One write per clock
  one_write: assert property (@(posedge clk) disable iff (!rst_n)
    (write_select & (write_select - 1'b1)) == '0);

endmodule
