`default_nettype none

module afb_ahb_bridge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_irq,

  output wire        xreq,
  output reg  [11:2] xaddr,
  output reg         xwrite,
  output reg  [31:0] xwdata,
  input  wire        xack,
  input  wire [31:0] xrdata,
  input  wire        core_alive,
  input  wire        irq_core
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] ERROR_FIRST = 3'd1;
  localparam [2:0] ERROR_LAST  = 3'd2;
  localparam [2:0] FIRST       = 3'd3;
  localparam [2:0] WAIT        = 3'd4;
  localparam [2:0] REQUEST     = 3'd5;
  localparam [2:0] DONE        = 3'd6;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [1:0]  settle;
  reg         request_q;
  reg         hreadyout_q;
  reg         hresp_q;
  reg  [31:0] hrdata_q;
  reg         irq_q;

  wire        ack_sync;
  wire        alive_sync;
  wire        irq_sync;
  wire        settled;
  wire        open_phase;
  wire        selected;
  wire        legal;
  wire        accept;
  wire        load_address;
  wire        load_write_data;
  wire        load_read_data;
  wire        address_clk;
  wire        write_data_clk;

  // crossing from the core
  afb_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xack),
    .q(ack_sync)
  );

  afb_sync u_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_alive),
    .q(alive_sync)
  );

  afb_sync u_irq_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_core),
    .q(irq_sync)
  );

  // the synchronizers read zero for two cycles after reset whatever the core
  // drives, so no decision that needs xack or core_alive is taken before then
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // address phase
  assign open_phase = (state == IDLE) | (state == ERROR_LAST) | (state == DONE);
  assign selected = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign accept = open_phase & selected & legal & ~(settled & ~alive_sync);

  // transfer state
  always @(*) begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST, DONE: begin
        if (selected & ~legal)
          state_next = ERROR_FIRST;
        else if (selected & settled & ~alive_sync)
          state_next = ERROR_FIRST;
        else if (selected)
          state_next = FIRST;
        else
          state_next = IDLE;
      end
      ERROR_FIRST:
        state_next = ERROR_LAST;
      FIRST, WAIT: begin
        if (settled & ~alive_sync)
          state_next = ERROR_FIRST;
        else if (settled & ~ack_sync)
          state_next = REQUEST;
        else
          state_next = WAIT;
      end
      REQUEST: begin
        if (~alive_sync)
          state_next = ERROR_FIRST;
        else if (ack_sync)
          state_next = DONE;
      end
      default:
        state_next = IDLE;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // registered outputs
  assign load_read_data = (state == REQUEST) & (state_next == DONE) & ~xwrite;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      irq_q <= 1'b0;
    end else begin
      request_q <= (state_next == REQUEST);
      hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_LAST) | (state_next == DONE);
      hresp_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      hrdata_q <= load_read_data ? xrdata : 32'd0;
      irq_q <= irq_sync;
    end
  end

  assign xreq = request_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = irq_q;

  // request fields
  // no reset here, because a fabric reset must leave the fields of a request that
  // the core may still be taking exactly as they were; for the same reason the
  // address is not loaded while the reset is asserted, whatever the master drives
  assign load_address = accept & rst_n;

  afb_clock_gate u_address_gate (
    .clk(clk),
    .enable(load_address),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    xaddr <= ahb_haddr[11:2];
    xwrite <= ahb_hwrite;
  end

  assign load_write_data = (state == FIRST) & xwrite;

  afb_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(load_write_data),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always @(posedge write_data_clk) begin
    xwdata <= ahb_hwdata;
  end

endmodule

`default_nettype wire
