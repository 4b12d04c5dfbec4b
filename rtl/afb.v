`default_nettype none

module afb #(
  parameter LANES = 5
) (
  input  wire        core_clk,
  input  wire        fabric_clk,
  input  wire        rst_core_n,
  input  wire        rst_fabric_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,

  input  wire [31:0] aes_line,
  input  wire [4:0]  madi0_symbol,
  input  wire        madi0_valid,
  input  wire [4:0]  madi1_symbol,
  input  wire        madi1_valid,

  input  wire        rtr_req_valid,
  input  wire [7:0]  rtr_req_channel,
  output wire        rtr_rsp_valid,
  output wire [31:0] rtr_rsp_sample,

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
  output wire        ahb_irq
);

  wire                 core_rst_n;

  wire [4:0]           round_cycle;
  wire                 sample_en;
  wire                 word0_load;
  wire                 word1_load;
  wire [255:0]         word0;
  wire [255:0]         word1;

  wire [31:0]          port_enable;
  wire [1:0]           link_enable;
  wire [31:0]          lock;
  wire [63:0]          cs_held;
  wire [127:0]         cs_count;
  wire [63:0]          cs_release;
  wire [31:0]          queue_drop;
  wire [LANES-1:0]     lane_busy;
  wire                 cs_rd_req;
  wire [4:0]           cs_rd_port;
  wire                 cs_rd_sub;
  wire [2:0]           cs_rd_word;
  wire [LANES-1:0]     cs_rd_ack;
  wire [32*LANES-1:0]  cs_rd_data;

  wire [LANES-1:0]     sf_valid;
  wire [LANES-1:0]     sf_ready;
  wire [37*LANES-1:0]  sf_data;

  wire [1:0]           mq_valid;
  wire [1:0]           mq_ready;
  wire [39:0]          mq_data0;
  wire [39:0]          mq_data1;
  wire [1:0]           link_aligned;
  wire [1:0]           link_invalid;
  wire [1:0]           link_loss;
  wire [1:0]           link_overflow;

  wire                 cw_valid;
  wire                 cw_ready;
  wire [1:0]           cw_kind;
  wire [1:0]           cw_source;
  wire [5:0]           cw_index;
  wire                 cw_frame_start;
  wire [31:0]          cw_word;

  wire [63:0]          aes_slot;
  wire [31:0]          aes_has_frame;
  wire [3:0]           madi_slot;
  wire [1:0]           madi_has_frame;
  wire [127:0]         madi_readable;
  wire [2:0]           fb_rd_en;
  wire [7:0]           fb_rd_addr;
  wire [31:0]          fb_rd_data_aes3;
  wire [31:0]          fb_rd_data_madi0;
  wire [31:0]          fb_rd_data_madi1;

  wire                 xreq;
  wire [11:2]          xaddr;
  wire                 xwrite;
  wire [31:0]          xwdata;
  wire                 xack;
  wire [31:0]          xrdata;
  wire                 core_alive;
  wire                 irq_core;

  // the chains are stitched after synthesis
  assign scan_out = 8'd0;

  // core reset
  afb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n),
    .released(core_alive)
  );

  // round timing
  afb_timebase u_timebase (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .round_cycle(round_cycle),
    .sample_en(sample_en),
    .word0_load(word0_load),
    .word1_load(word1_load)
  );

  // line samplers
  genvar port;
  generate
    for (port = 0; port < 32; port = port + 1) begin : g_sampler
      afb_port_sampler u_sampler (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .line(aes_line[port]),
        .sample_en(sample_en),
        .word0_load(word0_load),
        .word1_load(word1_load),
        .word0(word0[8 * port +: 8]),
        .word1(word1[8 * port +: 8])
      );
    end
  endgenerate

  // recovery lanes, each on its own group of ports
  genvar lane;
  genvar local_port;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam FIRST_PORT = (32 * lane) / LANES;
      localparam PORT_COUNT = (32 * (lane + 1)) / LANES - FIRST_PORT;

      wire [63:0] lane_word0;
      wire [63:0] lane_word1;
      wire [7:0]  lane_port_enable;
      wire [15:0] lane_cs_release;
      wire [7:0]  lane_lock;
      wire [15:0] lane_cs_held;
      wire [31:0] lane_cs_count;
      wire [7:0]  lane_queue_drop;
      wire [5:0]  lane_cs_offset;
      wire        lane_cs_req;

      for (local_port = 0; local_port < 8; local_port = local_port + 1) begin : g_port
        if (local_port < PORT_COUNT) begin : g_used
          assign lane_word0[8 * local_port +: 8] = word0[8 * (FIRST_PORT + local_port) +: 8];
          assign lane_word1[8 * local_port +: 8] = word1[8 * (FIRST_PORT + local_port) +: 8];
          assign lane_port_enable[local_port] = port_enable[FIRST_PORT + local_port];
          assign lane_cs_release[2 * local_port +: 2] = cs_release[2 * (FIRST_PORT + local_port) +: 2];
          assign lock[FIRST_PORT + local_port] = lane_lock[local_port];
          assign cs_held[2 * (FIRST_PORT + local_port) +: 2] = lane_cs_held[2 * local_port +: 2];
          assign cs_count[4 * (FIRST_PORT + local_port) +: 4] = lane_cs_count[4 * local_port +: 4];
          assign queue_drop[FIRST_PORT + local_port] = lane_queue_drop[local_port];
        end else begin : g_unused
          assign lane_word0[8 * local_port +: 8] = 8'd0;
          assign lane_word1[8 * local_port +: 8] = 8'd0;
          assign lane_port_enable[local_port] = 1'b0;
          assign lane_cs_release[2 * local_port +: 2] = 2'd0;
        end
      end

      // channel-status reads go to the lane that owns the port
      assign lane_cs_offset = {1'b0, cs_rd_port} - FIRST_PORT[5:0];
      assign lane_cs_req = cs_rd_req & (lane_cs_offset < PORT_COUNT[5:0]);

      afb_lane #(
        .LANE(lane),
        .LANES(LANES)
      ) u_lane (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .round_cycle(round_cycle),
        .word0_bus(lane_word0),
        .word1_bus(lane_word1),
        .port_enable(lane_port_enable),
        .sf_valid(sf_valid[lane]),
        .sf_ready(sf_ready[lane]),
        .sf_data(sf_data[37 * lane +: 37]),
        .lock(lane_lock),
        .cs_held(lane_cs_held),
        .cs_count(lane_cs_count),
        .cs_release(lane_cs_release),
        .busy(lane_busy[lane]),
        .queue_drop(lane_queue_drop),
        .cs_rd_req(lane_cs_req),
        .cs_rd_port(lane_cs_offset[2:0]),
        .cs_rd_sub(cs_rd_sub),
        .cs_rd_word(cs_rd_word),
        .cs_rd_ack(cs_rd_ack[lane]),
        .cs_rd_data(cs_rd_data[32 * lane +: 32])
      );
    end
  endgenerate

  // madi links
  afb_madi u_madi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_enable(link_enable),
    .madi0_symbol(madi0_symbol),
    .madi0_valid(madi0_valid),
    .madi1_symbol(madi1_symbol),
    .madi1_valid(madi1_valid),
    .mq_valid(mq_valid),
    .mq_ready(mq_ready),
    .mq_data0(mq_data0),
    .mq_data1(mq_data1),
    .link_aligned(link_aligned),
    .link_invalid(link_invalid),
    .link_loss(link_loss),
    .link_overflow(link_overflow)
  );

  // parity and channel-status check
  afb_checker #(
    .LANES(LANES)
  ) u_checker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sf_valid(sf_valid),
    .sf_ready(sf_ready),
    .sf_data(sf_data),
    .mq_valid(mq_valid),
    .mq_ready(mq_ready),
    .mq_data0(mq_data0),
    .mq_data1(mq_data1),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_kind(cw_kind),
    .cw_source(cw_source),
    .cw_index(cw_index),
    .cw_frame_start(cw_frame_start),
    .cw_word(cw_word)
  );

  // frame buffers
  afb_frame_writer u_writer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_kind(cw_kind),
    .cw_source(cw_source),
    .cw_index(cw_index),
    .cw_frame_start(cw_frame_start),
    .cw_word(cw_word),
    .aes_slot(aes_slot),
    .aes_has_frame(aes_has_frame),
    .madi_slot(madi_slot),
    .madi_has_frame(madi_has_frame),
    .madi_readable(madi_readable),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data_aes3(fb_rd_data_aes3),
    .fb_rd_data_madi0(fb_rd_data_madi0),
    .fb_rd_data_madi1(fb_rd_data_madi1)
  );

  // router read port
  afb_router_read u_router (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rtr_req_valid(rtr_req_valid),
    .rtr_req_channel(rtr_req_channel),
    .aes_slot(aes_slot),
    .aes_has_frame(aes_has_frame),
    .madi_slot(madi_slot),
    .madi_has_frame(madi_has_frame),
    .madi_readable(madi_readable),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data_aes3(fb_rd_data_aes3),
    .fb_rd_data_madi0(fb_rd_data_madi0),
    .fb_rd_data_madi1(fb_rd_data_madi1),
    .rtr_rsp_valid(rtr_rsp_valid),
    .rtr_rsp_sample(rtr_rsp_sample)
  );

  // ahb slave in the fabric domain
  afb_ahb_bridge u_bridge (
    .clk(fabric_clk),
    .rst_n(rst_fabric_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .xreq(xreq),
    .xaddr(xaddr),
    .xwrite(xwrite),
    .xwdata(xwdata),
    .xack(xack),
    .xrdata(xrdata),
    .core_alive(core_alive),
    .irq_core(irq_core)
  );

  // register file in the core domain
  afb_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .xreq(xreq),
    .xaddr(xaddr),
    .xwrite(xwrite),
    .xwdata(xwdata),
    .xack(xack),
    .xrdata(xrdata),
    .irq_core(irq_core),
    .port_enable(port_enable),
    .link_enable(link_enable),
    .lock(lock),
    .cs_held(cs_held),
    .cs_count(cs_count),
    .lane_busy(lane_busy),
    .queue_drop(queue_drop),
    .cs_release(cs_release),
    .cs_rd_req(cs_rd_req),
    .cs_rd_port(cs_rd_port),
    .cs_rd_sub(cs_rd_sub),
    .cs_rd_word(cs_rd_word),
    .cs_rd_ack(cs_rd_ack),
    .cs_rd_data(cs_rd_data),
    .link_aligned(link_aligned),
    .link_invalid(link_invalid),
    .link_loss(link_loss),
    .link_overflow(link_overflow),
    .madi_has_frame(madi_has_frame),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_kind(cw_kind),
    .cw_source(cw_source),
    .cw_index(cw_index),
    .cw_word(cw_word)
  );

endmodule

`default_nettype wire
