`default_nettype none

module afb_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out,
  output wire released
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the tester drives the core reset directly in scan
  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // The released reset is the core's alive flag for the fabric side. It is taken from the
  // second stage itself: any other register that only goes high after reset is equal to
  // every such register in the core, and flat synthesis merges them into one.
  assign released = stage2;

endmodule

`default_nettype wire
