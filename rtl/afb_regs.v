`default_nettype none

module afb_regs #(
  parameter LANES = 5
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  xreq,
  input  wire [11:2]           xaddr,
  input  wire                  xwrite,
  input  wire [31:0]           xwdata,
  output wire                  xack,
  output reg  [31:0]           xrdata,
  output wire                  irq_core,

  output reg  [31:0]           port_enable,
  output wire [1:0]            link_enable,
  input  wire [31:0]           lock,
  input  wire [63:0]           cs_held,
  input  wire [127:0]          cs_count,
  input  wire [LANES-1:0]      lane_busy,
  input  wire [31:0]           queue_drop,
  output wire [63:0]           cs_release,
  output wire                  cs_rd_req,
  output wire [4:0]            cs_rd_port,
  output wire                  cs_rd_sub,
  output wire [2:0]            cs_rd_word,
  input  wire [LANES-1:0]      cs_rd_ack,
  input  wire [32*LANES-1:0]   cs_rd_data,

  input  wire [1:0]            link_aligned,
  input  wire [1:0]            link_invalid,
  input  wire [1:0]            link_loss,
  input  wire [1:0]            link_overflow,
  input  wire [1:0]            madi_has_frame,

  input  wire                  cw_valid,
  input  wire                  cw_ready,
  input  wire [1:0]            cw_kind,
  input  wire [1:0]            cw_source,
  input  wire [5:0]            cw_index,
  input  wire [31:0]           cw_word
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] ACCESS  = 2'd1;
  localparam [1:0] CS_WAIT = 2'd2;
  localparam [1:0] ACK     = 2'd3;

  integer lane;
  integer merged;

  reg  [1:0]  state;
  reg         alive_q;
  reg         primed;
  reg         ready;
  reg         dropped;
  reg         ack_q;
  reg         cs_rd_req_q;
  reg  [11:2] access_addr;
  reg         access_write;
  reg  [31:0] access_wdata;

  reg  [1:0]  link_enable_q;
  reg  [31:0] port_irq_enable;
  reg  [12:0] link_irq_enable;
  reg  [31:0] port_error;
  reg  [12:0] link_error;
  reg  [31:0] lock_q;
  reg  [63:0] cs_release_q;
  reg         irq_q;
  reg  [31:0] cycle_count;
  reg  [LANES-1:0] busy_q;
  reg  [32*LANES-1:0] busy_count;

  reg         snoop_valid;
  reg         snoop_ready;
  reg  [1:0]  snoop_kind;
  reg  [1:0]  snoop_source;
  reg  [4:0]  snoop_port;
  reg  [2:0]  snoop_flags;

  reg  [31:0] read_value;
  reg  [31:0] cs_data_merged;
  reg  [12:0] link_error_set;

  wire        request_sync;
  wire        take;
  wire        cs_access;
  wire        cs_zero_word;
  wire        cs_read;
  wire        cs_ack_any;
  wire        finish;
  wire        write_en;
  wire        write_port_enable;
  wire        write_port_irq;
  wire        write_link_enable;
  wire        write_link_irq;
  wire        write_port_error;
  wire        write_link_error;
  wire        write_release0;
  wire        write_release1;
  wire        load_read_data;
  wire        snoop_word;
  wire [31:0] port_word_error;
  wire [31:0] port_error_set;
  wire [31:0] port_error_clear;
  wire [12:0] link_error_clear;
  wire        access_clk;
  wire        port_enable_clk;
  wire        port_irq_clk;
  wire        read_data_clk;

  // crossing from the fabric
  afb_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xreq),
    .q(request_sync)
  );

  // alive and handshake arming
  // the synchronizer reads zero for two cycles after reset, so xreq counts as
  // seen low only from the third cycle on and a request left over from before
  // the reset is never taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      primed <= 1'b0;
      ready <= 1'b0;
    end else begin
      alive_q <= 1'b1;
      primed <= alive_q;
      ready <= ready | (primed & ~request_sync);
    end
  end

  // access sequence
  // an access whose request falls before it finishes was abandoned by a fabric
  // reset; it completes without xack, so that its data never answers a newer request
  assign take = (state == IDLE) & ready & request_sync;
  assign cs_access = access_addr[11];
  assign cs_zero_word = access_addr[4] & access_addr[3];
  assign cs_read = cs_access & ~access_write & ~cs_zero_word;
  assign cs_ack_any = |cs_rd_ack;
  assign finish = ((state == ACCESS) & ~cs_read) | ((state == CS_WAIT) & cs_ack_any);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      ack_q <= 1'b0;
      cs_rd_req_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= ACCESS;
          dropped <= 1'b0;
        end
        ACCESS: begin
          if (cs_read) begin
            state <= CS_WAIT;
            cs_rd_req_q <= 1'b1;
          end else if (~request_sync) begin
            state <= IDLE;
          end else begin
            state <= ACK;
            ack_q <= 1'b1;
          end
          dropped <= ~request_sync;
        end
        CS_WAIT: begin
          if (cs_ack_any) begin
            cs_rd_req_q <= 1'b0;
            if (dropped | ~request_sync) begin
              state <= IDLE;
            end else begin
              state <= ACK;
              ack_q <= 1'b1;
            end
          end
          dropped <= dropped | ~request_sync;
        end
        default: begin
          if (~request_sync) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign xack = ack_q;
  assign cs_rd_req = cs_rd_req_q;
  assign cs_rd_port = access_addr[10:6];
  assign cs_rd_sub = access_addr[5];
  assign cs_rd_word = access_addr[4:2];

  // captured access
  afb_clock_gate u_access_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always @(posedge access_clk) begin
    access_addr <= xaddr;
    access_write <= xwrite;
    access_wdata <= xwdata;
  end

  // write decode
  assign write_en = (state == ACCESS) & access_write;
  assign write_port_enable = write_en & (access_addr == 10'h001);
  assign write_link_enable = write_en & (access_addr == 10'h002);
  assign write_port_error = write_en & (access_addr == 10'h005);
  assign write_link_error = write_en & (access_addr == 10'h006);
  assign write_port_irq = write_en & (access_addr == 10'h007);
  assign write_link_irq = write_en & (access_addr == 10'h008);
  assign write_release0 = write_en & (access_addr == 10'h022);
  assign write_release1 = write_en & (access_addr == 10'h023);

  // control registers
  // The gate is open during reset, so that a reset asserted from power-up reaches the
  // gated flops in simulation, where an asynchronous reset acts only on its edge.
  afb_clock_gate u_port_enable_gate (
    .clk(clk),
    .enable(write_port_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(port_enable_clk)
  );

  always @(posedge port_enable_clk or negedge rst_n) begin
    if (!rst_n)
      port_enable <= 32'hFFFF_FFFF;
    else
      port_enable <= access_wdata;
  end

  afb_clock_gate u_port_irq_gate (
    .clk(clk),
    .enable(write_port_irq | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(port_irq_clk)
  );

  always @(posedge port_irq_clk or negedge rst_n) begin
    if (!rst_n)
      port_irq_enable <= 32'd0;
    else
      port_irq_enable <= access_wdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable_q <= 2'b11;
      link_irq_enable <= 13'd0;
    end else begin
      if (write_link_enable)
        link_enable_q <= access_wdata[1:0];
      if (write_link_irq)
        link_irq_enable <= {access_wdata[12:8], 3'b000, access_wdata[4:0]};
    end
  end

  assign link_enable = link_enable_q;

  // channel status release pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cs_release_q <= 64'd0;
    else
      cs_release_q <= {write_release1 ? access_wdata : 32'd0, write_release0 ? access_wdata : 32'd0};
  end

  assign cs_release = cs_release_q;

  // checker snoop
  // the writer's handshake is copied into flops before any decoding, so the
  // snoop adds only a register load to the checker's output path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      snoop_ready <= 1'b0;
      snoop_kind <= 2'd0;
      snoop_source <= 2'd0;
      snoop_port <= 5'd0;
      snoop_flags <= 3'd0;
    end else begin
      snoop_valid <= cw_valid;
      snoop_ready <= cw_ready;
      snoop_kind <= cw_kind;
      snoop_source <= cw_source;
      snoop_port <= cw_index[5:1];
      snoop_flags <= cw_word[29:27];
    end
  end

  assign snoop_word = snoop_valid & snoop_ready & (snoop_kind == 2'd0);

  // error events
  assign port_word_error = (snoop_word & (snoop_source == 2'd0) & (|snoop_flags)) ? (32'd1 << snoop_port) : 32'd0;
  assign port_error_set = queue_drop | (lock_q & ~lock) | port_word_error;

  always @(*) begin
    link_error_set = 13'd0;
    link_error_set[0] = link_invalid[0];
    link_error_set[1] = link_loss[0];
    link_error_set[2] = snoop_word & (snoop_source == 2'd1) & snoop_flags[0];
    link_error_set[3] = snoop_word & (snoop_source == 2'd1) & snoop_flags[2];
    link_error_set[4] = link_overflow[0];
    link_error_set[8] = link_invalid[1];
    link_error_set[9] = link_loss[1];
    link_error_set[10] = snoop_word & (snoop_source == 2'd2) & snoop_flags[0];
    link_error_set[11] = snoop_word & (snoop_source == 2'd2) & snoop_flags[2];
    link_error_set[12] = link_overflow[1];
  end

  // write one to clear, a set in the same cycle wins
  assign port_error_clear = write_port_error ? access_wdata : 32'd0;
  assign link_error_clear = write_link_error ? access_wdata[12:0] : 13'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 32'd0;
      port_error <= 32'd0;
      link_error <= 13'd0;
      irq_q <= 1'b0;
    end else begin
      lock_q <= lock;
      port_error <= (port_error & ~port_error_clear) | port_error_set;
      link_error <= (link_error & ~link_error_clear) | link_error_set;
      irq_q <= (|(port_error & port_irq_enable)) | (|(link_error & link_irq_enable));
    end
  end

  assign irq_core = irq_q;

  // counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      busy_q <= {LANES{1'b0}};
    end else begin
      cycle_count <= cycle_count + 32'd1;
      busy_q <= lane_busy;
    end
  end

  genvar counted;
  generate
    for (counted = 0; counted < LANES; counted = counted + 1) begin : g_busy
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          busy_count[32*counted +: 32] <= 32'd0;
        else if (busy_q[counted])
          busy_count[32*counted +: 32] <= busy_count[32*counted +: 32] + 32'd1;
      end
    end
  endgenerate

  // read multiplexer
  always @(*) begin
    read_value = 32'd0;
    case (access_addr)
      10'h000: read_value = {24'hAFB100, LANES[7:0]};
      10'h001: read_value = port_enable;
      10'h002: read_value = {30'd0, link_enable_q};
      10'h003: read_value = lock_q;
      10'h004: read_value = {22'd0, madi_has_frame[1], link_aligned[1], 6'd0, madi_has_frame[0], link_aligned[0]};
      10'h005: read_value = port_error;
      10'h006: read_value = {19'd0, link_error};
      10'h007: read_value = port_irq_enable;
      10'h008: read_value = {19'd0, link_irq_enable};
      10'h009: read_value = cycle_count;
      10'h020: read_value = cs_held[31:0];
      10'h021: read_value = cs_held[63:32];
      10'h024: read_value = cs_count[31:0];
      10'h025: read_value = cs_count[63:32];
      10'h026: read_value = cs_count[95:64];
      10'h027: read_value = cs_count[127:96];
      default: read_value = 32'd0;
    endcase
    for (lane = 0; lane < LANES; lane = lane + 1)
      if ((access_addr[11:5] == 7'h02) & (access_addr[4:2] == lane[2:0]))
        read_value = busy_count[32*lane +: 32];
    if (cs_access)
      read_value = 32'd0;
  end

  always @(*) begin
    cs_data_merged = 32'd0;
    for (merged = 0; merged < LANES; merged = merged + 1)
      cs_data_merged = cs_data_merged | cs_rd_data[32*merged +: 32];
  end

  // read data, held without reset until the next access
  assign load_read_data = finish & ~access_write;

  afb_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(load_read_data),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (state == CS_WAIT)
      xrdata <= cs_data_merged;
    else
      xrdata <= read_value;
  end

endmodule

`default_nettype wire
