`timescale 1ns/1ps

module afb_madi_tb;
  import afb_symbol_pkg::symbol_of;

  localparam int FRAMES = 11;
  localparam int CHANNELS = 64;
  localparam int SUBFRAMES = FRAMES * CHANNELS;
  localparam int TRIGGER_INDEX = 10;
  localparam int INVALID_INDEX = 20;

  localparam logic [1:0] KIND_SUBFRAME = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;

  real period_ns;
  int seed;
  int depth;
  int errors;
  int cycle;
  logic [31:0] rng;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [1:0] link_enable;
  logic [4:0] madi0_symbol;
  logic madi0_valid;
  logic [4:0] madi1_symbol;
  logic madi1_valid;
  wire [1:0] mq_valid;
  logic [1:0] mq_ready;
  wire [39:0] mq_data0;
  wire [39:0] mq_data1;
  wire [1:0] link_aligned;
  wire [1:0] link_invalid;
  wire [1:0] link_loss;
  wire [1:0] link_overflow;

  afb_madi dut (
    .clk(clk),
    .rst_n(rst_n),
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

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // sent subframes, by link and serial number (frame * 64 + channel)
  logic [31:0] sent_bits [2][SUBFRAMES];
  int sent_count [2];
  int sent_cycle [2][SUBFRAMES];

  // the frame that each link loses to a full queue, and the frame cut by an invalid symbol; an
  // invalid symbol also follows the sync pair of the frame after that one
  int victim_frame [2];
  int invalid_frame [2];

  // expected entries in order: serial number, or -1 for an abort marker
  int expect_q0 [$];
  int expect_q1 [$];

  // overflow of the victim frame
  bit holding [2];
  bit cut [2];
  int queued_after_cut [2];
  int dropped_serial [2];
  int overflow_pulses [2];
  int first_pulse [2];
  int last_pulse [2];
  int resume_cycle [2];
  bit aborted [2];

  // consumer and status watchers
  int taken [2];
  logic [39:0] held_data [2];
  bit held_valid [2];
  bit seen_aligned [2];
  bit may_unalign [2];
  int unaligned_cycles [2];
  int invalid_pulses [2];

  function automatic logic [31:0] make_bits(int frame, int channel);
    logic [31:0] bits;
    bits = next_random();
    bits[0] = (channel == 0);
    bits[1] = 1'b1;
    bits[2] = channel[0];
    bits[3] = (channel == 0) && (frame % 3 == 0);
    bits[31] = ^bits[30:4];
    return bits;
  endfunction

  function automatic void push_expect(int l, int serial);
    if (l == 0) expect_q0.push_back(serial);
    else expect_q1.push_back(serial);
  endfunction

  // The victim frame's queue is held from the trigger subframe on, so the next 'depth' subframes
  // fill it and the one after them is dropped with an abort behind it. The rest of that frame
  // never reaches the queue.
  function automatic void note_sent(int l, int serial);
    int frame;
    int channel;
    frame = serial / CHANNELS;
    channel = serial % CHANNELS;
    if (frame == invalid_frame[l] + 1 || (frame == invalid_frame[l] && channel >= INVALID_INDEX)) return;
    if (frame != victim_frame[l] || !cut[l]) begin
      push_expect(l, serial);
      return;
    end
    if (queued_after_cut[l] < depth) begin
      queued_after_cut[l]++;
      push_expect(l, serial);
    end else if (queued_after_cut[l] == depth) begin
      queued_after_cut[l]++;
      dropped_serial[l] = serial;
      push_expect(l, -1);
    end
  endfunction

  task automatic send_symbol(int l, logic [4:0] symbol);
    @(negedge clk);
    if (l == 0) begin
      madi0_valid = 1'b1;
      madi0_symbol = symbol;
    end else begin
      madi1_valid = 1'b1;
      madi1_symbol = symbol;
    end
    @(negedge clk);
    if (l == 0) begin
      madi0_valid = 1'b0;
      madi0_symbol = 5'(next_random());
    end else begin
      madi1_valid = 1'b0;
      madi1_symbol = 5'(next_random());
    end
  endtask

  // An invalid symbol in frame aborts the frame. One right after a sync pair that follows it finds
  // the decoder aligned with no frame in progress, so it sends no marker.
  task automatic send_invalid(int l, bit in_frame);
    may_unalign[l] = 1;
    if (in_frame) push_expect(l, -1);
    send_symbol(l, 5'b00000);
  endtask

  // every link at the full symbol rate, one symbol every second cycle
  task automatic drive_link(int l);
    logic [31:0] bits;
    int serial;
    for (int f = 0; f < FRAMES; f++) begin
      send_symbol(l, 5'b11000);
      send_symbol(l, 5'b10001);
      if (f == invalid_frame[l] + 1) send_invalid(l, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        serial = f * CHANNELS + c;
        bits = make_bits(f, c);
        sent_bits[l][serial] = bits;
        if (f == invalid_frame[l] + 2 && c == 1) may_unalign[l] = 0;
        for (int k = 0; k < 8; k++) begin
          if (f == invalid_frame[l] && c == INVALID_INDEX && k == 3) send_invalid(l, 1);
          else send_symbol(l, symbol_of(bits[4 * k +: 4]));
        end
        sent_cycle[l][serial] = cycle;
        sent_count[l] = serial + 1;
        note_sent(l, serial);
      end
    end
    send_symbol(l, 5'b11000);
    send_symbol(l, 5'b10001);
  endtask

  function automatic int expect_size(int l);
    return (l == 0) ? expect_q0.size() : expect_q1.size();
  endfunction

  function automatic int expect_pop(int l);
    return (l == 0) ? expect_q0.pop_front() : expect_q1.pop_front();
  endfunction

  function automatic void take(int l, logic [39:0] data);
    int serial;
    logic [39:0] wanted;
    taken[l]++;
    if (expect_size(l) == 0) begin
      fail($sformatf("link %0d gave entry %010h with nothing expected", l, data));
      return;
    end
    serial = expect_pop(l);
    if (serial < 0) begin
      if (data[39:38] !== KIND_ABORT) fail($sformatf("link %0d gave %010h where an abort marker was due", l, data));
      if (cut[l]) aborted[l] = 1;
      return;
    end
    wanted = {KIND_SUBFRAME, 6'(serial % CHANNELS), sent_bits[l][serial]};
    if (data !== wanted) begin
      fail($sformatf("link %0d gave %010h, expected frame %0d channel %0d as %010h", l, data, serial / CHANNELS,
                     serial % CHANNELS, wanted));
    end
    if (serial / CHANNELS == victim_frame[l] && serial % CHANNELS == TRIGGER_INDEX && !cut[l]) begin
      cut[l] = 1;
      holding[l] = 1;
    end
  endfunction

  // consumer and watchers
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        logic [39:0] data;
        data = (l == 0) ? mq_data0 : mq_data1;
        if (held_valid[l] && (mq_valid[l] !== 1'b1 || data !== held_data[l])) begin
          fail($sformatf("link %0d queue head changed from %010h before it was taken", l, held_data[l]));
        end
        held_valid[l] = mq_valid[l] === 1'b1 && mq_ready[l] !== 1'b1;
        held_data[l] = data;
        if (mq_valid[l] === 1'b1 && mq_ready[l] === 1'b1) take(l, data);

        if (link_overflow[l] === 1'b1) begin
          overflow_pulses[l]++;
          if (first_pulse[l] < 0) first_pulse[l] = cycle;
          last_pulse[l] = cycle;
        end
        if (link_invalid[l] === 1'b1) invalid_pulses[l]++;
        else if (link_invalid[l] !== 1'b0) fail($sformatf("link %0d invalid-symbol pulse unknown", l));
        if (link_loss[l] !== 1'b0) fail($sformatf("link %0d reported a loss of sync", l));
        if (link_aligned[l] === 1'b1) seen_aligned[l] = 1;
        else if (seen_aligned[l] && may_unalign[l]) unaligned_cycles[l]++;
        else if (seen_aligned[l]) fail($sformatf("link %0d left alignment", l));
      end
    end
  end

  // The clock, the watchdog and each link run in initial blocks of their own, because a fork in the
  // main block trips Verilator when it splits functions.
  bit started;
  bit go [2];
  bit done [2];

  initial begin
    wait (started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (started);
    #(period_ns * 30000.0);
    fail("watchdog: the test did not finish in time");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (go[0]);
    drive_link(0);
    done[0] = 1;
  end

  initial begin
    wait (go[1]);
    drive_link(1);
    done[1] = 1;
  end

  // The held consumer resumes six subframe times after the drop, well before the next frame start.
  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (holding[l] && dropped_serial[l] >= 0 && sent_count[l] > dropped_serial[l] + 6) begin
        holding[l] = 0;
        resume_cycle[l] = cycle;
      end
      if (!rst_n) mq_ready[l] = 1'b0;
      else if (holding[l]) mq_ready[l] = 1'b0;
      else mq_ready[l] = next_random() % 4 != 0;
    end
  end

  task automatic report_link(int l);
    int v;
    v = victim_frame[l];
    if (!seen_aligned[l]) fail($sformatf("link %0d never aligned", l));
    if (expect_size(l) != 0) fail($sformatf("link %0d still owes %0d expected entries", l, expect_size(l)));
    if (!cut[l] || dropped_serial[l] < 0) begin
      fail($sformatf("link %0d: the overflow of frame %0d was never set up", l, v));
      return;
    end
    if (!aborted[l]) fail($sformatf("link %0d gave no abort for frame %0d", l, v));
    if (overflow_pulses[l] == 0) begin
      fail($sformatf("link %0d: no overflow pulse for the subframe that found its queue full", l));
    end else begin
      if (first_pulse[l] < sent_cycle[l][dropped_serial[l]] || first_pulse[l] > sent_cycle[l][dropped_serial[l] + 1]) begin
        fail($sformatf("link %0d: first overflow pulse at cycle %0d, the dropped subframe ended at %0d", l, first_pulse[l],
                       sent_cycle[l][dropped_serial[l]]));
      end
      if (last_pulse[l] > resume_cycle[l]) begin
        fail($sformatf("link %0d: overflow pulse at cycle %0d, after the queue was read again at %0d", l, last_pulse[l],
                       resume_cycle[l]));
      end
    end
    if (invalid_pulses[l] != 2) fail($sformatf("link %0d gave %0d invalid-symbol pulses for 2 invalid symbols", l,
                                               invalid_pulses[l]));
    if (unaligned_cycles[l] == 0) fail($sformatf("link %0d stayed aligned through its invalid symbols", l));
    $display("link %0d: frame %0d held after channel %0d, channel %0d dropped, %0d overflow pulse(s), %0d entries taken",
             l, v, TRIGGER_INDEX, dropped_serial[l] % CHANNELS, overflow_pulses[l], taken[l]);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    started = 0;
    go[0] = 0;
    go[1] = 0;
    done[0] = 0;
    done[1] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    if (!$value$plusargs("depth=%d", depth)) depth = 8;
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng == 0) rng = 1;

    victim_frame[0] = 1;
    victim_frame[1] = 6;
    invalid_frame[0] = 3;
    invalid_frame[1] = 8;
    for (int l = 0; l < 2; l++) begin
      sent_count[l] = 0;
      holding[l] = 0;
      cut[l] = 0;
      queued_after_cut[l] = 0;
      dropped_serial[l] = -1;
      overflow_pulses[l] = 0;
      first_pulse[l] = -1;
      last_pulse[l] = -1;
      resume_cycle[l] = -1;
      aborted[l] = 0;
      taken[l] = 0;
      seen_aligned[l] = 0;
      may_unalign[l] = 0;
      unaligned_cycles[l] = 0;
      invalid_pulses[l] = 0;
      held_valid[l] = 0;
      held_data[l] = '0;
    end

    clk = 0;
    rst_n = 0;
    scan_en = 0;
    link_enable = 2'b11;
    madi0_symbol = 5'h0;
    madi0_valid = 0;
    madi1_symbol = 5'h0;
    madi1_valid = 0;
    mq_ready = 2'b00;
    $display("afb_madi unit bench, seed %0d, queue depth expected %0d", seed, depth);

    started = 1;
    repeat (6) @(negedge clk);
    rst_n = 1;
    repeat (3 + next_random() % 8) @(negedge clk);
    go[0] = 1;
    repeat (1 + next_random() % 20) @(negedge clk);
    go[1] = 1;
    wait (done[0] && done[1]);
    repeat (80) @(negedge clk);

    report_link(0);
    report_link(1);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
