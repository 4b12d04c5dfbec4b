`default_nettype none

module afb_frame_writer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cw_valid,
  output wire        cw_ready,
  input  wire [1:0]  cw_kind,
  input  wire [1:0]  cw_source,
  input  wire [5:0]  cw_index,
  input  wire        cw_frame_start,
  input  wire [31:0] cw_word,
  output wire [63:0] aes_slot,
  output wire [31:0] aes_has_frame,
  output wire [3:0]  madi_slot,
  output wire [1:0]  madi_has_frame,
  output wire [127:0] madi_readable,
  input  wire [2:0]  fb_rd_en,
  input  wire [7:0]  fb_rd_addr,
  output wire [31:0] fb_rd_data_aes3,
  output wire [31:0] fb_rd_data_madi0,
  output wire [31:0] fb_rd_data_madi1
);

  localparam [1:0] KIND_WORD  = 2'd0;
  localparam [1:0] KIND_ABORT = 2'd1;
  localparam [1:0] KIND_LOSS  = 2'd2;

  localparam [1:0] SOURCE_AES3 = 2'd0;

  reg         entry_valid;
  reg  [1:0]  entry_kind;
  reg  [1:0]  entry_source;
  reg  [5:0]  entry_index;
  reg  [63:0] entry_bit;
  reg         entry_start;
  reg  [31:0] entry_word;
  wire        entry_clk;

  // input stage
  // The index is also kept decoded, which takes the decoder out of the MADI mask update.
  wire take = cw_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take;
    end
  end

  afb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= KIND_WORD;
      entry_source <= SOURCE_AES3;
      entry_index <= 6'd0;
      entry_bit <= 64'd0;
      entry_start <= 1'b0;
    end else begin
      entry_kind <= cw_kind;
      entry_source <= cw_source;
      entry_index <= cw_index;
      entry_bit <= 64'd1 << cw_index;
      entry_start <= cw_frame_start;
    end
  end

  always @(posedge entry_clk) begin
    entry_word <= cw_word;
  end

  assign cw_ready = 1'b1;

  // aes3 slot lookup
  // A Y word with no open frame is written too. It cannot complete its slot, so the slot is
  // written again before it becomes readable, and the write enable needs no in-frame lookup.
  wire [4:0] entry_port = entry_index[5:1];
  wire       entry_aes = entry_valid & (entry_source == SOURCE_AES3);
  wire       aes_write = entry_aes & (entry_kind == KIND_WORD);
  wire [1:0] port_slot = aes_slot[2 * entry_port +: 2];
  wire [7:0] aes_write_addr = {port_slot + 2'd1, entry_index};

  // aes3 port state
  // Four flops a port are too few for a clock gate of their own, so they use enables.
  genvar port;
  generate
    for (port = 0; port < 32; port = port + 1) begin : g_port
      localparam [4:0] PORT = port;
      reg [1:0] latest;
      reg       has_frame;
      reg       open;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          latest <= 2'd0;
          has_frame <= 1'b0;
          open <= 1'b0;
        end else if (entry_aes && entry_port == PORT) begin
          case (entry_kind)
            KIND_WORD: begin
              if (entry_start) begin
                open <= 1'b1;
              end else if (open) begin
                latest <= latest + 2'd1;
                has_frame <= 1'b1;
                open <= 1'b0;
              end
            end
            KIND_ABORT: begin
              open <= 1'b0;
            end
            KIND_LOSS: begin
              has_frame <= 1'b0;
              open <= 1'b0;
            end
            default: begin
            end
          endcase
        end
      end

      assign aes_slot[2 * port +: 2] = latest;
      assign aes_has_frame[port] = has_frame;
    end
  endgenerate

  // madi links
  wire [1:0]  madi_write;
  wire [15:0] madi_write_addr;

  genvar link;
  generate
    for (link = 0; link < 2; link = link + 1) begin : g_link
      localparam [1:0] SOURCE = link + 1;
      reg  [1:0]  latest;
      reg         has_frame;
      reg         started;
      reg  [63:0] written;
      reg  [63:0] readable;
      wire        link_clk;

      // write decision
      // A word is dropped unless it starts a frame or one is started. A frame start that finds
      // a started frame completes that frame and opens the next slot in the same cycle.
      wire active = entry_valid & (entry_source == SOURCE);
      wire word = active & (entry_kind == KIND_WORD);
      wire ends_frame = entry_start & started;
      wire write = word & (entry_start | started);
      wire store_completes = &(written | entry_bit);
      wire complete = ends_frame | store_completes;
      wire [1:0] write_slot = latest + (ends_frame ? 2'd2 : 2'd1);

      assign madi_write[link] = write;
      assign madi_write_addr[8 * link +: 8] = {write_slot, entry_index};

      // link state update
      // The clock runs only for a stored word, an abort or a loss, and also while reset is
      // asserted. A simulation that starts with reset already low sees no falling edge, and
      // these registers then take their reset at a gated edge instead.
      wire discard = active & ((entry_kind == KIND_ABORT) | (entry_kind == KIND_LOSS));
      wire finish = (entry_kind == KIND_WORD) & complete;
      wire open_next = (entry_kind == KIND_WORD) & (ends_frame | ~store_completes);

      afb_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | discard | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
      );

      always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
          latest <= 2'd0;
          has_frame <= 1'b0;
          started <= 1'b0;
          written <= 64'd0;
          readable <= 64'd0;
        end else begin
          started <= open_next;
          if (~open_next)
            written <= 64'd0;
          else if (ends_frame)
            written <= entry_bit;
          else
            written <= written | entry_bit;
          if (finish) begin
            latest <= latest + 2'd1;
            has_frame <= 1'b1;
            readable <= ends_frame ? written : {64{1'b1}};
          end else if (entry_kind == KIND_LOSS) begin
            has_frame <= 1'b0;
          end
        end
      end

      assign madi_slot[2 * link +: 2] = latest;
      assign madi_has_frame[link] = has_frame;
      assign madi_readable[64 * link +: 64] = readable;
    end
  endgenerate

  // frame buffers
  afb_sram_frame u_fb_aes3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .a_enable (aes_write),
    .a_addr   (aes_write_addr),
    .a_wdata  (entry_word),
    .b_enable (fb_rd_en[0]),
    .b_addr   (fb_rd_addr),
    .b_rdata  (fb_rd_data_aes3)
  );

  afb_sram_frame u_fb_madi0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .a_enable (madi_write[0]),
    .a_addr   (madi_write_addr[7:0]),
    .a_wdata  (entry_word),
    .b_enable (fb_rd_en[1]),
    .b_addr   (fb_rd_addr),
    .b_rdata  (fb_rd_data_madi0)
  );

  afb_sram_frame u_fb_madi1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .a_enable (madi_write[1]),
    .a_addr   (madi_write_addr[15:8]),
    .a_wdata  (entry_word),
    .b_enable (fb_rd_en[2]),
    .b_addr   (fb_rd_addr),
    .b_rdata  (fb_rd_data_madi1)
  );

endmodule

`default_nettype wire
