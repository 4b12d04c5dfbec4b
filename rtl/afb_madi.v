`default_nettype none

module afb_madi (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  link_enable,

  input  wire [4:0]  madi0_symbol,
  input  wire        madi0_valid,
  input  wire [4:0]  madi1_symbol,
  input  wire        madi1_valid,

  output wire [1:0]  mq_valid,
  input  wire [1:0]  mq_ready,
  output wire [39:0] mq_data0,
  output wire [39:0] mq_data1,

  output wire [1:0]  link_aligned,
  output wire [1:0]  link_invalid,
  output wire [1:0]  link_loss,
  output wire [1:0]  link_overflow
);

  localparam [1:0] KIND_SUBFRAME = 2'd0;
  localparam [1:0] KIND_ABORT    = 2'd1;
  localparam [1:0] KIND_LOSS     = 2'd2;

  localparam [4:0] SYMBOL_J = 5'b11000;
  localparam [4:0] SYMBOL_K = 5'b10001;

  reg  [9:0]  symbol_q;
  reg  [1:0]  valid_q;

  wire [79:0] queue_bus;

  // input registers at the west edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_q <= 10'd0;
      valid_q <= 2'b00;
    end else begin
      symbol_q <= {madi1_symbol, madi0_symbol};
      valid_q <= {madi1_valid, madi0_valid};
    end
  end

  genvar link;
  genvar slot;

  generate
    for (link = 0; link < 2; link = link + 1) begin : g_link

      reg          aligned_q;
      reg          in_frame_q;
      reg          j_seen_q;
      reg          live_q;
      reg  [2:0]   position_q;
      reg  [5:0]   channel_q;
      reg  [7:0]   idle_q;
      reg  [12:0]  frame_timer_q;
      reg  [27:0]  shift_q;
      reg          pending_q;
      reg          pending_loss_q;
      reg  [2:0]   write_ptr_q;
      reg  [2:0]   read_ptr_q;
      reg  [3:0]   fill_q;
      reg          invalid_q;
      reg          loss_q;
      reg          overflow_q;

      reg  [3:0]   nibble;
      reg          is_data;
      reg  [1:0]   push_kind;

      wire [4:0]   symbol;
      wire         strobe;
      wire         is_j;
      wire         is_k;
      wire         good;
      wire         data_symbol;
      wire         j_symbol;
      wire         k_symbol;
      wire         bad_symbol;
      wire         sync_error;
      wire         take_nibble;
      wire         complete;
      wire         start_bit;
      wire         frame_start;
      wire         too_many;
      wire         send;
      wire [5:0]   index;
      wire [31:0]  subframe;
      wire         idle_expired;
      wire         frame_expired;
      wire         loss_event;
      wire         invalid_event;
      wire         abort_event;
      wire         subframe_event;
      wire         marker_event;
      wire         full;
      wire         push_pending;
      wire         push_marker;
      wire         push_subframe;
      wire         push;
      wire         pop;
      wire         drop;
      wire [39:0]  push_data;
      wire [319:0] slot_bus;
      wire         shift_clk;

      assign symbol = symbol_q[5*link +: 5];
      assign strobe = valid_q[link] & link_enable[link];

      // 4b5b decode
      always @(*) begin
        is_data = 1'b1;
        nibble = 4'h0;
        case (symbol)
          5'b11110: nibble = 4'h0;
          5'b01001: nibble = 4'h1;
          5'b10100: nibble = 4'h2;
          5'b10101: nibble = 4'h3;
          5'b01010: nibble = 4'h4;
          5'b01011: nibble = 4'h5;
          5'b01110: nibble = 4'h6;
          5'b01111: nibble = 4'h7;
          5'b10010: nibble = 4'h8;
          5'b10011: nibble = 4'h9;
          5'b10110: nibble = 4'hA;
          5'b10111: nibble = 4'hB;
          5'b11010: nibble = 4'hC;
          5'b11011: nibble = 4'hD;
          5'b11100: nibble = 4'hE;
          5'b11101: nibble = 4'hF;
          default: is_data = 1'b0;
        endcase
      end

      assign is_j = (symbol == SYMBOL_J);
      assign is_k = (symbol == SYMBOL_K);
      assign good = strobe & (is_data | is_j | is_k);
      assign data_symbol = strobe & is_data;
      assign j_symbol = strobe & is_j;
      assign k_symbol = strobe & is_k;
      assign bad_symbol = strobe & ~(is_data | is_j | is_k);

      // symbol checks while aligned
      // J and K may only stand as a pair on a subframe boundary.
      assign sync_error = bad_symbol
                        | (j_symbol & (j_seen_q | (position_q != 3'd0)))
                        | (k_symbol & ~j_seen_q)
                        | (data_symbol & j_seen_q);

      // subframe assembly
      assign take_nibble = aligned_q & data_symbol & ~j_seen_q;
      assign complete = take_nibble & (position_q == 3'd7);
      assign subframe = {nibble, shift_q};
      assign start_bit = shift_q[0];
      assign frame_start = complete & start_bit;
      assign too_many = complete & ~start_bit & in_frame_q & (channel_q == 6'd63);
      assign send = complete & (start_bit | in_frame_q) & ~too_many;
      assign index = start_bit ? 6'd0 : channel_q + 6'd1;

      // link events
      assign idle_expired = ~good & (idle_q == 8'd255);
      assign frame_expired = ~frame_start & (frame_timer_q == 13'd8191);
      assign loss_event = live_q & (~link_enable[link] | idle_expired | frame_expired);
      assign invalid_event = ~loss_event & aligned_q & (sync_error | too_many);
      assign abort_event = invalid_event & in_frame_q;
      assign subframe_event = ~loss_event & send;
      assign marker_event = loss_event | abort_event;

      // decoder state
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          aligned_q <= 1'b0;
          in_frame_q <= 1'b0;
          j_seen_q <= 1'b0;
          position_q <= 3'd0;
          channel_q <= 6'd0;
        end else if (loss_event | invalid_event | ~link_enable[link]) begin
          aligned_q <= 1'b0;
          in_frame_q <= 1'b0;
          j_seen_q <= 1'b0;
          position_q <= 3'd0;
        end else if (~aligned_q) begin
          if (j_symbol)
            j_seen_q <= 1'b1;
          else if (strobe)
            j_seen_q <= 1'b0;
          if (k_symbol & j_seen_q)
            aligned_q <= 1'b1;
        end else begin
          if (j_symbol)
            j_seen_q <= 1'b1;
          else if (k_symbol)
            j_seen_q <= 1'b0;
          if (take_nibble)
            position_q <= position_q + 3'd1;
          if (drop)
            in_frame_q <= 1'b0;
          else if (frame_start)
            in_frame_q <= 1'b1;
          if (send)
            channel_q <= index;
        end
      end

      afb_clock_gate u_shift_gate (
        .clk(clk),
        .enable(take_nibble),
        .test_enable(scan_en),
        .gated_clk(shift_clk)
      );

      always @(posedge shift_clk) begin
        shift_q <= {nibble, shift_q[27:4]};
      end

      // loss of sync timers
      // Both run only while the link is live, that is after a valid symbol
      // since reset or the last loss, so a link that never carried a signal
      // reports no loss.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          live_q <= 1'b0;
          idle_q <= 8'd0;
          frame_timer_q <= 13'd0;
        end else begin
          if (loss_event | ~link_enable[link])
            live_q <= 1'b0;
          else if (good)
            live_q <= 1'b1;
          if (~live_q | good)
            idle_q <= 8'd0;
          else
            idle_q <= idle_q + 8'd1;
          if (~live_q | loss_event | frame_start)
            frame_timer_q <= 13'd0;
          else
            frame_timer_q <= frame_timer_q + 13'd1;
        end
      end

      // queue write
      // A marker that meets a full queue waits as pending and goes first when
      // room opens, and subframes behind it are dropped so the order holds. A
      // subframe dropped at a full queue leaves an abort pending, so the writer
      // discards the frame that lost it.
      assign full = fill_q[3];
      assign push_pending = pending_q & ~full;
      assign push_marker = ~pending_q & marker_event & ~full;
      assign push_subframe = ~pending_q & subframe_event & ~full;
      assign push = push_pending | push_marker | push_subframe;
      assign drop = subframe_event & (pending_q | full);
      assign pop = mq_valid[link] & mq_ready[link];

      always @(*) begin
        if (push_pending)
          push_kind = pending_loss_q ? KIND_LOSS : KIND_ABORT;
        else if (push_marker)
          push_kind = loss_event ? KIND_LOSS : KIND_ABORT;
        else
          push_kind = KIND_SUBFRAME;
      end

      assign push_data = push_subframe ? {KIND_SUBFRAME, index, subframe} : {push_kind, 38'd0};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_q <= 1'b0;
          pending_loss_q <= 1'b0;
        end else if (pending_q & full) begin
          pending_loss_q <= pending_loss_q | loss_event;
        end else if ((marker_event & (pending_q | full)) | (drop & ~pending_q)) begin
          pending_q <= 1'b1;
          pending_loss_q <= loss_event;
        end else begin
          pending_q <= 1'b0;
          pending_loss_q <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_ptr_q <= 3'd0;
          read_ptr_q <= 3'd0;
          fill_q <= 4'd0;
        end else begin
          if (push)
            write_ptr_q <= write_ptr_q + 3'd1;
          if (pop)
            read_ptr_q <= read_ptr_q + 3'd1;
          if (push & ~pop)
            fill_q <= fill_q + 4'd1;
          else if (pop & ~push)
            fill_q <= fill_q - 4'd1;
        end
      end

      // queue entries
      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot

        reg  [39:0] entry_q;

        wire        entry_clk;

        afb_clock_gate u_entry_gate (
          .clk(clk),
          .enable(push & (write_ptr_q == slot)),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_q <= push_data;
        end

        assign slot_bus[40*slot +: 40] = entry_q;

      end

      assign mq_valid[link] = (fill_q != 4'd0);
      assign queue_bus[40*link +: 40] = slot_bus[40*read_ptr_q +: 40];

      // status pulses
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          invalid_q <= 1'b0;
          loss_q <= 1'b0;
          overflow_q <= 1'b0;
        end else begin
          invalid_q <= invalid_event;
          loss_q <= loss_event;
          overflow_q <= drop;
        end
      end

      assign link_aligned[link] = aligned_q;
      assign link_invalid[link] = invalid_q;
      assign link_loss[link] = loss_q;
      assign link_overflow[link] = overflow_q;

    end
  endgenerate

  assign mq_data0 = queue_bus[39:0];
  assign mq_data1 = queue_bus[79:40];

endmodule

`default_nettype wire
