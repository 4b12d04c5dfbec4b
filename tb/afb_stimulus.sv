package afb_stimulus_pkg;
  import afb_model_pkg::*;
  import afb_symbol_pkg::*;

  localparam int INJECT_PARITY = 1;
  localparam int INJECT_VIOLATION = 2;
  localparam int INJECT_LONG_RUN = 3;
  localparam int INJECT_CUT = 4;
  localparam int INJECT_NO_PREAMBLE = 5;
  localparam int INJECT_RUN_AT_CELL = 6;
  localparam int INJECT_RUN_AT_HALF = 7;
  localparam int INJECT_PULSE = 8;
  localparam int INJECT_EXTRA_SLOT = 9;

  function automatic logic [191:0] cs_block(input int source, input int channel, input int block, input bit bad_crc);
    logic [191:0] b;
    logic [31:0] h;
    b = '0;
    for (int i = 0; i < 184; i += 32) begin
      h = mix32({source[7:0], channel[7:0], block[11:0], i[7:0], 4'h5});
      for (int j = 0; j < 32 && i + j < 184; j++) b[i + j] = h[j];
    end
    b = cs_seal(b);
    if (bad_crc) b[190] = ~b[190];
    return b;
  endfunction

  class afb_aes_encoder;
    int port;
    afb_model model;
    bit on;
    real ui;
    real period;
    real ideal;
    real jitter_ns;
    real next_jitter;
    int ui_cycles;
    int ui_index;
    logic [63:0] toggles;
    logic level;
    int frame;
    int position;
    int block;
    int sub;
    int kind;
    logic [27:0] slots;
    bit code_error;
    int flaw;
    real pulse_from;
    real pulse_to;
    real split_from;
    real split_to;
    logic split_level;
    bit dropped;
    bit long_run;
    int long_run_ui;
    bit started;
    int t_begin;
    logic [191:0] cs[2];
    int bad_crc_block[2];
    int inject_frame[$];
    int inject_sub[$];
    int inject_what[$];
    int inject_arg[$];
    int inject_length[$];
    int inject_offset[$];
    int cut_ui;

    // a subframe waits for the preamble after it
    bit held_on;
    bit held_dropped;
    bit held_long_run;
    int held_kind;
    logic [27:0] held_slots;
    bit held_code_error;
    int held_flaw;
    int held_frame;
    int held_t_begin;
    int held_t_end;
    bit held_missing_next;

    function new(int port_in, afb_model model_in);
      port = port_in;
      model = model_in;
      on = 0;
      level = 0;
      started = 0;
      jitter_ns = 0.0;
      next_jitter = 0.0;
      bad_crc_block[0] = -1;
      bad_crc_block[1] = -1;
      cut_ui = -1;
      held_on = 0;
      pulse_from = 0.0;
      pulse_to = 0.0;
      split_from = 0.0;
      split_to = 0.0;
    endfunction

    // rate in Hz, start at time t (ns), first subframe at frame position 'position_in'
    function void start(real rate, real ppm, real t, real period_ns, int at_edge, int position_in, int first_sub,
                        real jitter_in);
      ui = 1.0e9 / (rate * 128.0) * (1.0 + ppm * 1.0e-6);
      ui_cycles = int'(ui / period_ns + 0.999);
      period = period_ns;
      ideal = t;
      jitter_ns = jitter_in;
      next_jitter = 0.0;
      ui_index = 0;
      frame = position_in;
      position = position_in % 192;
      block = 0;
      sub = first_sub;
      started = 0;
      cut_ui = -1;
      held_on = 0;
      cs[0] = cs_block(0, 2 * port, block, bad_crc_block[0] == block);
      cs[1] = cs_block(0, 2 * port + 1, block, bad_crc_block[1] == block);
      on = 1;
      model.aes_start(port, at_edge, ui_cycles);
    endfunction

    // A pulse lasts 'length' core cycles from 'offset' cycles into the second half of slot 'arg'.
    // INJECT_EXTRA_SLOT sets slots 'arg' to 'arg' + 2 to one and splits their 6 UI into eight runs of
    // 3/4 UI. The lane takes each as a one-UI run and counts four slots there, so it looks for the
    // preamble at the parity slot, finds it missing and searches, and then finds the next one.
    function void inject(int at_frame, int at_sub, int what, int arg, int length = 0, int offset = 0);
      inject_frame.push_back(at_frame);
      inject_sub.push_back(at_sub);
      inject_what.push_back(what);
      inject_arg.push_back(arg);
      inject_length.push_back(length);
      inject_offset.push_back(offset);
    endfunction

    function void set_slot(int slot, bit value);
      slots[slot - 4] = value;
    endfunction

    function void next_subframe(int at_edge);
      logic [31:0] h;
      if (started) begin
        if (sub == 1) begin
          sub = 0;
          frame++;
          position = (position + 1) % 192;
          if (position == 0) begin
            block++;
            cs[0] = cs_block(0, 2 * port, block, bad_crc_block[0] == block);
            cs[1] = cs_block(0, 2 * port + 1, block, bad_crc_block[1] == block);
          end
        end else begin
          sub = 1;
        end
      end
      started = 1;
      kind = (sub == 1) ? KIND_Y : ((position == 0) ? KIND_Z : KIND_X);
      h = mix32({port[5:0], sub[0], frame[24:0]});
      slots[23:0] = h[23:0];
      slots[24] = h[24];
      slots[25] = h[27];
      slots[26] = cs[sub][position];
      code_error = 0;
      flaw = FLAW_NONE;
      dropped = 0;
      long_run = 0;

      for (int i = 0; i < inject_frame.size(); i++) begin
        if (inject_frame[i] == frame && inject_sub[i] == sub) begin
          case (inject_what[i])
            INJECT_VIOLATION: begin
              set_slot(inject_arg[i], 1);
              set_slot(inject_arg[i] + 1, 1);
            end
            INJECT_EXTRA_SLOT: begin
              for (int s = 0; s < 3; s++) set_slot(inject_arg[i] + s, 1);
            end
            INJECT_LONG_RUN: begin
              set_slot(inject_arg[i], 0);
              set_slot(inject_arg[i] + 1, 0);
            end
            INJECT_RUN_AT_CELL: begin
              set_slot(inject_arg[i], 0);
              set_slot(inject_arg[i] + 1, 1);
            end
            INJECT_RUN_AT_HALF: begin
              set_slot(inject_arg[i], 1);
              set_slot(inject_arg[i] + 1, 0);
            end
            default: ;
          endcase
        end
      end
      slots[27] = ^slots[26:0];

      // a three-UI run that ends in the parity slot sets its value
      for (int i = 0; i < inject_frame.size(); i++) begin
        if (inject_frame[i] == frame && inject_sub[i] == sub && inject_arg[i] == 30) begin
          if (inject_what[i] == INJECT_RUN_AT_CELL) set_slot(31, 1);
          if (inject_what[i] == INJECT_RUN_AT_HALF) set_slot(31, 0);
        end
      end

      toggles = '0;
      toggles[0] = 1;
      toggles[3] = 1;
      case (kind)
        KIND_X: begin
          toggles[6] = 1;
          toggles[7] = 1;
        end
        KIND_Y: begin
          toggles[5] = 1;
          toggles[6] = 1;
        end
        default: begin
          toggles[4] = 1;
          toggles[5] = 1;
        end
      endcase
      for (int s = 4; s < 32; s++) begin
        toggles[2 * s] = 1;
        if (slots[s - 4]) toggles[2 * s + 1] = 1;
      end

      for (int i = 0; i < inject_frame.size(); i++) begin
        if (inject_frame[i] == frame && inject_sub[i] == sub) begin
          case (inject_what[i])
            INJECT_PARITY: slots[27] = ~slots[27];
            INJECT_VIOLATION: begin
              toggles[2 * (inject_arg[i] + 1)] = 0;
              code_error = 1;
              flaw = FLAW_VIOLATION;
            end
            INJECT_EXTRA_SLOT: begin
              split_from = ideal + real'(2 * inject_arg[i]) * ui;
              split_to = split_from + 6.0 * ui;
              code_error = 1;
              flaw = FLAW_MISSING;
            end
            INJECT_RUN_AT_CELL, INJECT_RUN_AT_HALF: begin
              toggles[2 * (inject_arg[i] + 1)] = 0;
              code_error = 1;
              flaw = FLAW_RUN;
            end
            INJECT_PULSE: begin
              pulse_from = ideal + real'(2 * inject_arg[i] + 1) * ui + real'(inject_offset[i]) * period;
              pulse_to = pulse_from + real'(inject_length[i]) * period;
              code_error = 1;
              flaw = FLAW_PULSE;
            end
            INJECT_LONG_RUN: begin
              toggles[2 * (inject_arg[i] + 1)] = 0;
              dropped = 1;
              long_run = 1;
              long_run_ui = 2 * inject_arg[i];
            end
            INJECT_NO_PREAMBLE: begin
              toggles[7:0] = 8'b0101_0101;
              dropped = 1;
            end
            INJECT_CUT: cut_ui = inject_arg[i];
            default: ;
          endcase
        end
      end
      if (slots[27]) toggles[63] = 1;
      else toggles[63] = 0;

      // level of the first run of the split cells
      split_level = level;
      for (int i = 0; i < inject_frame.size(); i++) begin
        if (inject_frame[i] == frame && inject_sub[i] == sub && inject_what[i] == INJECT_EXTRA_SLOT) begin
          for (int u = 0; u <= 2 * inject_arg[i]; u++) if (toggles[u]) split_level = ~split_level;
        end
      end
      t_begin = at_edge;
    endfunction

    function bit next_unmarked();
      int next_frame;
      int next_sub;
      next_frame = (sub == 1) ? frame + 1 : frame;
      next_sub = (sub == 1) ? 0 : 1;
      for (int i = 0; i < inject_frame.size(); i++) begin
        if (inject_frame[i] == next_frame && inject_sub[i] == next_sub && inject_what[i] == INJECT_NO_PREAMBLE) return 1;
      end
      return 0;
    endfunction

    function void finish_subframe(int at_edge);
      held_on = 1;
      held_dropped = dropped;
      held_long_run = long_run;
      held_kind = kind;
      held_slots = slots;
      held_code_error = code_error;
      held_flaw = flaw;
      held_frame = frame;
      held_t_begin = t_begin;
      held_t_end = at_edge;
      held_missing_next = next_unmarked();
    endfunction

    // the preamble after the held subframe ends with the transition that starts slot 4
    function void send_subframe(int at_edge);
      if (!held_on) return;
      held_on = 0;
      if (held_dropped) begin
        if (!held_long_run) model.aes_drop(port);
        return;
      end
      model.aes_subframe(port, held_kind, held_slots, held_code_error, held_flaw, held_frame, held_t_begin, held_t_end,
                         at_edge, held_missing_next);
    endfunction

    // line level at time t_sample; at_edge is the core edge that samples it
    function logic step(real t_sample, int at_edge);
      if (!on) return level;
      while (ideal + next_jitter <= t_sample) begin
        if (ui_index == 0) begin
          if (started) finish_subframe(at_edge);
          next_subframe(at_edge);
        end
        // a subframe with no preamble after it may go out as soon as the preamble fails
        if (ui_index == 8 || ui_index == cut_ui || (ui_index == 0 && held_missing_next)) send_subframe(at_edge);
        if (ui_index == cut_ui) begin
          on = 0;
          cut_ui = -1;
          model.aes_cut(port, at_edge);
          return level;
        end
        if (long_run && ui_index == long_run_ui) model.aes_long_run(port, at_edge);
        if (toggles[ui_index]) level = ~level;
        ui_index = (ui_index + 1) % 64;
        ideal = ideal + ui;
        next_jitter = jitter_ns * (real'($urandom_range(2000)) - 1000.0) / 1000.0;
      end
      if (t_sample >= pulse_from && t_sample < pulse_to) return ~level;
      if (t_sample >= split_from && t_sample < split_to) begin
        return split_level ^ 1'(int'($floor(8.0 * (t_sample - split_from) / (split_to - split_from))) % 2);
      end
      return level;
    endfunction

    // the line starts toggling again at time t
    function void replug(real t, int at_edge);
      ideal = t;
      ui_index = 0;
      started = 0;
      held_on = 0;
      sub = 0;
      frame++;
      position = (position + 1) % 192;
      if (position == 0) begin
        block++;
        cs[0] = cs_block(0, 2 * port, block, bad_crc_block[0] == block);
        cs[1] = cs_block(0, 2 * port + 1, block, bad_crc_block[1] == block);
      end
      on = 1;
      model.aes_start(port, at_edge, ui_cycles);
    endfunction
  endclass

  localparam int META_NONE = 0;
  localparam int META_FIRST = 1;
  localparam int META_LAST = 2;
  localparam int META_J = 3;
  localparam int META_K = 4;
  localparam int META_INVALID = 5;

  localparam int MADI_STOPPED = 0;
  localparam int MADI_FRAMES = 1;
  localparam int MADI_SYNC_ONLY = 2;

  class afb_madi_encoder;
    int link;
    afb_model model;
    int mode;
    int channels;
    int gap;
    int gap_jitter;
    int next_edge;
    logic [4:0] symbol_q[$];
    int meta_q[$];
    logic [31:0] bits_q[$];
    int frame;
    int position[64];
    int block[64];
    logic [191:0] cs[64];
    logic [63:0] inactive;
    int t_first;
    int t_j;
    int burst_frame;
    int burst_count;
    int invalid_frame;
    int invalid_channel;
    int invalid_symbol;
    int long_frame;
    int parity_frame;
    int parity_channel;
    int bad_crc_channel;
    int bad_crc_block;
    int frame_cycles;
    int burst_rest;

    function new(int link_in, afb_model model_in);
      link = link_in;
      model = model_in;
      mode = MADI_STOPPED;
      channels = 64;
      gap = 2;
      gap_jitter = 0;
      next_edge = 0;
      frame = 0;
      inactive = '0;
      burst_frame = -1;
      burst_count = 0;
      invalid_frame = -1;
      long_frame = -1;
      parity_frame = -1;
      bad_crc_channel = -1;
      bad_crc_block = -1;
      frame_cycles = 0;
      burst_rest = 600;
      for (int c = 0; c < 64; c++) begin
        position[c] = 0;
        block[c] = 0;
        cs[c] = cs_block(1 + link, c, 0, 0);
      end
    endfunction

    function void push_symbol(logic [4:0] symbol, int meta, logic [31:0] bits);
      symbol_q.push_back(symbol);
      meta_q.push_back(meta);
      bits_q.push_back(bits);
    endfunction

    function void push_sync();
      push_symbol(5'b11000, META_J, 32'h0);
      push_symbol(5'b10001, META_K, 32'h0);
    endfunction

    function logic [31:0] make_subframe(int c, bit frame_start);
      logic [31:0] bits;
      logic [31:0] h;
      int pos;
      pos = position[c];
      if (pos == 0) cs[c] = cs_block(1 + link, c, block[c], bad_crc_channel == c && bad_crc_block == block[c]);
      h = mix32({link[0], c[5:0], frame[24:0]});
      bits[0] = frame_start;
      bits[1] = !inactive[c];
      bits[2] = c[0];
      bits[3] = (pos == 0);
      bits[27:4] = h[23:0];
      bits[28] = h[24];
      bits[29] = h[26];
      bits[30] = cs[c][pos];
      bits[31] = ^bits[30:4];
      if (frame == parity_frame && c == parity_channel) bits[31] = ~bits[31];
      position[c] = (pos + 1) % 192;
      if (position[c] == 0) block[c]++;
      return bits;
    endfunction

    function void push_subframe(logic [31:0] bits, int bad_symbol);
      int meta;
      logic [4:0] symbol;
      for (int k = 0; k < 8; k++) begin
        meta = (k == 0) ? META_FIRST : ((k == 7) ? META_LAST : META_NONE);
        symbol = symbol_of(bits[4 * k +: 4]);
        if (k == bad_symbol) begin
          symbol = 5'b00000;
          meta = META_INVALID;
        end
        push_symbol(symbol, meta, bits);
      end
    endfunction

    function void fill();
      int count;
      int symbols;
      int pad;
      bit in_burst;
      logic [31:0] bits;
      logic [31:0] extra;
      if (mode == MADI_SYNC_ONLY) begin
        push_sync();
        return;
      end
      count = channels;
      in_burst = 0;
      if (burst_count > 0 && frame >= burst_frame) begin
        count = 1;
        burst_count--;
        in_burst = 1;
      end
      if (frame == long_frame) count = 64;
      push_sync();
      for (int c = 0; c < count; c++) begin
        bits = make_subframe(c, c == 0);
        push_subframe(bits, (frame == invalid_frame && c == invalid_channel) ? invalid_symbol : -1);
      end
      if (frame == long_frame) begin
        extra = mix32({8'hEE, frame[23:0]});
        extra[0] = 0;
        extra[31] = ^extra[30:4];
        push_subframe(extra, -1);
      end
      // sync pairs fill the rest of the frame period, as on the line
      symbols = 2 + 8 * count + ((frame == long_frame) ? 8 : 0);
      pad = 0;
      if (!in_burst) pad = frame_cycles / gap - symbols;
      else if (burst_count == 0) pad = burst_rest / gap;
      for (int i = 0; i < pad / 2; i++) push_sync();
      frame++;
    endfunction

    // symbol and valid for the cycle before core edge 'at_edge'
    function logic [5:0] step(int at_edge);
      logic [4:0] symbol;
      int meta;
      logic [31:0] bits;
      if (mode == MADI_STOPPED || at_edge < next_edge) return {1'b0, 5'($urandom_range(31))};
      if (symbol_q.size() == 0) fill();
      symbol = symbol_q.pop_front();
      meta = meta_q.pop_front();
      bits = bits_q.pop_front();
      next_edge = at_edge + gap + ((gap_jitter > 0) ? $urandom_range(gap_jitter) : 0);
      model.madi_symbol(link, at_edge);
      case (meta)
        META_FIRST: t_first = at_edge;
        META_LAST: model.madi_subframe(link, bits, t_first, at_edge);
        META_J: t_j = at_edge;
        META_K: model.madi_sync(link, t_j, at_edge);
        META_INVALID: model.madi_invalid(link, at_edge);
        default: ;
      endcase
      return {1'b1, symbol};
    endfunction

  endclass

endpackage
