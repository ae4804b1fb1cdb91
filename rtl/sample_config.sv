// ----------------------------------------------------------------------------
// sample_config.sv  Sample-domain copy of the decimation and step
// ----------------------------------------------------------------------------

module sample_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        load,
  input  logic [2:0]  decim,
  input  logic [31:0] step,
  output logic        bypass,
  output logic [2:0]  stages,
  output logic        cascade_on,
  output logic        farrow_direct,
  output logic [31:0] step_copy
);

  logic [2:0]  captured_decim;
  logic [31:0] captured_step;
  logic [2:0]  next_stages;

  // The ring holds DECIM and STEP while its command is in flight. They are
  // captured when the command is first seen and loaded at its commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_decim <= 3'd0;
      captured_step  <= 32'h4000_0000;
    end else if (capture) begin
      captured_decim <= decim;
      captured_step  <= step;
    end
  end

  // DECIM 7 acts as 6
  always_comb begin
    if (captured_decim == 3'd7)
      next_stages = 3'd5;
    else if (captured_decim == 3'd0)
      next_stages = 3'd0;
    else
      next_stages = captured_decim - 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass    <= 1'b1;
      stages    <= 3'd0;
      step_copy <= 32'h4000_0000;
    end else if (load) begin
      bypass    <= captured_decim == 3'd0;
      stages    <= next_stages;
      step_copy <= captured_step;
    end
  end

  // The stage count decoded into registers of its own, loaded on the same
  // edge as stages: cascade_on gates the engine's input valid, and
  // farrow_direct selects the Farrow source. The decode then leaves the paths
  // that fan out across the bank array. Each is kept apart, so that synthesis
  // does not merge it with another register.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cascade_on <= 1'b0;
    else if (load)
      cascade_on <= next_stages != 3'd0;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      farrow_direct <= 1'b1;
    else if (load)
      farrow_direct <= next_stages == 3'd0;
  end

  decoded_stages: assert property (@(posedge clk) disable iff (!rst_n)
    cascade_on == (stages != 3'd0) && farrow_direct == (stages == 3'd0));

endmodule
