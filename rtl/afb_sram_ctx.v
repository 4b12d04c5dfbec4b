`default_nettype none

module afb_sram_ctx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire        read,
  input  wire [5:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata
);

  reg         read_q;
  reg  [63:0] rdata_q;

  wire [63:0] macro_dout;
  wire        rdata_clk;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(wmask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read data capture
  // The macro's output is registered with nothing in front of the flops, so
  // the capture is enabled through the clock gate only.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= enable & read;
  end

  afb_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule

`default_nettype wire
