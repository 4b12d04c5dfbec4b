`default_nettype none

module afb_checker #(
  parameter LANES = 5
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire [LANES-1:0]   sf_valid,
  output wire [LANES-1:0]   sf_ready,
  input  wire [37*LANES-1:0] sf_data,

  input  wire [1:0]         mq_valid,
  output wire [1:0]         mq_ready,
  input  wire [39:0]        mq_data0,
  input  wire [39:0]        mq_data1,

  output wire               cw_valid,
  input  wire               cw_ready,
  output wire [1:0]         cw_kind,
  output wire [1:0]         cw_source,
  output wire [5:0]         cw_index,
  output wire               cw_frame_start,
  output wire [31:0]        cw_word
);

  localparam QUEUES = LANES + 2;
  localparam ENTRY = 42;

  localparam [1:0] KIND_WORD = 2'd0;
  localparam [1:0] KIND_LOSS = 2'd2;

  // entry fields
  localparam PAYLOAD_TOP = 27;
  localparam ACTIVE = 28;
  localparam CODE_ERROR = 29;
  localparam BLOCK_START = 30;
  localparam FRAME_START = 31;
  localparam INDEX_LOW = 32;
  localparam SOURCE_LOW = 38;
  localparam KIND_LOW = 40;

  integer q;
  integer e;

  reg                   phase_q;
  reg  [QUEUES-1:0]     last_grant_q;
  reg  [QUEUES-1:0]     grant_q;
  reg                   last_blocked_q;
  reg                   issue_valid_q;
  reg  [ENTRY-1:0]      issue_entry_q;
  reg                   fetch_valid_q;
  reg  [ENTRY-1:0]      fetch_entry_q;
  reg                   known_q;
  reg  [191:0]          entry_valid_q;
  reg                   sram_enable_q;
  reg                   sram_read_q;
  reg                   sram_write_q;
  reg  [7:0]            sram_addr_q;
  reg  [17:0]           sram_wdata_q;
  reg                   out_valid_q;
  reg  [1:0]            out_kind_q;
  reg  [1:0]            out_source_q;
  reg  [5:0]            out_index_q;
  reg                   out_frame_start_q;
  reg  [31:0]           out_word_q;

  reg  [QUEUES-1:0]     after_last;
  reg  [QUEUES-1:0]     grant_other;
  reg                   found;
  reg  [ENTRY-1:0]      selected;
  reg  [191:0]          valid_set;
  reg  [191:0]          valid_clear;

  wire [ENTRY*QUEUES-1:0] head_bus;
  wire [QUEUES-1:0]     head_valid;
  wire [QUEUES-1:0]     request;
  wire [QUEUES-1:0]     request_other;
  wire [QUEUES-1:0]     same_channel;
  wire [QUEUES-1:0]     grant_next;
  wire                  last_valid;
  wire                  last_same;
  wire                  last_blocked_next;
  wire                  last_blocked;
  wire                  issue_word;
  wire                  issue_free;
  wire                  turn;
  wire                  granted;
  wire                  advance;
  wire                  fetch_move;
  wire                  update;
  wire                  update_word;
  wire                  update_loss;
  wire [9:0]            issue_next;
  wire                  issue_next_word;
  wire                  read_next;
  wire [7:0]            fetch_addr;
  wire [1:0]            fetch_kind;
  wire [1:0]            fetch_source;
  wire [5:0]            fetch_index;
  wire [255:0]          valid_lookup;
  wire [31:0]           state_read;
  wire [17:0]           state;
  wire [7:0]            crc;
  wire [7:0]            position;
  wire                  in_block;
  wire                  crc_error;
  wire                  block_start;
  wire                  c_bit;
  wire [7:0]            crc_base;
  wire                  feedback;
  wire [7:0]            crc_next;
  wire                  counting;
  wire                  block_end;
  wire [7:0]            position_next;
  wire                  in_block_next;
  wire                  crc_error_next;
  wire [17:0]           state_next;
  wire                  parity_error;
  wire [31:0]           word;
  wire                  issue_clk;
  wire                  fetch_clk;
  wire                  out_clk;

  // queue heads in one entry format
  genvar lane;
  genvar queue;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      wire [36:0] data;
      wire        marker;

      assign data = sf_data[37*lane +: 37];
      assign marker = data[36];
      assign head_valid[lane] = sf_valid[lane];
      assign head_bus[ENTRY*lane +: ENTRY] = {marker ? KIND_LOSS : KIND_WORD,
                                              2'd0,
                                              data[35:31],
                                              data[30] & ~marker,
                                              ~data[30] & ~marker,
                                              data[29],
                                              data[28],
                                              ~marker,
                                              data[27:0]};

    end
  endgenerate

  assign head_valid[LANES] = mq_valid[0];
  assign head_valid[LANES+1] = mq_valid[1];
  assign head_bus[ENTRY*LANES +: ENTRY] = {mq_data0[39:38], 2'd1, mq_data0[37:32], mq_data0[0], mq_data0[3], 1'b0, mq_data0[1], mq_data0[31:4]};
  assign head_bus[ENTRY*(LANES+1) +: ENTRY] = {mq_data1[39:38], 2'd2, mq_data1[37:32], mq_data1[0], mq_data1[3], 1'b0, mq_data1[1], mq_data1[31:4]};

  // turn phase
  // Reads of the state SRAM go in even cycles and writes in odd ones.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  assign advance = ~phase_q & ~out_valid_q;

  // The pick for the next odd cycle is made in the even cycle before it, from
  // the heads of that cycle, and registered as a one-hot grant. A head stays
  // until it is taken, so the odd cycle only muxes the granted head into the
  // issue register. A head that arrives in the odd cycle waits for the next
  // turn.
  assign issue_free = ~issue_valid_q | advance;
  assign turn = ~phase_q & issue_free;

  // in-flight check
  // An entry for the channel whose state is still being updated would read
  // the old state, so it waits one turn. Only the queue that gave the entry
  // now moving to the fetch stage can hold the same channel. Its next head is
  // compared when the entry moves, and the result holds until the next move.
  // A queue that is empty then waits one turn too, because its head may
  // arrive only later.
  assign fetch_addr = fetch_entry_q[KIND_LOW-1:INDEX_LOW];
  assign fetch_kind = fetch_entry_q[ENTRY-1:KIND_LOW];
  assign issue_word = issue_valid_q & (issue_entry_q[ENTRY-1:KIND_LOW] == KIND_WORD);

  generate
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin : g_request
      assign same_channel[queue] = head_bus[ENTRY*queue+INDEX_LOW +: 8] == issue_entry_q[KIND_LOW-1:INDEX_LOW];
    end
  endgenerate

  assign last_valid = |(last_grant_q & head_valid);
  assign last_same = |(last_grant_q & same_channel);
  assign last_blocked_next = issue_word & (~last_valid | last_same);
  assign last_blocked = advance ? last_blocked_next : last_blocked_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_blocked_q <= 1'b0;
    else if (advance)
      last_blocked_q <= last_blocked_next;
  end

  assign request = {QUEUES{turn}} & head_valid & ~(last_grant_q & {QUEUES{last_blocked}});
  assign request_other = request & ~last_grant_q;

  // round robin
  // The queue granted last comes last in the order, so the in-flight check
  // only decides whether it takes a turn that no other queue wants. This keeps
  // the compare out of the priority chain.
  always @(*) begin
    after_last[0] = 1'b0;
    for (q = 1; q < QUEUES; q = q + 1)
      after_last[q] = after_last[q-1] | last_grant_q[q-1];
  end

  always @(*) begin
    grant_other = {QUEUES{1'b0}};
    found = 1'b0;
    for (q = 0; q < QUEUES; q = q + 1) begin
      if (request_other[q] & after_last[q] & ~found) begin
        grant_other[q] = 1'b1;
        found = 1'b1;
      end
    end
    for (q = 0; q < QUEUES; q = q + 1) begin
      if (request_other[q] & ~found) begin
        grant_other[q] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign grant_next = found ? grant_other : (request & last_grant_q);

  // the grant is high in the odd cycle only
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grant_q <= {QUEUES{1'b0}};
    else
      grant_q <= grant_next;
  end

  always @(*) begin
    selected = {ENTRY{1'b0}};
    for (q = 0; q < QUEUES; q = q + 1)
      selected = selected | (head_bus[ENTRY*q +: ENTRY] & {ENTRY{grant_q[q]}});
  end

  assign granted = |grant_q;
  assign sf_ready = grant_q[LANES-1:0];
  assign mq_ready = grant_q[QUEUES-1:LANES];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_grant_q <= {1'b1, {(QUEUES-1){1'b0}}};
    else if (granted)
      last_grant_q <= grant_q;
  end

  // issue stage
  afb_clock_gate u_issue_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_entry_q <= selected;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_valid_q <= 1'b0;
    else if (granted)
      issue_valid_q <= 1'b1;
    else if (advance)
      issue_valid_q <= 1'b0;
  end

  // fetch stage
  assign fetch_move = advance & issue_valid_q;

  afb_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_move),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always @(posedge fetch_clk) begin
    fetch_entry_q <= issue_entry_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fetch_valid_q <= 1'b0;
    else if (advance)
      fetch_valid_q <= issue_valid_q;
  end

  // entry valid flags
  // The flag is sampled every cycle for the entry in the fetch stage, so it
  // is settled by the update cycle that follows.
  assign valid_lookup = {64'd0, entry_valid_q};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      known_q <= 1'b0;
    else
      known_q <= valid_lookup[fetch_addr];
  end

  assign update = advance & fetch_valid_q;
  assign update_word = update & (fetch_kind == KIND_WORD);
  assign update_loss = update & (fetch_kind == KIND_LOSS);
  assign fetch_source = fetch_entry_q[KIND_LOW-1:SOURCE_LOW];
  assign fetch_index = fetch_entry_q[SOURCE_LOW-1:INDEX_LOW];

  // A loss marker returns the source's channels to the reset state: both
  // channels of the AES3 port, or all 64 of the MADI link.
  always @(*) begin
    valid_set = 192'd0;
    valid_clear = 192'd0;
    for (e = 0; e < 192; e = e + 1) begin
      valid_set[e] = update_word & (fetch_addr == e[7:0]);
      valid_clear[e] = update_loss & (fetch_source == e[7:6]) & ((fetch_source != 2'd0) | (fetch_index[5:1] == e[5:1]));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_valid_q <= 192'd0;
    else
      entry_valid_q <= (entry_valid_q & ~valid_clear) | valid_set;
  end

  // state update
  assign state = known_q ? state_read[17:0] : 18'd0;
  assign crc = state[7:0];
  assign position = state[15:8];
  assign in_block = state[16];
  assign crc_error = state[17];

  assign block_start = fetch_entry_q[BLOCK_START];
  assign c_bit = fetch_entry_q[26];
  assign crc_base = block_start ? 8'hFF : crc;
  assign feedback = c_bit ^ crc_base[7];
  assign crc_next = {crc_base[6:0], 1'b0} ^ (feedback ? 8'h1D : 8'h00);
  assign counting = block_start | in_block;
  assign block_end = ~block_start & in_block & (position == 8'd191);
  assign position_next = block_start ? 8'd1 : position + 8'd1;
  assign in_block_next = block_start | (in_block & ~block_end);
  assign crc_error_next = block_end ? (crc_next != 8'd0) : crc_error;
  assign state_next = counting ? {crc_error_next, in_block_next, position_next, crc_next} : state;

  // sample word
  assign parity_error = ^fetch_entry_q[PAYLOAD_TOP:0];
  assign word = {fetch_entry_q[ACTIVE],
                 block_start,
                 crc_error_next,
                 fetch_entry_q[CODE_ERROR],
                 parity_error,
                 fetch_entry_q[26:0]};

  // output and write-back registers
  afb_clock_gate u_out_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_kind_q <= fetch_kind;
    out_source_q <= fetch_source;
    out_index_q <= fetch_index;
    out_frame_start_q <= fetch_entry_q[FRAME_START];
    out_word_q <= (fetch_kind == KIND_WORD) ? word : 32'd0;
    sram_wdata_q <= state_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (update)
      out_valid_q <= 1'b1;
    else if (cw_ready)
      out_valid_q <= 1'b0;
  end

  // state SRAM port
  // The read is decided in the odd cycle before it, from the entry that will
  // sit in the issue stage and from whether the output register will be free.
  assign issue_next = issue_valid_q ? issue_entry_q[ENTRY-1:INDEX_LOW] : selected[ENTRY-1:INDEX_LOW];
  assign issue_next_word = (issue_valid_q | granted) & (issue_next[9:8] == KIND_WORD);
  assign read_next = phase_q & issue_next_word & (~out_valid_q | cw_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_read_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_addr_q <= 8'd0;
    end else begin
      sram_enable_q <= read_next | update_word;
      sram_read_q <= read_next;
      sram_write_q <= update_word;
      sram_addr_q <= phase_q ? issue_next[7:0] : fetch_addr;
    end
  end

  afb_sram_state u_state_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(sram_enable_q),
    .write(sram_write_q),
    .read(sram_read_q),
    .addr(sram_addr_q),
    .wdata({14'd0, sram_wdata_q}),
    .wmask(32'hFFFF_FFFF),
    .rdata(state_read)
  );

  assign cw_valid = out_valid_q;
  assign cw_kind = out_kind_q;
  assign cw_source = out_source_q;
  assign cw_index = out_index_q;
  assign cw_frame_start = out_frame_start_q;
  assign cw_word = out_word_q;

endmodule

`default_nettype wire
