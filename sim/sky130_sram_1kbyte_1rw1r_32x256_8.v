// ----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v  Quiet model of the 256x32 SRAM
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  localparam READ_DELAY = 3;

  reg [31:0] memory [0:255];

  reg        port0_select_n;
  reg        port0_write_n;
  reg [3:0]  port0_mask;
  reg [7:0]  port0_address;
  reg [31:0] port0_data;

  reg        port1_select_n;
  reg [7:0]  port1_address;
  reg        port1_collision;

  // Input registers
  always @(posedge clk0) begin
    port0_select_n <= csb0;
    port0_write_n  <= web0;
    port0_mask     <= wmask0;
    port0_address  <= addr0;
    port0_data     <= din0;
  end

  // A read of the word that port 0 writes from the same rising edge has no
  // defined result in the macro, so it returns unknown data here.
  always @(posedge clk1) begin
    port1_select_n  <= csb1;
    port1_address   <= addr1;
    port1_collision <= !csb0 && !web0 && !csb1 && addr0 == addr1;
  end

  // Port 0 at the falling edge
  always @(negedge clk0) begin
    if (!port0_select_n && !port0_write_n) begin
      if (port0_mask[0]) memory[port0_address][7:0]   <= port0_data[7:0];
      if (port0_mask[1]) memory[port0_address][15:8]  <= port0_data[15:8];
      if (port0_mask[2]) memory[port0_address][23:16] <= port0_data[23:16];
      if (port0_mask[3]) memory[port0_address][31:24] <= port0_data[31:24];
    end else if (!port0_select_n) begin
      dout0 <= #(READ_DELAY) memory[port0_address];
    end
  end

  // Port 1 at the falling edge
  always @(negedge clk1) begin
    if (!port1_select_n) begin
      if (port1_collision) begin
        dout1 <= #(READ_DELAY) 32'bx;
      end else begin
        dout1 <= #(READ_DELAY) memory[port1_address];
      end
    end
  end

endmodule
