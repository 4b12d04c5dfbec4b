`default_nettype none

module afb_router_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rtr_req_valid,
  input  wire [7:0]  rtr_req_channel,
  input  wire [63:0] aes_slot,
  input  wire [31:0] aes_has_frame,
  input  wire [3:0]  madi_slot,
  input  wire [1:0]  madi_has_frame,
  input  wire [127:0] madi_readable,
  output wire [2:0]  fb_rd_en,
  output wire [7:0]  fb_rd_addr,
  input  wire [31:0] fb_rd_data_aes3,
  input  wire [31:0] fb_rd_data_madi0,
  input  wire [31:0] fb_rd_data_madi1,
  output wire        rtr_rsp_valid,
  output wire [31:0] rtr_rsp_sample
);

  reg         request_valid;
  reg  [7:0]  request_channel;
  reg         lookup_valid;
  reg  [2:0]  lookup_select;
  reg         data_valid;
  reg  [2:0]  data_select;
  reg         response_valid;
  reg  [31:0] response_sample;

  // edge 1: request at the east edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rtr_req_valid;
    end
  end

  always @(posedge clk) begin
    request_channel <= rtr_req_channel;
  end

  // edge 2: slot lookup, address to the frame buffers
  wire [1:0] source = request_channel[7:6];
  wire [5:0] index = request_channel[5:0];
  wire [4:0] port = index[5:1];
  wire [1:0] port_slot = aes_slot[2 * port +: 2];
  wire       port_has_frame = aes_has_frame[port];
  wire [1:0] slot = source[1] ? madi_slot[3:2] : (source[0] ? madi_slot[1:0] : port_slot);

  assign fb_rd_en[0] = request_valid & (source == 2'd0) & port_has_frame;
  // an index that the latest frame did not write is left unread and answers a zero word
  assign fb_rd_en[1] = request_valid & (source == 2'd1) & madi_has_frame[0] & madi_readable[{1'b0, index}];
  assign fb_rd_en[2] = request_valid & (source == 2'd2) & madi_has_frame[1] & madi_readable[{1'b1, index}];
  assign fb_rd_addr = {slot, index};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_select <= 3'd0;
    end else begin
      lookup_valid <= request_valid;
      lookup_select <= fb_rd_en;
    end
  end

  // edge 3: read data registered inside the frame buffers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_select <= 3'd0;
    end else begin
      data_valid <= lookup_valid;
      data_select <= lookup_select;
    end
  end

  // edge 4: buffer select, response at the east edge
  // An unread buffer leaves the sample at zero, which is the zero word for source 3, for a
  // source without a frame and for no request. The port register is therefore loaded in every
  // cycle on the free-running clock.
  wire [31:0] selected = ({32{data_select[0]}} & fb_rd_data_aes3)
                       | ({32{data_select[1]}} & fb_rd_data_madi0)
                       | ({32{data_select[2]}} & fb_rd_data_madi1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_sample <= 32'd0;
    end else begin
      response_valid <= data_valid;
      response_sample <= selected;
    end
  end

  assign rtr_rsp_valid = response_valid;
  assign rtr_rsp_sample = response_sample;

endmodule

`default_nettype wire
