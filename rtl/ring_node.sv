// ----------------------------------------------------------------------------
// ring_node.sv  Control ring frame forwarding and decode
// ----------------------------------------------------------------------------

module ring_node (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        gate_enable,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  output logic [6:0]  read_address,
  input  logic [31:0] read_value,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [5:0] FRAME_BITS = 6'd48;
  localparam logic [5:0] LAST_BIT   = 6'd47;
  localparam logic [5:0] HOP_BITS   = 6'd8;
  localparam logic [5:0] HOP_LAST   = 6'd7;
  localparam logic [5:0] WRITE_BIT  = 6'd8;
  localparam logic [5:0] ADDR_FIRST = 6'd9;
  localparam logic [5:0] ADDR_LAST  = 6'd15;
  localparam logic [5:0] DATA_FIRST = 6'd16;

  logic        previous_frame;
  logic        active;
  logic [5:0]  position;
  logic        borrow;
  logic        taken;
  logic        write_flag;
  logic [6:0]  address;
  logic [31:0] read_shift;
  logic [31:0] data_shift;

  logic        start;
  logic        in_frame;
  logic [5:0]  index;
  logic        borrow_now;
  logic        hop_field;
  logic        data_field;
  logic        substitute;
  logic        forward_bit;

  // ==========================================================================
  // Bit position
  // ==========================================================================

  // A frame starts only after the marker was seen low, so the tail of a
  // frame cut by a reset or a stop is neither taken nor forwarded. The marker
  // is sampled on the free-running clock, because the first gated edge after
  // the gate opens must know the marker of the edge before it.
  assign start      = ring_in_frame & ~previous_frame;
  assign in_frame   = ring_in_frame & (start | (active & ~flush));
  assign index      = start ? 6'd0 : position;
  assign hop_field  = index < HOP_BITS;
  assign data_field = (index >= DATA_FIRST) & (index < FRAME_BITS);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      previous_frame <= 1'b1;
    else
      previous_frame <= ring_in_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= 6'd0;
    end else begin
      active <= in_frame;
      if (in_frame && index < FRAME_BITS)
        position <= index + 6'd1;
    end
  end

  // ==========================================================================
  // Hop count
  // ==========================================================================

  // serial decrement, LSB first
  assign borrow_now = start | borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      borrow <= 1'b0;
      taken  <= 1'b0;
    end else if (in_frame && hop_field) begin
      borrow <= borrow_now & ~ring_in_data;
      if (index == HOP_LAST)
        taken <= borrow_now & ~ring_in_data;
    end
  end

  // ==========================================================================
  // Header and data
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag <= 1'b0;
      address    <= '0;
    end else if (in_frame) begin
      if (index == WRITE_BIT)
        write_flag <= ring_in_data;
      if (index >= ADDR_FIRST && index <= ADDR_LAST)
        address <= {ring_in_data, address[6:1]};
    end
  end

  // register value at the time bit 15 arrives
  assign read_address = {ring_in_data, address[6:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift <= '0;
      data_shift <= '0;
    end else if (in_frame) begin
      if (index == ADDR_LAST)
        read_shift <= read_value;
      else if (data_field)
        read_shift <= {1'b0, read_shift[31:1]};
      if (data_field)
        data_shift <= {ring_in_data, data_shift[31:1]};
    end
  end

  assign write_address = address;
  assign write_data    = data_shift;

  // write after bit 47
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= in_frame & (index == LAST_BIT) & taken & write_flag;
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  assign substitute = taken & ~write_flag & data_field;

  always_comb begin
    if (hop_field)
      forward_bit = ring_in_data ^ borrow_now;
    else if (substitute)
      forward_bit = read_shift[0];
    else
      forward_bit = ring_in_data;
  end

  // The outputs are on the free-running clock, so that a bit taken at the
  // last gated edge before a stop is forwarded and the outputs fall one edge
  // later.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 1'b0;
    end else if (gate_enable) begin
      ring_out_frame <= in_frame;
      ring_out_data  <= in_frame & forward_bit;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 1'b0;
    end
  end

endmodule
