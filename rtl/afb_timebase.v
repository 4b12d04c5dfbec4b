`default_nettype none

module afb_timebase (
  input  wire       clk,
  input  wire       rst_n,
  output reg  [4:0] round_cycle,
  output reg        sample_en,
  output reg        word0_load,
  output reg        word1_load
);

  wire [4:0] next_cycle = round_cycle + 5'd1;

  // strobes are decoded one cycle ahead so that every output is a flop
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_cycle <= 5'd0;
      sample_en <= 1'b0;
      word0_load <= 1'b0;
      word1_load <= 1'b0;
    end else begin
      round_cycle <= next_cycle;
      sample_en <= next_cycle[0];
      word0_load <= next_cycle == 5'd15;
      word1_load <= next_cycle == 5'd31;
    end
  end

endmodule

`default_nettype wire
