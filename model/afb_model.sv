package afb_model_pkg;

  // times are core_clk edge numbers
  localparam int NEVER = 32'h3fff_ffff;

  localparam int KIND_X = 0;
  localparam int KIND_Y = 1;
  localparam int KIND_Z = 2;

  // A subframe with a certain line code error flag and data that are not defined. After a short
  // pulse the lane may also find the preamble missing and send the subframe early, and the port's
  // captures that are capturing may then return to armed, so they are left unknown. FLAW_MISSING is
  // a subframe after which the lane certainly finds the preamble missing and then finds the next one.
  localparam int FLAW_NONE = 0;
  localparam int FLAW_RUN = 1;
  localparam int FLAW_PULSE = 2;
  localparam int FLAW_VIOLATION = 3;
  localparam int FLAW_MISSING = 4;

  localparam int MADI_UNALIGNED = 0;
  localparam int MADI_ALIGNED = 1;
  localparam int MADI_IN_FRAME = 2;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_LINK_ENABLE = 12'h008;
  localparam logic [11:0] REG_PORT_LOCK = 12'h00C;
  localparam logic [11:0] REG_LINK_STATUS = 12'h010;
  localparam logic [11:0] REG_PORT_ERROR = 12'h014;
  localparam logic [11:0] REG_LINK_ERROR = 12'h018;
  localparam logic [11:0] REG_PORT_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_LINK_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_CYCLE_COUNT = 12'h024;
  localparam logic [11:0] REG_LANE_BUSY = 12'h040;
  localparam logic [11:0] REG_CS_HELD_0 = 12'h080;
  localparam logic [11:0] REG_CS_HELD_1 = 12'h084;
  localparam logic [11:0] REG_CS_RELEASE_0 = 12'h088;
  localparam logic [11:0] REG_CS_RELEASE_1 = 12'h08C;
  localparam logic [11:0] REG_CS_COUNT = 12'h090;
  localparam logic [11:0] REG_CS_DATA = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'hAFB1_0005;
  localparam int LANES = 5;

  // unlisted bits read as zero
  localparam logic [31:0] LINK_ENABLE_BITS = 32'h0000_0003;
  localparam logic [31:0] LINK_IRQ_BITS = 32'h0000_1F1F;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic b);
    logic f;
    f = b ^ crc[7];
    crc8_step = {crc[6:0], 1'b0} ^ (f ? 8'h1D : 8'h00);
  endfunction

  // bits 184 to 191 carry the crc of bits 0 to 183, crc[7] first
  function automatic logic [191:0] cs_seal(input logic [191:0] block);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 0; i < 184; i++) crc = crc8_step(crc, block[i]);
    for (int j = 0; j < 8; j++) block[184 + j] = crc[7 - j];
    cs_seal = block;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x ^ 32'h9E37_79B9;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    mix32 = h;
  endfunction

  // value history of one register field, with a window for every change
  class afb_timeline;
    bit ordered;
    longint value_q[$];
    int early_q[$];
    int late_q[$];
    bit must_q[$];

    function new(bit ordered_in, longint init);
      ordered = ordered_in;
      push(init, 0, 0, 1);
    endfunction

    function void push(longint value, int early, int late, bit must);
      value_q.push_back(value);
      early_q.push_back(early);
      late_q.push_back(late);
      must_q.push_back(must);
    endfunction

    // A change that overrides pending ones: an entry of 'value' still due when the change can begin
    // is dropped if it cannot come before the change ends, and is no longer required otherwise.
    function void withdraw(longint value, int early, int late);
      for (int i = value_q.size() - 1; i > 0; i--) begin
        if (value_q[i] == value && late_q[i] > early) begin
          if (early_q[i] >= late) begin
            value_q.delete(i);
            early_q.delete(i);
            late_q.delete(i);
            must_q.delete(i);
          end else begin
            must_q[i] = 0;
          end
        end
      end
    endfunction

    function void reset_to(longint value, int t);
      value_q.delete();
      early_q.delete();
      late_q.delete();
      must_q.delete();
      push(value, t, t, 1);
    endfunction

    // newest mandatory entry visible by ta, and the latest start among them
    int floor_index;
    int floor_early;

    function void settle_at(int ta);
      floor_index = -1;
      floor_early = -NEVER;
      for (int j = 0; j < value_q.size(); j++) begin
        if (must_q[j] && late_q[j] <= ta) begin
          floor_index = j;
          if (early_q[j] > floor_early) floor_early = early_q[j];
        end
      end
    endfunction

    function bit superseded(int i);
      return (ordered && i < floor_index) || floor_early > late_q[i];
    endfunction

    function bit possible(longint value, int ta, int tb);
      settle_at(ta);
      for (int i = 0; i < value_q.size(); i++) begin
        if (value_q[i] == value && early_q[i] <= tb && !superseded(i)) return 1;
      end
      return 0;
    endfunction

    // the single value over the window, if only one is possible
    function bit settled(int ta, int tb, output longint value);
      bit any;
      settle_at(ta);
      any = 0;
      value = 0;
      for (int i = 0; i < value_q.size(); i++) begin
        if (early_q[i] <= tb && !superseded(i)) begin
          if (any && value_q[i] != value) return 0;
          any = 1;
          value = value_q[i];
        end
      end
      return any;
    endfunction

    function string describe(int ta, int tb);
      string s;
      s = "";
      settle_at(ta);
      for (int i = 0; i < value_q.size(); i++) begin
        if (early_q[i] <= tb && !superseded(i)) s = {s, $sformatf(" %0d@[%0d,%0d]", value_q[i], early_q[i], late_q[i])};
      end
      return s;
    endfunction

    function void prune(int ta);
      int i;
      if (value_q.size() < 16) return;
      settle_at(ta);
      i = value_q.size() - 1;
      while (i >= 0) begin
        if (superseded(i) && value_q.size() > 1) begin
          value_q.delete(i);
          early_q.delete(i);
          late_q.delete(i);
          must_q.delete(i);
        end
        i--;
      end
    endfunction

    function longint newest();
      return value_q[value_q.size() - 1];
    endfunction
  endclass

  class afb_frame;
    logic [31:0] word[64];
    logic [31:0] care[64];
    int number;
    int line_frame;
    int done;
    logic [63:0] read_back;

    function new(int number_in);
      number = number_in;
      line_frame = -1;
      done = NEVER;
      read_back = '0;
      foreach (word[i]) begin
        word[i] = 32'h0;
        care[i] = 32'hFFFF_FFFF;
      end
    endfunction
  endclass

  // complete frames of one source in the order they become readable
  class afb_source;
    string name;
    afb_frame frame_q[$];
    int early_q[$];
    int late_q[$];
    bit must_q[$];
    int first;
    int seen[64];

    function new(string name_in);
      afb_frame zero;
      name = name_in;
      first = 0;
      foreach (seen[i]) seen[i] = 0;
      zero = new(-1);
      push(zero, 0, 0, 1);
    endfunction

    function void push(afb_frame f, int early, int late, bit must);
      frame_q.push_back(f);
      early_q.push_back(early);
      late_q.push_back(late);
      must_q.push_back(must);
    endfunction

    function void push_zero(int early, int late, bit must);
      afb_frame zero;
      zero = new(-1);
      push(zero, early, late, must);
    endfunction

    function int floor_at(int t);
      int k;
      k = first;
      for (int i = 0; i < frame_q.size(); i++) begin
        if (must_q[i] && late_q[i] <= t) k = first + i;
      end
      return k;
    endfunction

    function void prune(int t);
      int k;
      k = floor_at(t);
      while (first < k) begin
        void'(frame_q.pop_front());
        void'(early_q.pop_front());
        void'(late_q.pop_front());
        void'(must_q.pop_front());
        first++;
      end
    endfunction

    function bit fits(int i, int index, int t, logic [31:0] observed);
      return early_q[i] <= t + 3 && ((observed ^ frame_q[i].word[index]) & frame_q[i].care[index]) == 32'h0;
    endfunction

    // request registered at edge t, data read from the buffer up to edge t + 3
    function string check(int index, int t, logic [31:0] observed);
      int low;
      string s;
      prune(t);
      low = (seen[index] > first) ? seen[index] : first;
      for (int i = low - first; i < frame_q.size(); i++) begin
        if (fits(i, index, t, observed)) begin
          seen[index] = first + i;
          // every frame that the word fits counts as read back at this index
          for (int j = i; j < frame_q.size(); j++) begin
            if (fits(j, index, t, observed)) frame_q[j].read_back[index] = 1;
          end
          return "";
        end
      end
      s = $sformatf("%s index %0d at edge %0d returned %08h, expected one of:", name, index, t, observed);
      for (int i = low - first; i < frame_q.size(); i++) begin
        if (early_q[i] <= t + 3) begin
          s = {s, $sformatf(" frame %0d %08h/%08h [%0d,%0d]%s", frame_q[i].number, frame_q[i].word[index],
                            frame_q[i].care[index], early_q[i], late_q[i], must_q[i] ? "" : "?")};
        end
      end
      return s;
    endfunction
  endclass

  class afb_model;
    int latency;
    int lane_latency;
    int now;
    bit in_reset;
    int core_leave;

    afb_source source[34];

    // aes3 frame assembly
    bit aes_running[32];
    int aes_ui[32];
    int aes_lock_by[32];
    bit aes_have_x[32];
    bit aes_x_sure[32];
    bit aes_zframe[32];
    afb_frame aes_next[32];
    int aes_frames[32];

    // every aes3 frame in the order it completed
    afb_frame aes_done[32][$];

    // checker state per channel number
    bit block_in[192];
    int block_pos[192];
    logic [7:0] block_crc[192];
    bit block_sure[192];
    int crc_flag[192];
    int verdicts[192];

    // channel-status capture per aes3 channel
    int cs_state[64];
    int cs_pos[64];
    logic [191:0] cs_bits[64];
    bit cs_sure[64];
    // the lane may have left this capture in another state, so its holds, counts and block are open
    bit cs_loose[64];
    bit cs_release_pending[64];
    int cs_release_early[64];
    int cs_release_late[64];
    int cs_count[64];
    logic [191:0] cs_known[$];

    // madi decoder
    int madi_state[2];
    int madi_index[2];
    bit madi_complete[2];
    bit madi_enabled[2];
    afb_frame madi_frame[2];
    int madi_frames[2];
    int madi_last_symbol[2];
    int madi_last_start[2];
    int madi_sync_after[2];
    bit madi_sure[2];
    bit madi_live[2];
    int madi_live_since[2];

    // every madi frame in the order it completed
    afb_frame madi_done[2][$];

    // register views
    afb_timeline lock_line[32];
    afb_timeline port_error[32];
    // Bit 4 (queue overflow) is never set here: at the rates of the specification a link's queue
    // cannot overflow, so a read that shows it fails as any unexpected bit does.
    afb_timeline link_error[2][5];
    afb_timeline link_aligned[2];
    afb_timeline link_frame[2];
    afb_timeline cs_held[64];
    afb_timeline cs_counter[64];
    afb_timeline cs_store[64];

    logic [31:0] port_enable;
    logic [31:0] link_enable;
    logic [31:0] port_irq_enable;
    logic [31:0] link_irq_enable;
    bit rw_open[4];
    logic [31:0] rw_other[4];
    longint lane_busy_last[8];

    function new();
      latency = 400;
      lane_latency = 96;
      now = 0;
      core_leave = 0;
      in_reset = 1;
      foreach (verdicts[i]) verdicts[i] = 0;
      for (int p = 0; p < 32; p++) source[p] = new($sformatf("aes3 port %0d", p));
      source[32] = new("madi link 0");
      source[33] = new("madi link 1");
      for (int p = 0; p < 32; p++) begin
        aes_running[p] = 0;
        aes_ui[p] = 12;
        aes_lock_by[p] = NEVER;
        aes_frames[p] = 0;
        lock_line[p] = new(1, 0);
        port_error[p] = new(0, 0);
      end
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 5; b++) link_error[l][b] = new(0, 0);
        link_aligned[l] = new(1, 0);
        link_frame[l] = new(1, 0);
        madi_enabled[l] = 1;
        madi_frames[l] = 0;
      end
      for (int c = 0; c < 64; c++) begin
        cs_held[c] = new(0, 0);
        cs_counter[c] = new(1, 0);
        cs_store[c] = new(0, 0);
      end
      clear_core(0);
    endfunction

    // resets

    function void clear_core(int t);
      for (int p = 0; p < 32; p++) begin
        source[p].push_zero(t, t, 1);
        aes_have_x[p] = 0;
        aes_lock_by[p] = NEVER;
        lock_line[p].reset_to(0, t);
        port_error[p].reset_to(0, t);
      end
      for (int l = 0; l < 2; l++) begin
        source[32 + l].push_zero(t, t, 1);
        madi_state[l] = MADI_UNALIGNED;
        madi_complete[l] = 1;
        madi_enabled[l] = 1;
        madi_last_symbol[l] = t;
        madi_last_start[l] = t;
        madi_sync_after[l] = NEVER;
        madi_sure[l] = 0;
        madi_live[l] = 0;
        madi_live_since[l] = t;
        for (int b = 0; b < 5; b++) link_error[l][b].reset_to(0, t);
        link_aligned[l].reset_to(0, t);
        link_frame[l].reset_to(0, t);
      end
      for (int c = 0; c < 192; c++) begin
        block_in[c] = 0;
        block_pos[c] = 0;
        block_crc[c] = 8'hFF;
        block_sure[c] = 0;
        crc_flag[c] = 0;
      end
      for (int c = 0; c < 64; c++) begin
        cs_state[c] = 0;
        cs_pos[c] = 0;
        cs_bits[c] = '0;
        cs_sure[c] = 1;
        cs_loose[c] = 0;
        cs_release_pending[c] = 0;
        cs_count[c] = 0;
        cs_held[c].reset_to(0, t);
        cs_counter[c].reset_to(0, t);
        cs_store[c].reset_to(0, t);
      end
      port_enable = 32'hFFFF_FFFF;
      link_enable = 32'h0000_0003;
      port_irq_enable = 32'h0;
      link_irq_enable = 32'h0;
      foreach (rw_open[i]) rw_open[i] = 0;
      foreach (lane_busy_last[i]) lane_busy_last[i] = 0;
    endfunction

    function void core_reset(int t);
      in_reset = 1;
      clear_core(t);
    endfunction

    // the core leaves reset at edge t
    function void core_release(int t);
      in_reset = 0;
      core_leave = t;
      madi_sync_after[0] = t;
      madi_sync_after[1] = t;
      for (int p = 0; p < 32; p++) begin
        if (aes_running[p] && port_enable[p]) begin
          lock_line[p].push(1, t + 60 * aes_ui[p], lock_late(t, aes_ui[p]), 1);
          aes_lock_by[p] = lock_late(t, aes_ui[p]);
        end
      end
    endfunction

    // a valid signal locks within 5 subframe times of its start
    function int lock_late(int t, int ui);
      return t + 320 * ui + 64;
    endfunction

    // checker

    // returns the crc flag after this subframe: 0, 1, or 2 for either
    function int check_channel(int channel, bit block_start, bit c_bit, bit sure);
      if (block_start) begin
        block_in[channel] = 1;
        block_pos[channel] = 0;
        block_crc[channel] = 8'hFF;
        block_sure[channel] = sure;
      end
      if (block_in[channel]) begin
        if (!sure) block_sure[channel] = 0;
        block_crc[channel] = crc8_step(block_crc[channel], c_bit);
        block_pos[channel]++;
        if (block_pos[channel] == 192) begin
          block_in[channel] = 0;
          crc_flag[channel] = block_sure[channel] ? (block_crc[channel] != 8'h0) : 2;
          if (block_sure[channel] && block_crc[channel] == 8'h0) verdicts[channel]++;
        end
      end
      return crc_flag[channel];
    endfunction

    function void forget_crc(int channel);
      block_in[channel] = 0;
      crc_flag[channel] = 2;
    endfunction

    // loss of lock or sync returns the channel to its reset state
    function void clear_crc(int channel);
      block_in[channel] = 0;
      crc_flag[channel] = 0;
    endfunction

    // aes3

    function void aes_start(int p, int t, int ui_cycles);
      aes_running[p] = 1;
      aes_ui[p] = ui_cycles;
      if (!in_reset && port_enable[p]) begin
        lock_line[p].push(1, t + 60 * ui_cycles, lock_late(t, ui_cycles), 1);
        aes_lock_by[p] = lock_late(t, ui_cycles);
      end
    endfunction

    function void aes_lose(int p, int early, int late, bit must, bit was_locked);
      aes_have_x[p] = 0;
      aes_lock_by[p] = NEVER;
      lock_line[p].withdraw(1, early, late);
      lock_line[p].push(0, early, late, 1);
      source[p].push_zero(early, late + latency, 1);
      if (was_locked) port_error[p].push(1, early, late + 16, must);
      for (int s = 0; s < 2; s++) begin
        clear_crc(2 * p + s);
        cs_state[2 * p + s] = 0;
        cs_release_pending[2 * p + s] = 0;
        cs_count[2 * p + s] = 0;
        cs_loose[2 * p + s] = 0;
        cs_held[2 * p + s].push(0, early, late + 16, 1);
        cs_counter[2 * p + s].push(0, early, late + 16, 1);
      end
    endfunction

    // the line stops toggling after edge t
    function void aes_cut(int p, int t);
      int ui;
      ui = aes_ui[p];
      aes_running[p] = 0;
      if (in_reset || !port_enable[p]) return;
      aes_lose(p, t + ui, t + 4 * ui + 64, 1, 1);
    endfunction

    // a run longer than 3.47 UI that starts at edge t: lock is lost, then found again on the same signal
    function void aes_long_run(int p, int t);
      int ui;
      ui = aes_ui[p];
      if (in_reset || !aes_running[p] || !port_enable[p]) return;
      aes_lose(p, t + 3 * ui, t + 4 * ui + 64, 1, 1);
      lock_line[p].push(1, t + 60 * ui, lock_late(t, ui), 1);
      aes_lock_by[p] = lock_late(t, ui);
    endfunction

    // the lane leaves locked inside an x or z subframe, so it is never sent
    function void aes_drop(int p);
      if (in_reset || !aes_running[p] || !port_enable[p]) return;
      aes_have_x[p] = 0;
      forget_crc(2 * p);
      cs_sure[2 * p] = 0;
    endfunction

    // sent to the checker in [early, t], captured by the lane within lane_latency of that
    function void cs_subframe(int channel, bit block_start, bit c_bit, bit sure, int early, int t);
      int late;
      late = t + lane_latency;
      if (block_start) begin
        if (cs_state[channel] == 2 && cs_release_pending[channel]) begin
          if (cs_release_late[channel] + 4 < early) begin
            cs_state[channel] = 0;
            cs_release_pending[channel] = 0;
          end else if (cs_release_early[channel] <= t + lane_latency) begin
            cs_state[channel] = 0;
            cs_release_pending[channel] = 0;
            sure = 0;
          end
        end
        if (cs_state[channel] != 2 || cs_loose[channel]) begin
          cs_state[channel] = 1;
          cs_pos[channel] = 0;
          cs_bits[channel] = '0;
          cs_sure[channel] = sure && !cs_loose[channel];
          cs_store[channel].push(-1, early, late, 1);
        end
      end
      if (cs_state[channel] == 1) begin
        if (!sure) cs_sure[channel] = 0;
        cs_bits[channel][cs_pos[channel]] = c_bit;
        cs_pos[channel]++;
        if (cs_pos[channel] == 192) begin
          cs_state[channel] = 2;
          cs_count[channel] = (cs_count[channel] + 1) % 4;
          if (cs_sure[channel]) begin
            cs_known.push_back(cs_bits[channel]);
            cs_store[channel].push(cs_known.size(), early, late, 1);
            cs_held[channel].push(1, early, late, 1);
            cs_counter[channel].push(cs_count[channel], early, late, 1);
          end else begin
            cs_store[channel].push(-1, early, late, 1);
            cs_held[channel].push(1, early, late, 0);
            cs_counter[channel].push(-1, early, late, 0);
            cs_counter[channel].push(cs_count[channel], early, late, 0);
          end
        end
      end
    endfunction

    // one subframe, the next preamble started at edge t_end and was complete at t_sent
    // missing_next: no preamble follows, so the subframe carries the line code error flag and may
    // be sent as soon as the preamble is found missing
    // flaw: a certain error flag with undefined data, which leaves the frame and every later
    // subframe defined; line_frame is the encoder's frame number
    function void aes_subframe(int p, int kind, logic [27:0] slots, bit code_error, int flaw, int line_frame,
                               int t_begin, int t_end, int t_sent, bit missing_next);
      int sub;
      int early;
      int channel;
      bit block_start;
      bit sure;
      bit c_sure;
      int flag;
      logic [31:0] word;
      logic [31:0] care;
      if (in_reset || !aes_running[p] || !port_enable[p]) return;
      sub = (kind == KIND_Y) ? 1 : 0;
      channel = 2 * p + sub;
      if (sub == 0) begin
        aes_zframe[p] = (kind == KIND_Z);
        aes_x_sure[p] = t_begin >= aes_lock_by[p];
      end
      sure = (sub == 0) ? aes_x_sure[p] : (aes_have_x[p] && aes_x_sure[p]);
      if (sub == 1 && !aes_have_x[p]) begin
        forget_crc(channel);
        cs_sure[channel] = 0;
        return;
      end
      block_start = aes_zframe[p];
      if (code_error && flaw == FLAW_NONE) sure = 0;
      c_sure = sure && flaw == FLAW_NONE;
      early = missing_next ? t_end : t_sent;
      if (flaw == FLAW_PULSE || flaw == FLAW_MISSING) early = t_begin;
      flag = check_channel(channel, block_start, slots[26], c_sure);
      cs_subframe(channel, block_start, slots[26], c_sure, early, t_sent);

      // the port searches, so both its captures that are still capturing wait for the next block
      if (missing_next || flaw == FLAW_MISSING) begin
        for (int s = 0; s < 2; s++) if (cs_state[2 * p + s] == 1) cs_state[2 * p + s] = 0;
      end

      // a pulse may or may not lead to a missing preamble, which would stop either capture
      if (flaw == FLAW_PULSE) begin
        for (int s = 0; s < 2; s++) begin
          if (cs_state[2 * p + s] == 1) begin
            cs_loose[2 * p + s] = 1;
            cs_sure[2 * p + s] = 0;
          end
        end
      end

      word = {1'b1, block_start, flag == 1, code_error || missing_next, ^slots, slots[26:0]};
      care = 32'hFFFF_FFFF;
      if (flag == 2) care[29] = 0;
      if (code_error) care = 32'h9000_0000;
      if (flaw != FLAW_NONE) care = (flag == 2) ? 32'hD000_0000 : 32'hF000_0000;

      if (code_error || missing_next || ^slots || flag == 1) port_error[p].push(1, early, t_sent + latency, sure || code_error);
      else if (flag == 2) port_error[p].push(1, early, t_sent + latency, 0);

      if (sub == 0) begin
        aes_next[p] = new(aes_frames[p]);
        aes_next[p].line_frame = line_frame;
        aes_next[p].word[2 * p] = word;
        aes_next[p].care[2 * p] = care;
        aes_have_x[p] = 1;
      end else if (aes_have_x[p]) begin
        aes_next[p].word[2 * p + 1] = word;
        aes_next[p].care[2 * p + 1] = care;
        source[p].push(aes_next[p], early, t_sent + latency, sure);
        aes_done[p].push_back(aes_next[p]);
        aes_frames[p]++;
        aes_have_x[p] = 0;
      end
    endfunction

    // madi

    // error: 1 sets the loss-of-sync bit, 2 may set it
    function void madi_lose(int l, int early, int late, int error);
      link_aligned[l].push(0, early, late, 1);
      if (error != 0) link_error[l][1].push(1, early, late + 16, error == 1);
      madi_state[l] = MADI_UNALIGNED;
      madi_complete[l] = 1;
      madi_live[l] = 0;
      source[32 + l].push_zero(early, late + latency, 1);
      link_frame[l].push(0, early, late + 16, 1);
      for (int c = 0; c < 64; c++) clear_crc(64 + 64 * l + c);
    endfunction

    // an unaligned decoder only looks for a jk pair
    function void madi_invalid(int l, int t);
      if (in_reset || !madi_enabled[l] || madi_state[l] == MADI_UNALIGNED) return;
      link_error[l][0].push(1, t, t + 64, 1);
      if (madi_state[l] != MADI_UNALIGNED) link_aligned[l].push(0, t, t + 16, 1);
      madi_state[l] = MADI_UNALIGNED;
      madi_complete[l] = 1;
    endfunction

    // a jk pair whose j was registered at edge t_j
    function void madi_sync(int l, int t_j, int t_k);
      if (in_reset || !madi_enabled[l] || t_j <= madi_sync_after[l]) return;
      madi_last_symbol[l] = t_k;
      if (madi_state[l] == MADI_UNALIGNED) begin
        madi_state[l] = MADI_ALIGNED;
        madi_sure[l] = 1;
        link_aligned[l].push(1, t_k, t_k + 16, 1);
      end
    endfunction

    // the frame-start timer of a link runs from the symbol that makes it live
    function void madi_symbol(int l, int t);
      if (in_reset || !madi_enabled[l] || t <= madi_sync_after[l]) return;
      madi_last_symbol[l] = t;
      if (!madi_live[l]) begin
        madi_live[l] = 1;
        madi_live_since[l] = t;
        madi_last_start[l] = t;
      end
    endfunction

    function void madi_close(int l, int early, int late);
      afb_frame f;
      if (madi_complete[l]) return;
      f = madi_frame[l];
      f.done = early;
      madi_done[l].push_back(f);
      source[32 + l].push(f, early, late + latency, madi_sure[l]);
      link_frame[l].push(1, early, late + latency, madi_sure[l]);
      madi_frames[l]++;
      madi_complete[l] = 1;
    endfunction

    function void madi_subframe(int l, logic [31:0] bits, int t_first, int t_last);
      int index;
      int channel;
      int flag;
      logic [31:0] word;
      if (in_reset || !madi_enabled[l]) return;
      madi_last_symbol[l] = t_last;
      if (madi_state[l] == MADI_UNALIGNED) return;
      if (madi_state[l] == MADI_ALIGNED && !bits[0]) return;
      if (bits[0]) begin
        if (madi_state[l] == MADI_IN_FRAME) madi_close(l, t_first, t_last);
        madi_state[l] = MADI_IN_FRAME;
        madi_last_start[l] = t_last;
        madi_index[l] = 0;
        madi_frame[l] = new(madi_frames[l]);
        madi_complete[l] = 0;
      end else begin
        madi_index[l]++;
        if (madi_index[l] == 64) begin
          madi_invalid(l, t_last);
          return;
        end
      end
      index = madi_index[l];
      channel = 64 + 64 * l + index;
      flag = check_channel(channel, bits[3], bits[30], madi_sure[l]);
      word = {bits[1], bits[3], flag == 1, 1'b0, ^bits[31:4], bits[30:4]};
      madi_frame[l].word[index] = word;
      madi_frame[l].care[index] = (flag == 2) ? 32'hDFFF_FFFF : 32'hFFFF_FFFF;
      if (^bits[31:4]) link_error[l][2].push(1, t_first, t_last + latency, madi_sure[l]);
      if (flag == 1) link_error[l][3].push(1, t_first, t_last + latency, madi_sure[l]);
      if (flag == 2) link_error[l][3].push(1, t_first, t_last + latency, 0);
      if (index == 63) madi_close(l, t_first, t_last);
    endfunction

    // called every cycle: the decoder's own timers
    function void madi_tick(int l, int t);
      if (in_reset || !madi_enabled[l]) return;
      if (madi_live[l] && t - madi_last_symbol[l] >= 256) begin
        madi_lose(l, madi_last_symbol[l] + 252, madi_last_symbol[l] + 272, 1);
      end else if (madi_live[l] && t - madi_last_start[l] >= 8192) begin
        madi_lose(l, madi_last_start[l] + 8168, madi_last_start[l] + 8216, 1);
      end
    endfunction

    // router port

    function string router_check(logic [7:0] channel, int t, logic [31:0] observed);
      int src;
      src = channel[7:6];
      if (src == 3) begin
        if (observed != 32'h0) return $sformatf("channel %02h (source 3) returned %08h, expected zero", channel, observed);
        return "";
      end
      if (src == 0) return source[channel[5:1]].check(channel[5:0], t, observed);
      return source[31 + src].check(channel[5:0], t, observed);
    endfunction

    // registers

    function string check_bits(string name, afb_timeline line[], int count, int offset, logic [31:0] observed,
                               int ta, int tb);
      string s;
      s = "";
      for (int i = 0; i < count; i++) begin
        if (!line[i].possible(observed[offset + i], ta, tb)) begin
          s = {s, $sformatf(" %s bit %0d=%0d (possible:%s)", name, offset + i, observed[offset + i],
                            line[i].describe(ta, tb))};
        end
      end
      return s;
    endfunction

    function string check_line(string name, afb_timeline line, logic [31:0] observed, int ta, int tb);
      if (line.possible(observed, ta, tb)) return "";
      return $sformatf(" %s=%0d (possible:%s)", name, observed, line.describe(ta, tb));
    endfunction

    function int rw_slot(logic [11:0] addr);
      case (addr)
        REG_PORT_ENABLE: return 0;
        REG_LINK_ENABLE: return 1;
        REG_PORT_IRQ_ENABLE: return 2;
        REG_LINK_IRQ_ENABLE: return 3;
        default: return -1;
      endcase
    endfunction

    function logic [31:0] rw_value(int slot);
      case (slot)
        0: return port_enable;
        1: return link_enable;
        2: return port_irq_enable;
        default: return link_irq_enable;
      endcase
    endfunction

    function logic [31:0] rw_bits(int slot);
      case (slot)
        1: return LINK_ENABLE_BITS;
        3: return LINK_IRQ_BITS;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    function string check_rw(int slot, logic [31:0] observed);
      logic [31:0] mask;
      logic [31:0] value;
      mask = rw_bits(slot);
      value = rw_value(slot) & mask;
      if (observed == value) begin
        rw_open[slot] = 0;
        return "";
      end
      if (rw_open[slot] && observed == (rw_other[slot] & mask)) begin
        rw_open[slot] = 0;
        set_rw(slot, rw_other[slot], now, now);
        return "";
      end
      if (rw_open[slot]) return $sformatf(" read %08h, expected %08h or %08h", observed, value, rw_other[slot] & mask);
      return $sformatf(" read %08h, expected %08h", observed, value);
    endfunction

    // a read whose address phase was sampled at core edge ta and whose data arrived at edge tb
    function string check_read(logic [11:0] addr, logic [31:0] observed, int ta, int tb);
      string s;
      int slot;
      longint lower;
      longint upper;
      longint value;
      int c;
      s = "";
      slot = rw_slot(addr);
      if (slot >= 0) return check_rw(slot, observed);
      if (addr == REG_ID) begin
        if (observed != ID_VALUE) s = $sformatf(" read %08h, expected %08h", observed, ID_VALUE);
      end else if (addr == REG_PORT_LOCK) begin
        s = check_bits("lock", lock_line, 32, 0, observed, ta, tb);
      end else if (addr == REG_LINK_STATUS) begin
        for (int l = 0; l < 2; l++) begin
          s = {s, check_line($sformatf("link %0d aligned", l), link_aligned[l], observed[8 * l], ta, tb)};
          s = {s, check_line($sformatf("link %0d frame", l), link_frame[l], observed[8 * l + 1], ta, tb)};
        end
        if ((observed & ~32'h0000_0303) != 0) s = {s, $sformatf(" unused bits set %08h", observed)};
      end else if (addr == REG_PORT_ERROR) begin
        s = check_bits("port error", port_error, 32, 0, observed, ta, tb);
        for (int p = 0; p < 32; p++) port_error[p].push(observed[p], ta, tb, 1);
      end else if (addr == REG_LINK_ERROR) begin
        for (int l = 0; l < 2; l++) begin
          for (int b = 0; b < 5; b++) begin
            if (b == 4 && observed[8 * l + 4]) s = {s, $sformatf(" link %0d queue overflow at specified rates", l)};
            else s = {s, check_line($sformatf("link %0d error %0d", l, b), link_error[l][b], observed[8 * l + b], ta, tb)};
            link_error[l][b].push(observed[8 * l + b], ta, tb, 1);
          end
        end
        if ((observed & ~32'h0000_1F1F) != 0) s = {s, $sformatf(" unused bits set %08h", observed)};
      end else if (addr == REG_CYCLE_COUNT) begin
        lower = longint'(ta - core_leave - 3);
        upper = longint'(tb - core_leave + 3);
        if (longint'(observed) < lower || longint'(observed) > upper) begin
          s = $sformatf(" cycle count %0d outside [%0d,%0d]", observed, lower, upper);
        end
      end else if (addr >= REG_LANE_BUSY && addr < REG_LANE_BUSY + 32) begin
        c = (addr - REG_LANE_BUSY) / 4;
        upper = longint'(tb - core_leave + 3);
        if (c >= LANES && observed != 0) s = $sformatf(" lane %0d busy %0d, expected zero", c, observed);
        if (c < LANES && (longint'(observed) > upper || longint'(observed) < lane_busy_last[c])) begin
          s = $sformatf(" lane %0d busy %0d outside [%0d,%0d]", c, observed, lane_busy_last[c], upper);
        end
        lane_busy_last[c] = observed;
      end else if (addr == REG_CS_HELD_0 || addr == REG_CS_HELD_1) begin
        c = (addr == REG_CS_HELD_1) ? 32 : 0;
        for (int i = 0; i < 32; i++) begin
          s = {s, check_line($sformatf("held %0d", c + i), cs_held[c + i], observed[i], ta, tb)};
          cs_held[c + i].push(observed[i], ta, tb, 1);
        end
      end else if (addr == REG_CS_RELEASE_0 || addr == REG_CS_RELEASE_1) begin
        if (observed != 0) s = $sformatf(" release register read %08h", observed);
      end else if (addr >= REG_CS_COUNT && addr < REG_CS_COUNT + 16) begin
        c = 16 * ((addr - REG_CS_COUNT) / 4);
        for (int i = 0; i < 16; i++) begin
          if (!cs_counter[c + i].possible(-1, ta, tb)) begin
            s = {s, check_line($sformatf("count %0d", c + i), cs_counter[c + i], observed[2 * i +: 2], ta, tb)};
          end
        end
      end else if (addr >= REG_CS_DATA) begin
        c = (addr - REG_CS_DATA) / 32;
        if (addr[4:2] >= 6) begin
          if (observed != 0) s = $sformatf(" channel-status word %0d read %08h", addr[4:2], observed);
        end else if (!cs_store[c].possible(-1, ta, tb)) begin
          bit matched;
          matched = 0;
          for (int i = 0; i < cs_store[c].value_q.size(); i++) begin
            value = cs_store[c].value_q[i];
            if (cs_store[c].possible(value, ta, tb)) begin
              if (value == 0 && observed == 0) matched = 1;
              if (value > 0 && cs_known[value - 1][32 * addr[4:2] +: 32] == observed) matched = 1;
            end
          end
          if (!matched) s = $sformatf(" channel-status %0d word %0d read %08h (store:%s)", c, addr[4:2], observed,
                                      cs_store[c].describe(ta, tb));
        end
      end else begin
        if (observed != 0) s = $sformatf(" unmapped read %08h", observed);
      end
      return s;
    endfunction

    function void set_rw(int slot, logic [31:0] value, int ta, int tb);
      logic [31:0] old;
      old = rw_value(slot);
      case (slot)
        0: begin
          port_enable = value;
          for (int p = 0; p < 32; p++) begin
            if (old[p] && !value[p]) begin
              aes_lose(p, ta, tb + 8, lock_line[p].possible(1, ta, tb) && !lock_line[p].possible(0, ta, tb),
                       lock_line[p].possible(1, ta, tb));
            end
            if (!old[p] && value[p] && aes_running[p] && !in_reset) begin
              lock_line[p].push(1, ta + 60 * aes_ui[p], lock_late(tb, aes_ui[p]), 1);
              aes_lock_by[p] = lock_late(tb, aes_ui[p]);
            end
          end
        end
        1: begin
          link_enable = value;
          for (int l = 0; l < 2; l++) begin
            if (old[l] && !value[l]) begin
              madi_lose(l, ta, tb + 8, !madi_live[l] ? 0 : ((madi_live_since[l] < ta) ? 1 : 2));
              madi_enabled[l] = 0;
            end
            if (!old[l] && value[l]) begin
              madi_enabled[l] = 1;
              madi_state[l] = MADI_UNALIGNED;
              madi_last_symbol[l] = tb;
              madi_sync_after[l] = tb + 4;
              madi_sure[l] = 1;
            end
          end
        end
        2: port_irq_enable = value;
        default: link_irq_enable = value;
      endcase
    endfunction

    // an OKAY write, its address phase sampled at core edge ta and answered at edge tb
    function void note_write(logic [11:0] addr, logic [31:0] data, int ta, int tb);
      int slot;
      int c;
      slot = rw_slot(addr);
      if (slot >= 0) begin
        set_rw(slot, data, ta, tb);
        rw_open[slot] = 0;
      end else if (addr == REG_PORT_ERROR) begin
        for (int p = 0; p < 32; p++) if (data[p]) port_error[p].push(0, ta, tb, 1);
      end else if (addr == REG_LINK_ERROR) begin
        for (int l = 0; l < 2; l++) for (int b = 0; b < 5; b++) if (data[8 * l + b]) link_error[l][b].push(0, ta, tb, 1);
      end else if (addr == REG_CS_RELEASE_0 || addr == REG_CS_RELEASE_1) begin
        c = (addr == REG_CS_RELEASE_1) ? 32 : 0;
        for (int i = 0; i < 32; i++) begin
          if (data[i]) begin
            cs_held[c + i].push(0, ta, tb, 1);
            if (cs_state[c + i] == 2) begin
              cs_release_pending[c + i] = 1;
              cs_release_early[c + i] = ta;
              cs_release_late[c + i] = tb;
            end
          end
        end
      end
    endfunction

    // a write that a fabric reset abandoned: performed in full or not at all
    function void note_lost_write(logic [11:0] addr, logic [31:0] data, int ta, int tb);
      int slot;
      slot = rw_slot(addr);
      if (slot >= 0) begin
        rw_open[slot] = 1;
        rw_other[slot] = data;
      end else if (addr == REG_PORT_ERROR) begin
        for (int p = 0; p < 32; p++) if (data[p]) port_error[p].push(0, ta, tb, 0);
      end else if (addr == REG_LINK_ERROR) begin
        for (int l = 0; l < 2; l++) for (int b = 0; b < 5; b++) if (data[8 * l + b]) link_error[l][b].push(0, ta, tb, 0);
      end
    endfunction

    // interrupt line as the registers stand, 1 or 0 when settled, 2 when either
    function int irq_expected(int ta, int tb);
      bit any_one;
      bit any_open;
      longint value;
      any_one = 0;
      any_open = 0;
      if (rw_open[2] || rw_open[3]) return 2;
      for (int p = 0; p < 32; p++) begin
        if (port_irq_enable[p]) begin
          if (!port_error[p].settled(ta, tb, value)) any_open = 1;
          else if (value == 1) any_one = 1;
        end
      end
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 5; b++) begin
          if (link_irq_enable[8 * l + b]) begin
            if (!link_error[l][b].settled(ta, tb, value)) any_open = 1;
            else if (value == 1) any_one = 1;
          end
        end
      end
      if (any_one) return 1;
      if (any_open) return 2;
      return 0;
    endfunction

    function void tidy(int t);
      now = t;
      for (int p = 0; p < 32; p++) begin
        lock_line[p].prune(t - 4000);
        port_error[p].prune(t - 4000);
        while (aes_done[p].size() > 64) void'(aes_done[p].pop_front());
      end
      for (int c = 0; c < 64; c++) begin
        cs_held[c].prune(t - 4000);
        cs_counter[c].prune(t - 4000);
        cs_store[c].prune(t - 4000);
      end
      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 5; b++) link_error[l][b].prune(t - 4000);
        link_aligned[l].prune(t - 4000);
        link_frame[l].prune(t - 4000);
      end
    endfunction
  endclass

endpackage
