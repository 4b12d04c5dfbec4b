`default_nettype none

module afb_port_sampler (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       line,
  input  wire       sample_en,
  input  wire       word0_load,
  input  wire       word1_load,
  output reg  [7:0] word0,
  output reg  [7:0] word1
);

  reg       line_q;
  reg [7:1] gather;

  wire       word0_clk;
  wire       word1_clk;
  wire [7:0] completed = {line_q, gather[7:1]};

  // line register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_q <= 1'b0;
    else
      line_q <= line;
  end

  // gather register, newest sample in bit 7
  // The oldest sample leaves as the eighth arrives, so seven flops hold the
  // word in progress. Seven is below the clock gate's group size, so they take
  // a plain enable.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gather <= 7'd0;
    else if (sample_en)
      gather <= completed[7:1];
  end

  // two-word buffer
  // The gate is open during reset, so that a reset asserted from power-up reaches the
  // gated flops in simulation, where an asynchronous reset acts only on its edge.
  afb_clock_gate u_word0_gate (
    .clk(clk),
    .enable(word0_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(word0_clk)
  );

  always @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n)
      word0 <= 8'd0;
    else
      word0 <= completed;
  end

  afb_clock_gate u_word1_gate (
    .clk(clk),
    .enable(word1_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(word1_clk)
  );

  always @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n)
      word1 <= 8'd0;
    else
      word1 <= completed;
  end

endmodule

`default_nettype wire
