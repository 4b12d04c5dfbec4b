module afb_tb;
  import afb_model_pkg::*;
  import afb_stimulus_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  string test;
  int seed;
  bit verbose;
  real period_ns;
  real fabric_phase;
  bit started;
  int errors;
  int router_answered;
  int ahb_done;

  logic core_clk;
  logic fabric_clk;
  logic rst_core_n;
  logic rst_fabric_n;
  logic [31:0] aes_line;
  logic [4:0] madi0_symbol;
  logic madi0_valid;
  logic [4:0] madi1_symbol;
  logic madi1_valid;
  logic rtr_req_valid;
  logic [7:0] rtr_req_channel;
  wire rtr_rsp_valid;
  wire [31:0] rtr_rsp_sample;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  afb dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .aes_line(aes_line),
    .madi0_symbol(madi0_symbol),
    .madi0_valid(madi0_valid),
    .madi1_symbol(madi1_symbol),
    .madi1_valid(madi1_valid),
    .rtr_req_valid(rtr_req_valid),
    .rtr_req_channel(rtr_req_channel),
    .rtr_rsp_valid(rtr_rsp_valid),
    .rtr_rsp_sample(rtr_rsp_sample),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  afb_model model;
  afb_aes_encoder aes[32];
  afb_madi_encoder madi[2];

  string recent_q[$];
  string last_message;
  int repeats;

  // a message that repeats the one before it is counted but not printed again
  function void fail(string message);
    string line;
    errors++;
    if (message == last_message) begin
      repeats++;
      return;
    end
    last_message = message;
    line = $sformatf("ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
    if (errors - repeats <= 40) $display("%s", line);
    else begin
      recent_q.push_back(line);
      if (recent_q.size() > 4) void'(recent_q.pop_front());
    end
  endfunction

  // clocks and reset tracking

  int core_edge;
  int fabric_edge;
  int since_release;
  int core_epoch;
  bit core_up;
  int fabric_since_up;
  int since_hist[16];
  int epoch_hist[16];
  int core_fall_fabric;
  int settle_until;

  always @(posedge core_clk) begin
    if (started) begin
      core_edge = core_edge + 1;
      if (!rst_core_n) since_release = 0;
      else if (since_release < 1000) since_release = since_release + 1;
      if (rst_core_n && since_release == (test_mode ? 1 : 2) && !core_up) begin
        core_up = 1;
        model.core_release(core_edge);
      end
      since_hist[core_edge % 16] = since_release;
      epoch_hist[core_edge % 16] = core_epoch;
    end
  end

  task automatic core_reset_on();
    rst_core_n = 0;
    irq_quiet_until = fabric_edge + 6;
    core_up = 0;
    core_epoch++;
    core_fall_fabric = fabric_edge;
    model.core_reset(core_edge);
  endtask

  task automatic core_reset_off();
    rst_core_n = 1;
    settle_until = fabric_edge + 120;
  endtask

  // ahb-lite master

  typedef struct {
    int id;
    bit sel;
    logic [1:0] trans;
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    bit garble;
    int other_waits;
  } ahb_command_t;

  typedef struct {
    bit error;
    bit lost;
    logic [31:0] rdata;
    int ta;
    int tb;
    int waits;
    int up;
  } ahb_result_t;

  ahb_command_t command_q[$];
  ahb_result_t results[int];
  int next_id;
  ahb_command_t address_phase;
  ahb_command_t data_phase;
  bit data_on;
  bit data_fresh;
  bit next_ours;
  bit bus_ours;
  bit other_ready;
  int other_left;
  bit take_pending;
  int data_ta;
  int data_up;
  int data_core_epoch;
  int data_waits;
  bit error_first;
  int irq_holds;
  int irq_quiet_until;
  int irq_lag;
  int max_wait_register;
  int max_wait_status;
  bit garble_hwdata_now;
  bit address_taken_next;
  bit presented_held;
  bit other_fresh;
  logic [31:0] other_data;

  assign ahb_hready = bus_ours ? ahb_hreadyout : other_ready;

  function ahb_command_t idle_command();
    ahb_command_t c;
    c.id = -1;
    c.sel = 0;
    c.trans = IDLE;
    c.addr = 12'($urandom);
    c.write = $urandom_range(1);
    c.size = 3'($urandom);
    c.wdata = $urandom;
    c.garble = 0;
    c.other_waits = 0;
    return c;
  endfunction

  function bit irq_sensitive(logic [11:0] addr);
    return addr == REG_PORT_IRQ_ENABLE || addr == REG_LINK_IRQ_ENABLE || addr == REG_PORT_ERROR ||
           addr == REG_LINK_ERROR || addr == REG_PORT_ENABLE || addr == REG_LINK_ENABLE;
  endfunction

  always @(posedge fabric_clk) begin
    if (started) begin
      fabric_edge = fabric_edge + 1;
      if (!core_up) fabric_since_up = 0;
      else if (fabric_since_up < 1000) fabric_since_up = fabric_since_up + 1;
      if (take_pending) begin
        take_pending = 0;
        data_ta = core_edge;
        data_up = fabric_since_up;
        data_core_epoch = core_epoch;
      end
      bus_ours <= next_ours;
    end
  end

  function void judge(ahb_command_t c, ref ahb_result_t r);
    bit bad_form;
    bit core_hit;
    bit must_error;
    bit may_error;
    string s;
    bad_form = c.size != WORD || c.addr[1:0] != 2'b00;
    core_hit = core_epoch != data_core_epoch || !core_up;
    must_error = bad_form || r.up == 0;
    may_error = must_error || r.up < 5 || core_hit;
    if (core_hit && !r.error && fabric_edge - core_fall_fabric > 4) begin
      fail($sformatf("AHB %s %03h waiting at a core reset ended with OKAY", c.write ? "write" : "read", c.addr));
    end
    if (must_error && !r.error) begin
      fail($sformatf("AHB %s %03h size %0d (up %0d) answered OKAY, expected ERROR", c.write ? "write" : "read",
                     c.addr, c.size, r.up));
    end
    if (!may_error && r.error) begin
      fail($sformatf("AHB %s %03h answered ERROR, expected OKAY", c.write ? "write" : "read", c.addr));
    end
    if (verbose) begin
      $display("%0.1f ns AHB %s %03h %08h %s ta %0d tb %0d waits %0d", $realtime, c.write ? "write" : "read ", c.addr,
               c.write ? c.wdata : r.rdata, r.error ? "ERROR" : "OKAY", r.ta, r.tb, r.waits);
    end
    if (r.error || core_hit) return;
    if (c.write) begin
      model.note_write(c.addr, c.wdata, r.ta, r.tb);
    end else begin
      s = model.check_read(c.addr, r.rdata, r.ta, r.tb);
      if (s != "") fail($sformatf("AHB read %03h [%0d,%0d]:%s", c.addr, r.ta, r.tb, s));
    end
    if (fabric_edge > settle_until) begin
      if (c.addr >= REG_CS_DATA) begin
        if (r.waits > max_wait_status) max_wait_status = r.waits;
        if (r.waits > 8 + 29) fail($sformatf("AHB read %03h took %0d wait states", c.addr, r.waits));
      end else begin
        if (r.waits > max_wait_register) max_wait_register = r.waits;
        if (r.waits > 8) fail($sformatf("AHB %s %03h took %0d wait states", c.write ? "write" : "read", c.addr, r.waits));
      end
    end
  endfunction

  function void ahb_abandon();
    ahb_result_t r;
    if (data_on) begin
      r.error = 0;
      r.lost = 1;
      r.rdata = 0;
      r.ta = data_ta;
      r.tb = core_edge;
      r.waits = data_waits;
      r.up = data_up;
      if (data_phase.write && data_phase.size == WORD && data_phase.addr[1:0] == 0) begin
        model.note_lost_write(data_phase.addr, data_phase.wdata, data_ta, core_edge + 400);
      end
      if (irq_sensitive(data_phase.addr)) begin
        irq_holds--;
        irq_quiet_until = fabric_edge + 40;
      end
      results[data_phase.id] = r;
    end
    if (address_phase.id >= 0) begin
      r.error = 0;
      r.lost = 1;
      r.rdata = 0;
      r.ta = core_edge;
      r.tb = core_edge;
      r.waits = 0;
      r.up = 0;
      results[address_phase.id] = r;
    end
    data_on = 0;
    data_fresh = 0;
    take_pending = 0;
    error_first = 0;
    next_ours = 0;
    bus_ours = 0;
    other_ready = 1;
    other_left = 0;
    address_phase = idle_command();
    address_phase.sel = 0;
    presented_held = 0;
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwdata = $urandom;
  endfunction

  function void ahb_cycle();
    logic ready_out;
    logic response;
    logic [31:0] read_data;
    bit ready;
    ahb_result_t r;
    int expect_irq;

    if (data_on && data_fresh) begin
      ahb_hwdata = data_phase.write ? data_phase.wdata : $urandom;
      data_fresh = 0;
    end else if (data_on && data_phase.garble) begin
      ahb_hwdata = $urandom;
    end else if (other_fresh) begin
      ahb_hwdata = other_data;
    end
    other_fresh = 0;

    ready_out = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;

    // judged from the first rising edge on: a netlist started from all ones sees no reset edge before it
    if (!rst_fabric_n) begin
      if (fabric_edge > 0) begin
        if (ready_out !== 1'b1 || response !== 1'b0) fail("AHB outputs not idle in fabric reset");
        if (ahb_irq !== 1'b0) fail("interrupt high in fabric reset");
        if (read_data !== 32'h0) fail("read data not zero in fabric reset");
      end
      return;
    end

    if (!(bus_ours && data_on && !data_phase.write && ready_out && !response) && read_data !== 32'h0) begin
      fail($sformatf("read data %08h outside the last cycle of a read", read_data));
    end
    if (bus_ours) begin
      if (!data_on && (ready_out !== 1'b1 || response !== 1'b0)) fail("IDLE or BUSY not answered with a zero-wait OKAY");
      if (response && !ready_out && error_first) fail("ERROR response longer than two cycles");
      if (response && ready_out && !error_first) fail("ERROR response without its first cycle");
      if (!response && error_first) fail("ERROR response cut after its first cycle");
      error_first = response && !ready_out;
    end else begin
      error_first = 0;
    end

    if (fabric_edge > irq_quiet_until && irq_holds == 0) begin
      expect_irq = model.irq_expected(core_edge - irq_lag, core_edge);
      if (expect_irq == 1 && ahb_irq !== 1'b1) fail("interrupt low while an enabled error bit is set");
      if (expect_irq == 0 && ahb_irq !== 1'b0) fail("interrupt high with no enabled error bit set");
    end

    if (!bus_ours) begin
      if (other_left > 0) begin
        other_ready = 0;
        other_left--;
      end else begin
        other_ready = 1;
      end
    end
    ready = bus_ours ? ready_out : other_ready;

    // the address phase presented at the coming edge is taken when hready is high there
    if (!presented_held) begin
      if (command_q.size() > 0) address_phase = command_q.pop_front();
      else address_phase = idle_command();
    end
    address_taken_next = 0;
    if (ready) begin
      if (data_on) begin
        r.error = response;
        r.lost = 0;
        r.rdata = read_data;
        r.ta = data_ta;
        r.tb = core_edge + 2;
        r.waits = data_waits;
        r.up = data_up;
        judge(data_phase, r);
        if (irq_sensitive(data_phase.addr)) begin
          irq_holds--;
          irq_quiet_until = fabric_edge + 6;
        end
        results[data_phase.id] = r;
        ahb_done++;
      end
      data_on = 0;
      next_ours = address_phase.sel;
      if (address_phase.sel && address_phase.trans[1]) begin
        data_phase = address_phase;
        data_on = 1;
        data_fresh = 1;
        data_waits = 0;
        take_pending = 1;
        address_taken_next = 1;
        if (irq_sensitive(data_phase.addr)) irq_holds++;
      end else if (!address_phase.sel && address_phase.trans[1]) begin
        other_left = address_phase.other_waits;
        other_fresh = 1;
        other_data = address_phase.wdata;
      end
      presented_held = 0;
    end else begin
      presented_held = 1;
      if (data_on) data_waits++;
      if (data_on && data_waits > 400) begin
        fail($sformatf("AHB transfer to %03h never completes", data_phase.addr));
        data_waits = -100000;
      end
    end

    ahb_hsel = address_phase.sel;
    ahb_haddr = address_phase.addr;
    ahb_htrans = address_phase.trans;
    ahb_hwrite = address_phase.write;
    ahb_hsize = address_phase.size;
  endfunction

  always @(negedge fabric_clk) begin
    if (started) ahb_cycle();
  end

  function int ahb_push(bit sel, logic [1:0] trans, logic [11:0] addr, bit write, logic [2:0] size,
                        logic [31:0] wdata, bit garble, int other_waits);
    ahb_command_t c;
    c.id = (sel && trans[1]) ? next_id : -1;
    if (sel && trans[1]) next_id++;
    c.sel = sel;
    c.trans = trans;
    c.addr = addr;
    c.write = write;
    c.size = size;
    c.wdata = wdata;
    c.garble = garble;
    c.other_waits = other_waits;
    command_q.push_back(c);
    return c.id;
  endfunction

  task automatic ahb_wait(int id);
    int guard;
    guard = 0;
    while (!results.exists(id)) begin
      @(negedge fabric_clk);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("AHB transfer %0d never finished", id));
        finish_test();
      end
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    int id;
    id = ahb_push(1, NONSEQ, addr, 0, WORD, $urandom, 0, 0);
    ahb_wait(id);
    data = results[id].rdata;
    error = results[id].error || results[id].lost;
    results.delete(id);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output bit error);
    int id;
    id = ahb_push(1, NONSEQ, addr, 1, WORD, data, 0, 0);
    ahb_wait(id);
    error = results[id].error || results[id].lost;
    results.delete(id);
  endtask

  // a read that must be served
  task automatic read_ok(logic [11:0] addr, output logic [31:0] data);
    bit error;
    reg_read(addr, data, error);
    if (error) fail($sformatf("AHB read %03h failed", addr));
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    bit error;
    reg_write(addr, data, error);
    if (error) fail($sformatf("AHB write %03h failed", addr));
  endtask

  task automatic peek(logic [11:0] addr);
    logic [31:0] data;
    read_ok(addr, data);
  endtask

  // router reader and line drivers

  int request_mode;
  int request_gap_pct;
  int request_focus;
  int request_sweep;
  int focus_ports[$];
  bit request_valid_hist[16];
  logic [7:0] request_channel_hist[16];
  int latency_probe;
  int latency_seen;

  function logic [7:0] pick_channel();
    int r;
    r = $urandom_range(99);
    case (request_focus)
      // every index of link 1 in turn, and link 0's first ten, between random channels
      1: begin
        request_sweep++;
        if (request_sweep % 2 == 0) return {2'd2, 6'(request_sweep / 2)};
        if (request_sweep % 4 == 1) return {2'd1, 6'((request_sweep / 4) % 10)};
      end
      2: begin
        if (r < 60) return {2'd0, 5'(focus_ports[$urandom_range(focus_ports.size() - 1)]), 1'($urandom_range(1))};
      end
      default: ;
    endcase
    if (r < 50) return {2'd0, 6'($urandom)};
    if (r < 72) return {2'd1, 6'($urandom)};
    if (r < 94) return {2'd2, 6'($urandom)};
    return {2'd3, 6'($urandom)};
  endfunction

  // router reads of a port around a cut line
  int watch_from[32];
  int watch_cut[32];
  int watch_end[32];
  int watch_deadline[32];
  int watch_before[32];
  int watch_zeros[32];
  int watch_first_zero[32];
  int watch_late[32];
  int watch_after[32];

  function void watch_read(int p, logic [7:0] channel, int e, logic [31:0] sample);
    if (watch_from[p] == NEVER || e < watch_from[p]) return;
    if (e < watch_cut[p]) begin
      if (sample[31]) watch_before[p]++;
      return;
    end
    if (e >= watch_end[p]) begin
      if (sample[31]) watch_after[p]++;
      return;
    end
    if (sample == 32'h0) begin
      if (watch_zeros[p] == 0) watch_first_zero[p] = e - watch_cut[p];
      watch_zeros[p]++;
      if (e > watch_deadline[p]) watch_late[p]++;
    end else if (watch_zeros[p] > 0) begin
      fail($sformatf("port %0d channel %02h read %08h at edge %0d, after reading as a zero word since its cut at %0d",
                     p, channel, sample, e, watch_cut[p]));
    end else if (e > watch_deadline[p]) begin
      fail($sformatf("port %0d channel %02h still read %08h at edge %0d, %0d edges after its cut", p, channel, sample, e,
                     e - watch_cut[p]));
    end
  endfunction

  function void check_response(int e);
    bit asked;
    logic [7:0] channel;
    bit hit;
    int since;
    logic valid;
    logic [31:0] sample;
    string s;
    asked = request_valid_hist[e % 16];
    channel = request_channel_hist[e % 16];
    since = since_hist[e % 16];
    hit = epoch_hist[e % 16] != core_epoch || !rst_core_n;
    valid = rtr_rsp_valid;
    sample = rtr_rsp_sample;
    if (!asked) begin
      if (valid !== 1'b0 || sample !== 32'h0) fail($sformatf("router response %b/%08h without a request", valid, sample));
      return;
    end
    if (since == 0) begin
      if (valid !== 1'b0) fail($sformatf("router answered channel %02h presented in reset", channel));
      return;
    end
    if (since < 3 || hit) begin
      if (valid !== 1'b1) return;
    end else if (valid !== 1'b1) begin
      fail($sformatf("router request for channel %02h at edge %0d not answered", channel, e));
      return;
    end
    router_answered++;
    if (channel[7:6] == 2'd0) watch_read(channel[5:1], channel, e, sample);
    s = model.router_check(channel, e, sample);
    if (s != "") fail(s);
  endfunction

  function void core_cycle();
    real t_sample;
    logic [31:0] lines;
    logic [5:0] symbol;
    bit valid;
    logic [7:0] channel;
    int e;

    if (!test_mode && core_up && scan_out !== 8'h00) fail($sformatf("scan_out %02h with test_mode low", scan_out));

    e = core_edge - 3;
    if (e >= 1) begin
      check_response(e);
    end
    if (latency_probe > 0 && rtr_rsp_valid === 1'b1 && latency_seen == 0) latency_seen = core_edge - latency_probe + 1;

    model.madi_tick(0, core_edge + 1);
    model.madi_tick(1, core_edge + 1);
    t_sample = $realtime + period_ns / 2.0;
    for (int p = 0; p < 32; p++) lines[p] = aes[p].step(t_sample, core_edge + 1);
    aes_line = lines;
    symbol = madi[0].step(core_edge + 1);
    madi0_valid = symbol[5];
    madi0_symbol = symbol[4:0];
    symbol = madi[1].step(core_edge + 1);
    madi1_valid = symbol[5];
    madi1_symbol = symbol[4:0];

    valid = 0;
    channel = 8'($urandom);
    if (request_mode == 3) begin
      valid = 1;
      channel = 8'h00;
      latency_probe = core_edge + 1;
      latency_seen = 0;
      request_mode = 0;
    end
    if (request_mode == 1) valid = 1;
    if (request_mode == 2) valid = $urandom_range(99) >= request_gap_pct;
    if (valid) channel = pick_channel();
    request_valid_hist[(core_edge + 1) % 16] = valid;
    request_channel_hist[(core_edge + 1) % 16] = channel;
    rtr_req_valid = valid;
    rtr_req_channel = channel;
    if (core_edge % 1024 == 0) model.tidy(core_edge);
  endfunction

  always @(negedge core_clk) begin
    if (started) core_cycle();
  end

  // isolated request: edges from its registration to the response
  task automatic measure_latency();
    int saved;
    saved = request_mode;
    request_mode = 0;
    repeat (8) @(negedge core_clk);
    request_mode = 3;
    repeat (10) @(negedge core_clk);
    latency_probe = 0;
    request_mode = saved;
  endtask

  // helpers

  task automatic wait_core(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(negedge fabric_clk);
  endtask

  task automatic wait_until_edge(int e);
    while (core_edge < e) @(negedge core_clk);
  endtask

  task automatic wait_frame(int p, int f);
    while (aes[p].frame < f) @(negedge core_clk);
  endtask

  function void start_port(int p, real rate, real ppm, real delay_ns, int position, int first_sub, real jitter);
    aes[p].start(rate, ppm, $realtime + delay_ns, period_ns, core_edge + 1 + int'(delay_ns / period_ns), position,
                 first_sub, jitter);
  endfunction

  function void start_madi(int l, int channels, int gap, int jitter, int delay, int frame_cycles);
    madi[l].frame_cycles = frame_cycles;
    madi[l].channels = channels;
    madi[l].gap = gap;
    madi[l].gap_jitter = jitter;
    madi[l].next_edge = core_edge + delay;
    madi[l].mode = MADI_FRAMES;
  endfunction

  function int latest_lock();
    int t;
    t = 0;
    for (int p = 0; p < 32; p++) begin
      if (model.aes_lock_by[p] != NEVER && model.aes_lock_by[p] > t) t = model.aes_lock_by[p];
    end
    return t;
  endfunction

  task automatic fabric_reset_on();
    rst_fabric_n = 0;
    ahb_abandon();
  endtask

  // released just after a rising edge, as the fabric does
  task automatic fabric_reset_off();
    @(posedge fabric_clk);
    #0.5;
    rst_fabric_n = 1;
    settle_until = fabric_edge + 60;
    irq_quiet_until = fabric_edge + 6;
  endtask

  task automatic power_up();
    wait_fabric(4);
    fabric_reset_off();
    #(3.3 + real'($urandom_range(20000)) / 1000.0);
    core_reset_off();
    while (!core_up) @(negedge core_clk);
    wait_fabric(6);
  endtask

  task automatic read_all_status();
    for (int a = 'h000; a < 'h0A0; a += 4) peek(12'(a));
  endtask

  task automatic lane_snapshot(output longint busy[8], output longint cycles[8]);
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] last;
    for (int l = 0; l < 8; l++) begin
      read_ok(REG_CYCLE_COUNT, first);
      read_ok(12'(REG_LANE_BUSY + 4 * l), value);
      read_ok(REG_CYCLE_COUNT, last);
      busy[l] = value;
      cycles[l] = (longint'(first) + longint'(last)) / 2;
    end
  endtask

  // count, block, count, then release, within one frame of the hold
  task automatic quick_release(int c);
    logic [31:0] held;
    logic [31:0] count_first;
    logic [31:0] count_last;
    logic [31:0] word;
    int guard;
    int j;
    guard = 0;
    j = c / 16;
    held = 0;
    while (!held[c % 32] && guard < 300) begin
      read_ok((c < 32) ? REG_CS_HELD_0 : REG_CS_HELD_1, held);
      guard++;
    end
    if (!held[c % 32]) fail($sformatf("channel-status capture %0d never held", c));
    read_ok(12'(REG_CS_COUNT + 4 * j), count_first);
    for (int k = 0; k < 6; k++) read_ok(12'(REG_CS_DATA + 32 * c + 4 * k), word);
    read_ok(12'(REG_CS_COUNT + 4 * j), count_last);
    if (count_first[2 * (c % 16) +: 2] != count_last[2 * (c % 16) +: 2]) fail($sformatf("block count of %0d moved while held", c));
    write_ok((c < 32) ? REG_CS_RELEASE_0 : REG_CS_RELEASE_1, 32'h1 << (c % 32));
  endtask

  // each released capture holds the block that followed, with count 2
  task automatic check_released(int channels[$], int block_index);
    logic [31:0] held[2];
    logic [31:0] count[4];
    logic [31:0] word;
    logic [191:0] block;
    int c;
    int failed;
    bit wrong;
    failed = 0;
    read_ok(REG_CS_HELD_0, held[0]);
    read_ok(REG_CS_HELD_1, held[1]);
    for (int j = 0; j < 4; j++) read_ok(12'(REG_CS_COUNT + 4 * j), count[j]);
    foreach (channels[i]) begin
      c = channels[i];
      block = cs_block(0, c, block_index, 0);
      wrong = 0;
      for (int k = 0; k < 6; k++) begin
        read_ok(12'(REG_CS_DATA + 32 * c + 4 * k), word);
        if (word != block[32 * k +: 32]) wrong = 1;
      end
      if (!held[c / 32][c % 32] || count[c / 16][2 * (c % 16) +: 2] != 2 || wrong) begin
        fail($sformatf("capture %0d (lane %0d) after its release: held %0d, count %0d, %s, expected the next block held with count 2",
                       c, (5 * (c / 2) + 4) / 32, held[c / 32][c % 32], count[c / 16][2 * (c % 16) +: 2],
                       wrong ? "another block" : "that block"));
        failed++;
      end
    end
    $display("released captures: %0d of %0d without the next block", failed, channels.size());
  endtask

  task automatic read_status_block(int c);
    for (int k = 0; k < 8; k++) peek(12'(REG_CS_DATA + 32 * c + 4 * k));
  endtask

  // workload: every input busy, the router reading every cycle

  task automatic test_workload();
    longint busy_start[8];
    longint cycles_start[8];
    longint busy_end[8];
    longint cycles_end[8];
    real load;
    real best;
    int missing;
    int released[$];

    // the ports lock within 5 subframes, so three frames before the first block start are enough
    request_mode = 1;
    power_up();
    for (int p = 0; p < 32; p++) start_port(p, 96000.0, 0.0, 50.0, 189, 0, 0.5);
    start_madi(0, 64, 2, 0, 20, 1458);
    start_madi(1, 64, 2, 0, 31, 1458);

    wait_until_edge(latest_lock() + 600);
    read_all_status();
    lane_snapshot(busy_start, cycles_start);

    // An X capture must be released within a frame of its hold and a Y capture within a frame and a
    // half, so the X captures of lanes 1 to 3 follow capture 10 and the Y capture of port 23 follows
    // capture 55.
    released = '{10, 16, 30, 42, 55, 47};
    while (model.cs_state[10] != 2) @(negedge core_clk);
    foreach (released[i]) quick_release(released[i]);
    for (int a = 'h080; a < 'h0A0; a += 4) peek(12'(a));
    for (int c = 0; c < 64; c++) read_status_block(c);
    peek(REG_PORT_ERROR);
    peek(REG_LINK_ERROR);

    // the last y subframe of the second block is sent early in frame 576
    wait_frame(0, 576);
    wait_core(250);
    peek(REG_CS_HELD_0);
    peek(REG_CS_HELD_1);
    for (int a = 'h090; a < 'h0A0; a += 4) peek(12'(a));
    read_status_block(10);
    read_status_block(55);
    if (model.cs_counter[10].newest() != 2 || model.cs_counter[55].newest() != 2) begin
      fail("the quick release came too late to capture the second block");
    end
    foreach (released[i]) begin
      if (model.cs_counter[released[i]].newest() != 2) fail($sformatf("the release of capture %0d came too late", released[i]));
    end
    check_released(released, 2);
    read_all_status();
    lane_snapshot(busy_end, cycles_end);

    missing = 0;
    for (int c = 0; c < 192; c++) begin
      if (model.verdicts[c] < 2) missing++;
    end
    if (missing > 0) fail($sformatf("%0d channels have fewer than two clean channel-status verdicts", missing));
    $display("channel-status verdicts: %0d channels with two or more clean blocks", 192 - missing);

    measure_latency();
    best = 0.0;
    for (int l = 0; l < 8; l++) begin
      if (cycles_end[l] > cycles_start[l]) begin
        load = 100.0 * real'(busy_end[l] - busy_start[l]) / real'(cycles_end[l] - cycles_start[l]);
        $display("lane %0d load %0.2f%%", l, load);
        if (load > best) best = load;
      end
    end
    $display("FIGURE lane_load_pct %0.2f", best);
    if (latency_seen == 0) fail("isolated router request not answered");
    $display("FIGURE router_latency_cycles %0d", latency_seen);
    if (latency_seen != 4) fail($sformatf("router latency %0d edges, expected 4", latency_seen));
  endtask

  // rates: a group of ports at one rate, the others mixed

  task automatic test_rates(real rate);
    real others[5];
    real r;
    int end_edge;
    others[0] = 32000.0;
    others[1] = 44100.0;
    others[2] = 48000.0;
    others[3] = 88200.0;
    others[4] = 96000.0;
    request_mode = 2;
    request_gap_pct = 10;
    power_up();
    for (int p = 0; p < 30; p++) begin
      r = (p % 4 < 2) ? rate : others[(p + seed) % 5];
      start_port(p, r, real'($urandom_range(200)) - 100.0, real'($urandom_range(20000)), $urandom_range(191), 0, 2.0);
    end
    start_madi(0, 64, 5, 4, 10, 0);
    start_madi(1, 56, 2, 0, 40, 1458);
    end_edge = latest_lock() + 4 * 4400;
    while (core_edge < latest_lock() + 400) begin
      peek(REG_PORT_LOCK);
      wait_fabric(40);
    end
    read_all_status();
    while (core_edge < end_edge) begin
      peek(REG_PORT_LOCK);
      peek(REG_PORT_ERROR);
      wait_fabric(200);
    end
    read_all_status();
  endtask

  // aes3 line faults and channel status

  typedef struct {
    int port;
    int frame;
    int sub;
    int what;
    int slot;
    int length;
  } line_fault_t;

  line_fault_t run_faults[$];
  line_fault_t pulse_faults[$];
  line_fault_t violation_faults[$];
  line_fault_t missing_faults[$];

  function string fault_text(line_fault_t f);
    string where;
    where = $sformatf("slot %0d of the %s of frame %0d", f.slot, f.sub ? "Y" : (f.frame % 192 == 0 ? "Z" : "X"), f.frame);
    case (f.what)
      INJECT_RUN_AT_CELL: return $sformatf("a three-UI run from a cell boundary in %s", where);
      INJECT_RUN_AT_HALF: return $sformatf("a three-UI run from mid-cell in %s", where);
      INJECT_VIOLATION: return $sformatf("a biphase violation (runs of 1, 2 and 1 UI) from %s", where);
      INJECT_EXTRA_SLOT: return $sformatf("eight runs of 3/4 UI from %s", where);
      default: return $sformatf("a %0d-sample pulse in %s", f.length / 2, where);
    endcase
  endfunction

  function void add_fault(ref line_fault_t list[$], input int p, int frame, int sub, int what, int slot, int length,
                          int offset);
    line_fault_t f;
    f.port = p;
    f.frame = frame;
    f.sub = sub;
    f.what = what;
    f.slot = slot;
    f.length = length;
    aes[p].inject(frame, sub, what, slot, length, offset);
    list.push_back(f);
  endfunction

  // Three-UI runs from a cell boundary (slot k 0, slot k+1 1) and from mid-cell (1 then 0), for k
  // from 4 to 30, in X and Y subframes, one every other frame on each port. The ports' blocks are
  // read nowhere else, and runs in X subframes also go to ports whose blocks a later fault loses.
  function void plan_runs();
    int y_ports[$];
    int x_ports[$];
    int next_frame[32];
    int p;
    y_ports = '{6, 15, 17, 21, 24};
    x_ports = '{19, 22, 25, 27, 6, 15, 17, 21, 24};
    foreach (next_frame[i]) next_frame[i] = 196;
    for (int sub = 1; sub >= 0; sub--) begin
      for (int half = 0; half < 2; half++) begin
        for (int k = 4; k <= 30; k++) begin
          p = sub ? y_ports[0] : x_ports[0];
          foreach (x_ports[i]) begin
            if ((sub == 0 || x_ports[i] inside {y_ports}) && next_frame[x_ports[i]] < next_frame[p]) p = x_ports[i];
          end
          add_fault(run_faults, p, next_frame[p], sub, half ? INJECT_RUN_AT_HALF : INJECT_RUN_AT_CELL, k, 0, 0);
          next_frame[p] += 2;
        end
      end
    end
  endfunction

  // Pulses of one or two samples in the second half of a data slot of a Z subframe. The Y block
  // that begins at frame 192 fails its CRC, so the checker's verdict shows where it began, and it is
  // read back once held. Its ports carry no other fault in that block. Every other port whose Z
  // falls at frame 384 takes a pulse there.
  function void plan_pulses();
    int ports[$];
    int slot;
    int length;
    int n;
    ports = '{13, 31, 12, 16, 18, 23, 0, 20};
    foreach (ports[i]) begin
      aes[ports[i]].bad_crc_block[1] = 1;
      slot = 4 + (11 * i) % 27;
      length = 2 + 2 * (i % 2);
      add_fault(pulse_faults, ports[i], 192, 0, INJECT_PULSE, slot, length, 2 + (3 * i) % (8 - length));
    end
    n = 0;
    for (int p = 0; p < 32; p++) begin
      if (p inside {3, 7, 9, 10, 14}) continue;
      slot = 4 + (7 * n) % 27;
      length = 4 - 2 * (n % 2);
      add_fault(pulse_faults, p, 384, 0, INJECT_PULSE, slot, length, 2 + (5 * n) % (8 - length));
      n++;
    end
  endfunction

  // Biphase violations, the cell-boundary transition between two ones removed, in X and Y
  // subframes of the ports with three-UI runs, after those runs, so that no block is left unknown
  // that was known before.
  function void plan_violations();
    int ports[$];
    ports = '{19, 22, 25, 27, 6, 15, 17, 21, 24};
    foreach (ports[i]) begin
      add_fault(violation_faults, ports[i], 222, i % 2, INJECT_VIOLATION, 4 + (7 * i) % 26, 0, 0);
      add_fault(violation_faults, ports[i], 226, 1 - i % 2, INJECT_VIOLATION, 4 + (7 * i + 13) % 26, 0, 0);
    end
  endfunction

  // One port of lanes 0 to 3, two of lane 3, finds the preamble after an X subframe missing in the
  // middle of the block that begins at frame 192, and then finds the Y preamble of the same frame.
  // Both captures of the port are capturing there. They must return to armed with their counts
  // kept, so neither holds the block at frame 383, and the Y capture holds the block of frames 384
  // to 575. The pulse in the Z of frame 384 leaves the Y block start in place. Every port of lane
  // 4 has that block read later or a missing preamble of its own at frame 240, so none is used.
  function void plan_missing();
    int ports[$];
    int slots[$];
    ports = '{1, 6, 17, 21, 24};
    slots = '{4, 9, 14, 19, 27};
    foreach (ports[i]) add_fault(missing_faults, ports[i], 270 + 4 * i, 0, INJECT_EXTRA_SLOT, slots[i], 0, 0);
  endfunction

  // the frame was stored and read back by the router at the given indices
  function bit expect_read_back(int p, int frame, logic [63:0] indices, string what);
    afb_frame f;
    bit found;
    found = 0;
    foreach (model.aes_done[p][i]) begin
      if (model.aes_done[p][i].line_frame == frame) begin
        f = model.aes_done[p][i];
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("port %0d frame %0d was not assembled by the model", p, frame));
      return 0;
    end
    for (int index = 0; index < 64; index++) begin
      if (indices[index] && !f.read_back[index]) begin
        fail($sformatf("port %0d frame %0d%s was never read back at index %0d", p, frame, what, index));
        return 0;
      end
    end
    return 1;
  endfunction

  // the frame with the fault and the one after it, both words of each
  function void check_faults(line_fault_t list[$], int frame, string name);
    logic [63:0] both;
    int failed;
    int cases;
    string first;
    failed = 0;
    cases = 0;
    first = "";
    foreach (list[i]) begin
      if (frame >= 0 && list[i].frame != frame) continue;
      cases++;
      both = 64'h3 << (2 * list[i].port);
      if (!expect_read_back(list[i].port, list[i].frame, both, $sformatf(", with %s,", fault_text(list[i]))) ||
          !expect_read_back(list[i].port, list[i].frame + 1, both, $sformatf(", after %s,", fault_text(list[i])))) begin
        if (failed == 0) first = $sformatf(", the first on port %0d with %s", list[i].port, fault_text(list[i]));
        failed++;
      end
    end
    $display("%s: %0d cases, %0d with a frame not stored as expected%s", name, cases, failed, first);
  endfunction

  // The Y capture began at the Y of frame 192 and is held since the Y of frame 383, which also
  // carries the checker's verdict.
  task automatic check_pulse_blocks();
    logic [31:0] held[2];
    int p;
    int failed;
    failed = 0;
    read_ok(REG_CS_HELD_0, held[0]);
    read_ok(REG_CS_HELD_1, held[1]);
    foreach (pulse_faults[i]) begin
      if (pulse_faults[i].frame != 192) continue;
      p = pulse_faults[i].port;
      if (model.crc_flag[2 * p + 1] != 1) fail($sformatf("the failed Y block of port %0d was not checked", p));
      if (!held[p / 16][(2 * p + 1) % 32]) begin
        fail($sformatf("port %0d Y capture not held at frame 386: its block did not begin at frame 192 after %s", p,
                       fault_text(pulse_faults[i])));
        failed++;
      end
      if (!expect_read_back(p, 383, 64'h2 << (2 * p), $sformatf(", the last of the failed Y block begun after %s,",
                                                               fault_text(pulse_faults[i])))) failed++;
      read_status_block(2 * p + 1);
    end
    $display("Y blocks begun at a Z with a pulse: %0d failures of capture or CRC verdict", failed);
  endtask

  // after the Y of frame 383: no capture of these ports held, counts unchanged
  task automatic check_missing_current();
    logic [31:0] held[2];
    logic [31:0] count[4];
    int p;
    int c;
    int failed;
    failed = 0;
    read_ok(REG_CS_HELD_0, held[0]);
    read_ok(REG_CS_HELD_1, held[1]);
    for (int j = 0; j < 4; j++) read_ok(12'(REG_CS_COUNT + 4 * j), count[j]);
    foreach (missing_faults[i]) begin
      p = missing_faults[i].port;
      for (int s = 0; s < 2; s++) begin
        c = 2 * p + s;
        if (held[c / 32][c % 32] || count[c / 16][2 * (c % 16) +: 2] != 0) begin
          fail($sformatf("port %0d %s capture at frame 386: held %0d, count %0d, expected armed with count 0 after %s",
                         p, s ? "Y" : "X", held[c / 32][c % 32], count[c / 16][2 * (c % 16) +: 2],
                         fault_text(missing_faults[i])));
          failed++;
        end
      end
    end
    $display("missing preambles in the block of frame 192: %0d captures held that block", failed);
  endtask

  // after the Y of frame 575: the Y capture holds the block of frames 384 to 575, count 1
  task automatic check_missing_next();
    logic [31:0] held[2];
    logic [31:0] count[4];
    logic [31:0] word;
    logic [191:0] block;
    int p;
    int c;
    int failed;
    bit wrong;
    failed = 0;
    read_ok(REG_CS_HELD_0, held[0]);
    read_ok(REG_CS_HELD_1, held[1]);
    for (int j = 0; j < 4; j++) read_ok(12'(REG_CS_COUNT + 4 * j), count[j]);
    foreach (missing_faults[i]) begin
      p = missing_faults[i].port;
      c = 2 * p + 1;
      block = cs_block(0, c, 2, aes[p].bad_crc_block[1] == 2);
      wrong = 0;
      for (int k = 0; k < 6; k++) begin
        read_ok(12'(REG_CS_DATA + 32 * c + 4 * k), word);
        if (word != block[32 * k +: 32]) wrong = 1;
      end
      if (!held[c / 32][c % 32] || count[c / 16][2 * (c % 16) +: 2] != 1 || wrong) begin
        fail($sformatf("port %0d Y capture at frame 577: held %0d, count %0d, %s, expected the block of frames 384 to 575 held with count 1 after %s",
                       p, held[c / 32][c % 32], count[c / 16][2 * (c % 16) +: 2],
                       wrong ? "another block" : "that block", fault_text(missing_faults[i])));
        failed++;
      end
    end
    $display("missing preambles in the block of frame 192: %0d Y captures without the next block", failed);
  endtask

  task automatic test_aes_errors();
    logic [31:0] data;
    logic [31:0] kept;
    request_mode = 2;
    request_gap_pct = 5;
    power_up();

    peek(REG_CS_HELD_0);
    peek(REG_CS_HELD_1);
    for (int a = 'h090; a < 'h0A0; a += 4) peek(12'(a));
    read_status_block(0);
    read_status_block(27);
    read_status_block(63);

    aes[1].inject(200, 0, INJECT_PARITY, 0);
    aes[1].inject(210, 1, INJECT_PARITY, 0);
    add_fault(run_faults, 2, 205, 0, INJECT_RUN_AT_HALF, 10, 0, 0);
    aes[3].bad_crc_block[0] = 1;
    aes[4].bad_crc_block[1] = 1;
    aes[5].inject(220, 0, INJECT_NO_PREAMBLE, 0);
    aes[11].inject(225, 0, INJECT_LONG_RUN, 8);
    aes[7].inject(230, 0, INJECT_CUT, 30);
    aes[9].inject(200, 0, INJECT_CUT, 20);
    aes[14].inject(250, 0, INJECT_NO_PREAMBLE, 0);
    aes[14].inject(250, 0, INJECT_CUT, 20);
    aes[19].inject(240, 0, INJECT_NO_PREAMBLE, 0);
    aes[19].inject(300, 0, INJECT_NO_PREAMBLE, 0);
    aes[25].inject(240, 0, INJECT_NO_PREAMBLE, 0);
    aes[27].inject(240, 0, INJECT_NO_PREAMBLE, 0);
    aes[22].inject(240, 0, INJECT_NO_PREAMBLE, 0);
    aes[29].inject(240, 0, INJECT_NO_PREAMBLE, 0);
    aes[3].inject(388, 0, INJECT_CUT, 30);
    aes[10].bad_crc_block[1] = 1;
    aes[10].inject(388, 1, INJECT_CUT, 40);
    plan_runs();
    plan_pulses();
    plan_violations();
    plan_missing();
    for (int p = 0; p < 32; p++) begin
      if (p == 9) start_port(p, 32000.0, 20.0, 300.0, 186, 0, 2.0);
      else start_port(p, 96000.0, real'($urandom_range(100)) - 50.0, real'($urandom_range(2000)), 186, p == 6, 1.0);
    end
    start_madi(0, 64, 4, 0, 10, 0);

    while (core_edge < latest_lock() + 400) begin
      peek(REG_PORT_LOCK);
      wait_fabric(50);
    end
    read_all_status();
    read_status_block(0);
    read_status_block(40);

    // most router reads go to the faulted ports while their frames are checked
    focus_ports.delete();
    foreach (run_faults[i]) if (!(run_faults[i].port inside {focus_ports})) focus_ports.push_back(run_faults[i].port);
    foreach (pulse_faults[i]) if (pulse_faults[i].frame == 192 && !(pulse_faults[i].port inside {focus_ports})) focus_ports.push_back(pulse_faults[i].port);
    request_focus = 2;
    wait_frame(5, 224);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    request_focus = 0;
    check_faults(run_faults, -1, "three-UI runs");
    check_faults(pulse_faults, 192, "pulses in Z subframes of frame 192");

    focus_ports.delete();
    foreach (violation_faults[i]) if (!(violation_faults[i].port inside {focus_ports})) focus_ports.push_back(violation_faults[i].port);
    request_focus = 2;
    wait_frame(5, 230);
    request_focus = 0;
    check_faults(violation_faults, -1, "biphase violations");
    wait_frame(0, 233);
    wait_core(200);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);

    write_ok(REG_PORT_ENABLE, 32'hFFFF_FEFF);
    wait_core(3000);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_ENABLE, 32'hFFFF_FFFF);

    // captures left running with the block position lost, and a port cut while in search
    wait_frame(0, 244);
    peek(REG_CS_HELD_0);
    peek(REG_CS_HELD_1);
    for (int a = 'h090; a < 'h0A0; a += 4) peek(12'(a));
    wait_frame(0, 253);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);

    wait_frame(0, 262);
    aes[7].replug($realtime + 7.0, core_edge + 2);
    aes[14].replug($realtime + 11.0, core_edge + 2);
    wait_core(5000);
    peek(REG_PORT_LOCK);
    peek(REG_CS_HELD_1);

    focus_ports.delete();
    foreach (missing_faults[i]) focus_ports.push_back(missing_faults[i].port);
    request_focus = 2;
    wait_frame(0, 294);
    request_focus = 0;
    check_faults(missing_faults, -1, "missing preambles after eight short runs");

    wait_frame(0, 381);
    focus_ports.delete();
    foreach (pulse_faults[i]) if (pulse_faults[i].frame == 384) focus_ports.push_back(pulse_faults[i].port);
    request_focus = 2;
    wait_frame(0, 386);
    if (model.crc_flag[6] != 1 || model.crc_flag[21] != 1) fail("the failed blocks of ports 3 and 10 were not checked");
    wait_core(800);
    read_all_status();
    read_status_block(6);
    read_status_block(9);
    read_status_block(20);
    read_status_block(21);
    check_pulse_blocks();
    check_missing_current();
    request_focus = 0;
    check_faults(pulse_faults, 384, "pulses in Z subframes of frame 384");
    write_ok(REG_PORT_ERROR, 32'hFFFF_FFFF);
    peek(REG_PORT_ERROR);
    wait_core(3000);
    peek(REG_PORT_ERROR);
    peek(REG_PORT_LOCK);

    // ports 3 and 10 lost lock with a failed block behind them, so their words carry no crc error after relock
    wait_frame(0, 392);
    aes[3].replug($realtime + 5.0, core_edge + 2);
    aes[10].replug($realtime + 9.0, core_edge + 2);
    wait_until_edge(((model.aes_lock_by[3] > model.aes_lock_by[10]) ? model.aes_lock_by[3] : model.aes_lock_by[10]) + 3000);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    for (int c = 52; c < 62; c += 4) begin
      read_status_block(c);
      read_status_block(c + 1);
    end
    peek(REG_CS_HELD_1);
    for (int a = 'h090; a < 'h0A0; a += 4) peek(12'(a));

    // Only these Y captures are left to check, so the other ports, the MADI link and the router
    // are stopped to shorten the run.
    request_mode = 0;
    kept = 0;
    foreach (missing_faults[i]) kept[missing_faults[i].port] = 1;
    write_ok(REG_PORT_ENABLE, kept);
    write_ok(REG_LINK_ENABLE, 32'h0);
    wait_frame(0, 577);
    wait_core(300);
    check_missing_next();
    foreach (missing_faults[i]) read_status_block(2 * missing_faults[i].port + 1);
    peek(REG_CS_HELD_0);
    peek(REG_CS_HELD_1);
    for (int a = 'h090; a < 'h0A0; a += 4) peek(12'(a));
  endtask

  // loss of lock behind a queue backlog

  real stream_start;
  real stream_ui;

  function int sampling_edge(real t);
    return int'($ceil(t / period_ns + 0.5));
  endfunction

  function real next_frame_start(real t);
    real frame_ns;
    frame_ns = 128.0 * stream_ui;
    return stream_start + frame_ns * $ceil((t - stream_start) / frame_ns);
  endfunction

  function void watch_arm(int ports[$]);
    foreach (ports[i]) begin
      watch_from[ports[i]] = core_edge;
      watch_cut[ports[i]] = NEVER;
      watch_end[ports[i]] = NEVER;
      watch_deadline[ports[i]] = NEVER;
      watch_before[ports[i]] = 0;
      watch_zeros[ports[i]] = 0;
      watch_first_zero[ports[i]] = 0;
      watch_late[ports[i]] = 0;
      watch_after[ports[i]] = 0;
    end
    focus_ports = ports;
  endfunction

  // The streams share one start, so every port queues its Y subframe in the same round, in slots 0
  // to 6. The checker takes one entry every two cycles in turn over five lane queues and two MADI
  // queues with both links at full rate, so the 32 entries take about three rounds to drain, and the
  // last port of a lane waits 60 to 90 cycles behind its lane's other entries. Its line is cut just
  // after the transition that opens slot 4 of the next X subframe, which completes the preamble that
  // sends the Y. With R of 17 or 18 samples the loss threshold is 19 or 20 samples, so the loss is
  // seen 40 to 42 cycles after that transition, more than the 32 cycles of samples that one visit
  // covers. With the transition sampled in round cycles 7 to 14, the loss lies in the next visit's
  // samples, and the marker enters the queue one round (32 cycles) behind the Y while the Y still
  // waits 30 or more cycles. No line cut brings the loss closer, a port disable cannot be placed to
  // the cycle through the register crossing, and the overlap itself is not visible at the ports.
  task automatic cut_aligned(int ports[$]);
    real t_x;
    int sample_edge;
    int p;
    bit running;
    int guard;
    t_x = next_frame_start($realtime + 40.0 * stream_ui);
    sample_edge = sampling_edge(t_x + 8.0 * stream_ui);
    while ((sample_edge - model.core_leave) % 32 < 7 || (sample_edge - model.core_leave) % 32 > 14) begin
      t_x = t_x + 128.0 * stream_ui;
      sample_edge = sampling_edge(t_x + 8.0 * stream_ui);
    end

    // injected while the y subframe before it is on the line
    while ($realtime < t_x - 32.0 * stream_ui) @(negedge core_clk);
    foreach (ports[i]) begin
      p = ports[i];
      if (!aes[p].on || aes[p].sub != 1) fail($sformatf("port %0d is not aligned with the others", p));
      aes[p].inject(aes[p].frame + 1, 0, INJECT_CUT, 9);
      watch_cut[p] = sampling_edge(t_x + 9.0 * stream_ui);
      watch_deadline[p] = watch_cut[p] + 4 * aes[p].ui_cycles + 64 + model.latency;
    end
    $display("%0d lines cut at edge %0d, last transition at round cycle %0d", ports.size(), watch_cut[ports[0]],
             (sample_edge - model.core_leave) % 32);

    running = 1;
    guard = 0;
    while (running && guard < 2000) begin
      @(negedge core_clk);
      guard++;
      running = 0;
      foreach (ports[i]) if (aes[ports[i]].on) running = 1;
    end
    if (running) fail("the cut lines never stopped");
  endtask

  task automatic replug_aligned(int ports[$]);
    real t_r;
    int start_edge;
    t_r = next_frame_start($realtime + 4.0 * stream_ui);
    start_edge = sampling_edge(t_r);
    foreach (ports[i]) begin
      aes[ports[i]].replug(t_r, start_edge);
      watch_end[ports[i]] = start_edge;
    end
  endtask

  function void watch_summary(int ports[$]);
    int p;
    foreach (ports[i]) begin
      p = ports[i];
      $display("port %0d: %0d valid reads before the cut, first zero word %0d edges after it, %0d zero words %s",
               p, watch_before[p], watch_first_zero[p], watch_zeros[p],
               $sformatf("(%0d past %0d edges), %0d valid reads after relock", watch_late[p],
                         watch_deadline[p] - watch_cut[p], watch_after[p]));
      if (watch_before[p] == 0) fail($sformatf("port %0d gave no valid read before its cut", p));
      if (watch_late[p] == 0) fail($sformatf("port %0d gave no zero word after its cut and deadline", p));
      if (watch_after[p] == 0) fail($sformatf("port %0d gave no valid read after it locked again", p));
    end
  endfunction

  task automatic test_aes_backlog();
    int last_ports[$];
    int lane_ports[$];
    last_ports = '{5, 11, 18, 24, 31};
    for (int p = 12; p < 19; p++) lane_ports.push_back(p);
    for (int p = 25; p < 32; p++) lane_ports.push_back(p);
    focus_ports = last_ports;
    request_mode = 1;
    request_focus = 2;
    power_up();

    stream_start = $realtime + 50.0;
    for (int p = 0; p < 32; p++) start_port(p, 96000.0, 0.0, 50.0, 100, 0, 0.0);
    stream_ui = aes[0].ui;
    start_madi(0, 64, 2, 0, 20, 0);
    start_madi(1, 64, 2, 0, 31, 0);
    wait_until_edge(latest_lock() + 2000);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);

    // the last port of every lane
    watch_arm(last_ports);
    wait_core(1500);
    cut_aligned(last_ports);
    wait_core(1200);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    peek(REG_LINK_ERROR);
    replug_aligned(last_ports);
    wait_until_edge(latest_lock() + 2000);
    peek(REG_PORT_LOCK);
    watch_summary(last_ports);

    // Cutting a whole seven-port lane sends seven markers into a queue that still holds four or five
    // Y entries, so the last markers, port 31's among them, find the queue full and wait in their
    // pending flags.
    watch_arm(lane_ports);
    wait_core(1500);
    cut_aligned(lane_ports);
    wait_core(1200);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    peek(REG_LINK_ERROR);
    replug_aligned(lane_ports);
    wait_until_edge(latest_lock() + 2000);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    peek(REG_LINK_ERROR);
    watch_summary(lane_ports);
  endtask

  // madi link faults

  // every frame of link l that completed between edges 'from' and 'to' and was the latest one for
  // at least 'life' edges must have been read back at 'indices'; returns the number checked
  function int check_read_back(int l, int from, int to, int life, logic [63:0] indices);
    afb_frame f;
    int checked;
    checked = 0;
    for (int i = 0; i + 1 < model.madi_done[l].size(); i++) begin
      f = model.madi_done[l][i];
      if (f.done < from || f.done > to || model.madi_done[l][i + 1].done - f.done < life) continue;
      checked++;
      if ((f.read_back & indices) != indices) begin
        fail($sformatf("link %0d frame %0d, complete at edge %0d, was not read back at indices %016h", l, f.number,
                       f.done, indices & ~f.read_back));
      end
    end
    return checked;
  endfunction

  // frames of link 0 that a frame start ended after one subframe, and the last of each burst
  function int burst_ends(int from, int to);
    afb_frame f;
    bit single[$];
    int count;
    foreach (model.madi_done[0][i]) begin
      f = model.madi_done[0][i];
      single.push_back(f.word[0] != 0 && f.word[1] == 0 && f.word[2] == 0 && f.word[7] == 0);
    end
    count = 0;
    for (int i = 0; i + 1 < single.size(); i++) begin
      f = model.madi_done[0][i];
      if (!single[i] || single[i + 1] || f.done < from || f.done > to) continue;
      count++;
      if (f.read_back[9:0] != 10'h3FF) begin
        fail($sformatf("link 0 frame %0d, the last of a frame-start burst, was not read back at indices %03h", f.number,
                       10'h3FF & ~f.read_back[9:0]));
      end
    end
    return count;
  endfunction

  task automatic test_madi_errors();
    logic [31:0] data;
    int isolated_from;
    int isolated_to;
    int frames;
    int ends;
    request_mode = 2;
    request_gap_pct = 5;
    request_focus = 1;
    request_sweep = 0;
    power_up();
    for (int p = 0; p < 32; p++) start_port(p, 96000.0, 0.0, 50.0, 10, 0, 0.5);
    madi[0].bad_crc_channel = 3;
    madi[0].bad_crc_block = 0;
    madi[1].inactive[50] = 1;
    start_madi(0, 8, 2, 0, 10, 500);
    start_madi(1, 56, 2, 0, 23, 0);

    wait_until_edge(latest_lock() + 400);
    read_all_status();

    // Link 1 runs clean at the full symbol rate while link 0 sends its bursts, so any error bit of
    // link 1 raises the interrupt and fails the run at once.
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_1F00);
    isolated_from = core_edge;

    // frame starts on consecutive subframes, timed to meet the aligned aes3 subframes
    for (int b = 0; b < 4; b++) begin
      while (madi[0].frame < 20 + 40 * b) @(negedge core_clk);
      while (aes[0].ui_index != 40 + 5 * b) @(negedge core_clk);
      madi[0].burst_frame = madi[0].frame;
      madi[0].burst_count = 5;
      while (madi[0].burst_count > 0) @(negedge core_clk);
      wait_core(1200);
      read_ok(REG_LINK_ERROR, data);
      if (data[12:8] != 5'h0) fail($sformatf("LINK_ERROR %08h after burst %0d: link 1 lost subframes", data, b));
      peek(REG_LINK_STATUS);
    end
    wait_core(1500);
    isolated_to = core_edge - 1000;
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0);

    frames = check_read_back(1, isolated_from, isolated_to, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    if (frames < 40) fail($sformatf("only %0d frames of link 1 during the bursts", frames));
    $display("link 1: %0d frames during the bursts of link 0 checked for a whole read-back", frames);
    ends = burst_ends(isolated_from, isolated_to);
    if (ends != 4) fail($sformatf("%0d frame-start bursts ended on link 0, expected 4", ends));
    frames = check_read_back(0, isolated_from, isolated_to, 400, 64'h3FF);
    $display("link 0: %0d bursts, %0d frames checked for a read-back of indices 0 to 9", ends, frames);

    // link 1 faults, after the bursts
    madi[1].invalid_frame = madi[1].frame + 2;
    madi[1].invalid_channel = 4;
    madi[1].invalid_symbol = 3;
    madi[1].long_frame = madi[1].frame + 6;
    madi[1].parity_frame = madi[1].frame + 10;
    madi[1].parity_channel = 5;
    while (madi[1].frame < madi[1].invalid_frame + 2) @(negedge core_clk);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    while (madi[1].frame < madi[1].long_frame + 2) @(negedge core_clk);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    write_ok(REG_LINK_ERROR, 32'h0000_1F1F);
    peek(REG_LINK_ERROR);

    while (madi[1].frame < madi[1].parity_frame + 2) @(negedge core_clk);
    peek(REG_LINK_ERROR);
    madi[1].mode = MADI_SYNC_ONLY;
    wait_core(7000);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    wait_core(2500);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    madi[1].mode = MADI_FRAMES;
    wait_core(4000);
    peek(REG_LINK_STATUS);

    madi[1].mode = MADI_STOPPED;
    wait_core(700);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    madi[1].mode = MADI_FRAMES;
    wait_core(5000);
    peek(REG_LINK_STATUS);
    write_ok(REG_LINK_ERROR, 32'h0000_1F00);

    write_ok(REG_LINK_ENABLE, 32'h0000_0001);
    wait_core(1500);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    write_ok(REG_LINK_ENABLE, 32'h0000_0003);
    wait_core(5000);
    read_all_status();

    while (madi[0].frame < 215) @(negedge core_clk);
    wait_core(600);
    read_all_status();
    if (model.verdicts[64] < 1) fail("link 0 channel 0 has no clean verdict over the frame-start bursts");
    if (model.crc_flag[67] != 1) fail("link 0 channel 3 has no failed verdict");
  endtask

  // ahb-lite port

  task automatic check_irq(bit expected, string what);
    wait_fabric(8);
    if (ahb_irq !== expected) fail($sformatf("interrupt %b after %s, expected %b", ahb_irq, what, expected));
  endtask

  task automatic test_ahb();
    int id;
    int ids[$];
    logic [31:0] data;
    request_mode = 2;
    request_gap_pct = 30;
    power_up();
    for (int p = 0; p < 8; p++) start_port(p, 96000.0, 0.0, real'($urandom_range(5000)), 20, 0, 1.0);
    start_madi(0, 64, 4, 0, 10, 0);
    wait_until_edge(latest_lock() + 400);

    for (int i = 0; i < 8; i++) begin
      void'(ahb_push(1, IDLE, 12'($urandom), $urandom_range(1), 3'($urandom), $urandom, 0, 0));
      void'(ahb_push(1, BUSY, 12'($urandom), $urandom_range(1), 3'($urandom), $urandom, 0, 0));
    end
    for (int a = 'h000; a < 'h100; a += 4) peek(12'(a));
    for (int a = 'h100; a < 'h800; a += 'h44) peek(12'(a & 'hFFC));
    peek(12'h7FC);
    for (int c = 0; c < 4; c++) read_status_block(c);
    peek(12'hFFC);

    write_ok(REG_PORT_IRQ_ENABLE, 32'hA5A5_5A5A);
    peek(REG_PORT_IRQ_ENABLE);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h5A5A_A5A5);
    peek(REG_PORT_IRQ_ENABLE);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
    peek(REG_PORT_IRQ_ENABLE);
    write_ok(REG_LINK_IRQ_ENABLE, 32'hFFFF_FFFF);
    peek(REG_LINK_IRQ_ENABLE);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_0A15);
    peek(REG_LINK_IRQ_ENABLE);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0);
    peek(REG_LINK_IRQ_ENABLE);

    ids.delete();
    ids.push_back(REG_ID);
    ids.push_back(REG_PORT_LOCK);
    ids.push_back(REG_LINK_STATUS);
    ids.push_back(REG_CYCLE_COUNT);
    ids.push_back(REG_CS_HELD_0);
    ids.push_back(REG_CS_HELD_1);
    for (int l = 0; l < 8; l++) ids.push_back(REG_LANE_BUSY + 4 * l);
    for (int j = 0; j < 4; j++) ids.push_back(REG_CS_COUNT + 4 * j);
    ids.push_back(REG_CS_DATA + 4);
    ids.push_back(REG_CS_DATA + 64 * 31 + 32 + 20);
    foreach (ids[i]) begin
      write_ok(12'(ids[i]), 32'hFFFF_FFFF);
      peek(12'(ids[i]));
      write_ok(12'(ids[i]), $urandom);
      peek(12'(ids[i]));
    end

    write_ok(REG_PORT_ENABLE, 32'hFFFF_FF7F);
    wait_core(2000);
    peek(REG_PORT_ENABLE);
    peek(REG_PORT_LOCK);
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_ERROR, 32'h0);
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_ERROR, 32'hFFFF_FF7F);
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_0080);
    check_irq(1, "enabling a set port error");
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_0040);
    check_irq(0, "moving the port enable to a clear bit");
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_0080);
    check_irq(1, "enabling the port error again");
    write_ok(REG_PORT_ERROR, 32'h0000_0080);
    check_irq(0, "clearing the port error");
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
    write_ok(REG_PORT_ENABLE, 32'hFFFF_FFFF);

    write_ok(REG_LINK_ENABLE, 32'h0000_0002);
    wait_core(500);
    peek(REG_LINK_ENABLE);
    peek(REG_LINK_STATUS);
    peek(REG_LINK_ERROR);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_0002);
    check_irq(1, "enabling a set link error");
    write_ok(REG_LINK_ERROR, 32'h0000_0002);
    check_irq(0, "clearing the link error");
    peek(REG_LINK_ERROR);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0);
    write_ok(REG_LINK_ENABLE, 32'h0000_0003);

    write_ok(REG_CS_RELEASE_0, 32'hFFFF_FFFF);
    write_ok(REG_CS_RELEASE_1, 32'h0);
    peek(REG_CS_RELEASE_0);
    peek(REG_CS_RELEASE_1);
    write_ok(12'h028, 32'hFFFF_FFFF);
    write_ok(12'h03C, 32'hFFFF_FFFF);
    write_ok(12'h060, 32'hFFFF_FFFF);
    write_ok(12'h0A0, 32'hFFFF_FFFF);
    write_ok(12'h7FC, 32'hFFFF_FFFF);
    for (int a = 'h004; a <= 'h020; a += 4) peek(12'(a));
    peek(12'h028);

    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      id = ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 1, 3'(size), 32'hFFFF_FFFF, 0, 0);
      ahb_wait(id);
      id = ahb_push(1, NONSEQ, REG_ID, 0, 3'(size), 0, 0, 0);
      ahb_wait(id);
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = ahb_push(1, NONSEQ, 12'(REG_PORT_IRQ_ENABLE + offset), 1, WORD, 32'hFFFF_FFFF, 0, 0);
      ahb_wait(id);
      id = ahb_push(1, NONSEQ, 12'(REG_ID + offset), 0, WORD, 0, 0, 0);
      ahb_wait(id);
    end
    peek(REG_PORT_IRQ_ENABLE);

    void'(ahb_push(1, NONSEQ, REG_ID, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, SEQ, REG_PORT_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, BUSY, REG_LINK_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, SEQ, REG_LINK_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, SEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'h0000_0011, 0, 0));
    void'(ahb_push(1, SEQ, REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'h0000_0101, 1, 0));
    void'(ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 1, 3'b000, 32'hFFFF_FFFF, 0, 0));
    void'(ahb_push(1, SEQ, REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0));
    void'(ahb_push(0, NONSEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'hDEAD_BEEF, 0, 0));
    void'(ahb_push(0, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'hDEAD_BEEF, 0, 3));
    void'(ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'h0000_1E02, 0, 0));
    void'(ahb_push(0, NONSEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'hBAD0_BAD0, 0, 5));
    void'(ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0));
    id = ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 0, WORD, 0, 0, 0);
    ahb_wait(id);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0);

    for (int i = 0; i < 40; i++) begin
      id = ahb_push(1, ($urandom_range(1) == 1) ? SEQ : NONSEQ, 12'(REG_CS_DATA + 4 * $urandom_range(511)), 0, WORD,
                    0, 0, 0);
      if ($urandom_range(3) == 0) void'(ahb_push(1, IDLE, 0, 0, WORD, 0, 0, 0));
    end
    ahb_wait(id);
    read_all_status();
  endtask

  // resets

  // returns just after the edge that samples the address phase of 'id'
  task automatic wait_taken(int id);
    @(negedge fabric_clk);
    #1.0;
    while (!(data_on && data_phase.id == id) && !results.exists(id)) begin
      @(negedge fabric_clk);
      #1.0;
    end
    @(posedge fabric_clk);
  endtask

  task automatic wait_all(int id);
    ahb_wait(id);
    while (command_q.size() > 0 || data_on) @(negedge fabric_clk);
  endtask

  task automatic wait_core_up();
    while (!core_up) @(negedge core_clk);
    wait_fabric(6);
  endtask

  // The registers live in the core, so an enabled error bit outlasts a fabric reset. ahb_irq stays
  // low through the second rising fabric_clk edge after the release and follows the bit from the third.
  task automatic irq_after_fabric_reset(bit raised);
    @(negedge fabric_clk);
    #(real'($urandom_range(9000)) / 1000.0);
    fabric_reset_on();
    #(40.0 + real'($urandom_range(30000)) / 1000.0);
    fabric_reset_off();
    for (int n = 1; n <= 3; n++) begin
      @(posedge fabric_clk);
      #1.0;
      if (ahb_irq !== ((n == 3) ? raised : 1'b0)) begin
        fail($sformatf("interrupt %b just after rising fabric edge %0d since the fabric reset, expected %b", ahb_irq, n,
                       (n == 3) ? raised : 1'b0));
      end
      if (n < 3) begin
        @(negedge fabric_clk);
        if (ahb_irq !== 1'b0) fail($sformatf("interrupt %b before rising fabric edge %0d since the fabric reset", ahb_irq,
                                             n + 1));
      end
    end
  endtask

  // both resets at their minimum low times, in either order
  task automatic reset_both(bit core_first, real offset_ns);
    real core_low;
    core_low = 60.0 + real'($urandom_range(3000)) / 1000.0;
    if (core_first) begin
      core_reset_on();
      #(offset_ns);
      fabric_reset_on();
    end else begin
      fabric_reset_on();
      #(offset_ns);
      core_reset_on();
    end
    fork
      begin
        if (core_first) #(core_low - offset_ns);
        else #(core_low);
        core_reset_off();
      end
      begin
        #(40.0);
        fabric_reset_off();
      end
    join
  endtask

  // lines idle through the core reset

  int idle_start[32];
  bit idle_level[32];

  // Each line starts from its idle level with its first transition sampled at core edge
  // core_leave + idle_start[p].
  task automatic start_idle_lines();
    while (!core_up) @(negedge core_clk);
    for (int p = 0; p < 32; p++) begin
      if (idle_start[p] >= 0) begin
        start_port(p, 96000.0, real'($urandom_range(100)) - 50.0,
                   (real'(model.core_leave + idle_start[p] - core_edge - 1) + 0.1) * period_ns, $urandom_range(191), 0, 1.0);
      end
    end
  endtask

  // The run in progress when acquire begins is not measured, so the idle run that ends 64 to 104
  // cycles after the release must not become the port's run estimate. The port locks with no loss
  // of lock, no PORT_ERROR bit and no interrupt.
  task automatic check_idle_lines(int last_edge);
    logic [31:0] ports;
    logic [31:0] lock;
    logic [31:0] error;
    logic [31:0] locked;
    logic [31:0] fallen;
    logic [31:0] flagged;
    ports = 0;
    for (int p = 0; p < 32; p++) if (idle_start[p] >= 0) ports[p] = 1;
    locked = 0;
    fallen = 0;
    flagged = 0;
    write_ok(REG_PORT_IRQ_ENABLE, ports);
    while (core_edge < last_edge) begin
      read_ok(REG_PORT_LOCK, lock);
      read_ok(REG_PORT_ERROR, error);
      for (int p = 0; p < 32; p++) begin
        if (!ports[p]) continue;
        if (locked[p] && !lock[p] && !fallen[p]) begin
          fallen[p] = 1;
          fail($sformatf("port %0d lost lock %0d cycles after the core reset (line idle %0d through it, first transition at cycle %0d)",
                         p, core_edge - model.core_leave, idle_level[p], idle_start[p]));
        end
        if (error[p] && !flagged[p]) begin
          flagged[p] = 1;
          fail($sformatf("port %0d set its PORT_ERROR bit %0d cycles after the core reset (line idle %0d through it, first transition at cycle %0d)",
                         p, core_edge - model.core_leave, idle_level[p], idle_start[p]));
        end
        if (lock[p]) locked[p] = 1;
      end
      wait_fabric(20);
    end
    for (int p = 0; p < 32; p++) begin
      if (ports[p] && !locked[p]) fail($sformatf("port %0d never locked after starting at cycle %0d", p, idle_start[p]));
    end
    $display("lines idle through the core reset: %0d ports, %0d lost lock, %0d set PORT_ERROR, %0d never locked",
             $countones(ports), $countones(fallen), $countones(flagged), $countones(ports & ~locked));
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_resets();
    int id;
    int first;
    logic [31:0] data;
    real start_time;
    int idle_high[$];
    int idle_low[$];
    request_mode = 2;
    request_gap_pct = 10;
    idle_high = '{64, 70, 76, 82, 88, 92, 96, 98, 100, 102, 104, 94};
    idle_low = '{64, 78, 92, 104};
    foreach (idle_start[p]) idle_start[p] = -1;
    foreach (idle_high[i]) begin
      idle_start[16 + i] = idle_high[i];
      idle_level[16 + i] = 1;
      aes[16 + i].level = 1;
    end
    foreach (idle_low[i]) begin
      idle_start[28 + i] = idle_low[i];
      idle_level[28 + i] = 0;
    end
    fork
      start_idle_lines();
    join_none
    power_up();
    check_idle_lines(model.core_leave + 4600);
    for (int p = 0; p < 16; p++) begin
      start_port(p, 96000.0, real'($urandom_range(100)) - 50.0, real'($urandom_range(10000)), $urandom_range(191), 0, 1.0);
    end
    start_madi(0, 64, 3, 1, 10, 0);
    start_madi(1, 56, 3, 1, 17, 2000);
    wait_until_edge(latest_lock() + 400);
    read_all_status();
    write_ok(REG_PORT_IRQ_ENABLE, 32'h1234_5678);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_0101);

    // core reset alone, during a channel-status read, with the router reading every cycle
    request_mode = 1;
    first = ahb_push(1, NONSEQ, 12'(REG_CS_DATA + 64 * 3 + 8), 0, WORD, 0, 0, 0);
    for (int i = 0; i < 60; i++) id = ahb_push(1, NONSEQ, (i % 2) ? REG_ID : REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0);
    wait_taken(first);
    wait_fabric(2);
    #(real'($urandom_range(20000)) / 1000.0);
    start_time = $realtime;
    core_reset_on();
    #(60.0);
    @(negedge fabric_clk);
    #1.0;
    while (!address_taken_next) begin
      @(negedge fabric_clk);
      #1.0;
    end
    #(8.0);
    core_reset_off();
    wait_all(id);
    wait_core_up();
    read_all_status();
    wait_until_edge(latest_lock());
    peek(REG_PORT_LOCK);

    // fabric reset alone, during a write; transfers in the first cycle after it
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_00FF);
    id = ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'hAAAA_0000, 0, 0);
    wait_taken(id);
    #(real'($urandom_range(19000)) / 1000.0);
    fabric_reset_on();
    #(40.0);
    void'(ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'h0000_1E1E, 0, 0));
    void'(ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0));
    id = ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 0, WORD, 0, 0, 0);
    fabric_reset_off();
    wait_all(id);
    fabric_reset_on();
    #(45.0);
    id = ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 0, WORD, 0, 0, 0);
    fabric_reset_off();
    wait_all(id);
    request_mode = 2;

    // both resets at their minimum lengths from a random state
    for (int i = 0; i < 3; i++) begin
      wait_core(1000 + $urandom_range(20000));
      write_ok(REG_PORT_IRQ_ENABLE, $urandom);
      write_ok(REG_LINK_IRQ_ENABLE, $urandom);
      for (int j = 0; j < 6; j++) id = ahb_push(1, NONSEQ, 12'(4 * $urandom_range(40)), $urandom_range(1), WORD, $urandom, 0, 0);
      wait_fabric($urandom_range(12));
      #(real'($urandom_range(19999)) / 1000.0);
      reset_both($urandom_range(1), real'($urandom_range(30000)) / 1000.0);
      wait_core_up();
      read_all_status();
      for (int c = 0; c < 64; c += 21) read_status_block(c);

      // every running line must be locked again 320 UI after the release
      wait_until_edge(latest_lock());
      peek(REG_PORT_LOCK);
    end
    wait_until_edge(latest_lock() + 400);

    // interrupt after a fabric reset, with no enabled error bit and then with port 3's loss of lock
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
    write_ok(REG_LINK_IRQ_ENABLE, 32'h0);
    irq_after_fabric_reset(0);
    write_ok(REG_PORT_ENABLE, 32'hFFFF_FFF7);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_0008);
    check_irq(1, "enabling the error bit of a port that lost lock");
    for (int i = 0; i < 3; i++) irq_after_fabric_reset(1);
    peek(REG_PORT_ERROR);
    write_ok(REG_PORT_ENABLE, 32'hFFFF_FFFF);
    write_ok(REG_PORT_IRQ_ENABLE, 32'h0);
    wait_until_edge(latest_lock() + 400);

    // fabric reset in each cycle of a transfer between the clocks
    for (int k = 0; k < 12; k++) begin
      write_ok(REG_PORT_IRQ_ENABLE, 32'h0101_0000 * (k + 1));
      write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_0100 + k);
      if (k % 2 == 0) begin
        first = ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'h0000_0F0F + k, 0, 0);
        id = ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'h0000_1000 + k, 0, 0);
      end else begin
        first = ahb_push(1, NONSEQ, REG_ID, 0, WORD, 0, 0, 0);
        id = ahb_push(1, NONSEQ, REG_CYCLE_COUNT, 0, WORD, 0, 0, 0);
      end
      wait_taken(first);
      repeat (k) @(posedge fabric_clk);
      #(real'($urandom_range(19500)) / 1000.0);
      fabric_reset_on();
      #(40.0);
      void'(ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 0, WORD, 0, 0, 0));
      void'(ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 0, WORD, 0, 0, 0));
      id = ahb_push(1, NONSEQ, REG_ID, 0, WORD, 0, 0, 0);
      fabric_reset_off();
      wait_all(id);
    end

    // core reset in each core cycle of a transfer between the clocks
    request_mode = 1;
    for (int k = 0; k < 27; k++) begin
      write_ok(REG_PORT_IRQ_ENABLE, 32'h0000_0100 + k);
      write_ok(REG_LINK_IRQ_ENABLE, 32'h0000_0001);
      if (k % 3 == 2) first = ahb_push(1, NONSEQ, 12'(REG_CS_DATA + 4 * k), 0, WORD, 0, 0, 0);
      else first = ahb_push(1, NONSEQ, REG_PORT_IRQ_ENABLE, 1, WORD, 32'hFFFF_0000 + k, 0, 0);
      id = ahb_push(1, NONSEQ, REG_LINK_IRQ_ENABLE, 1, WORD, 32'h0000_1F00, 0, 0);
      wait_taken(first);
      repeat (k) @(posedge core_clk);
      #(real'($urandom_range(7000)) / 1000.0);
      core_reset_on();
      #(60.0 + real'($urandom_range(10000)) / 1000.0);
      core_reset_off();
      wait_all(id);
      wait_core_up();
      peek(REG_PORT_IRQ_ENABLE);
      peek(REG_LINK_IRQ_ENABLE);
      peek(REG_ID);
    end
    request_mode = 2;
    wait_until_edge(latest_lock() + 400);
    read_all_status();
  endtask

  // run control

  real watchdog_ns;

  task automatic finish_test();
    if (repeats > 0) $display("%0d errors repeated the message before them", repeats);
    if (errors - repeats > 40) begin
      $display("... %0d more errors, the last of them:", errors - repeats - 40);
      foreach (recent_q[i]) $display("%s", recent_q[i]);
    end
    $display("router responses checked: %0d, AHB transfers: %0d", router_answered, ahb_done);
    $display("longest OKAY data phase: %0d wait states for registers, %0d for channel status", max_wait_register,
             max_wait_status);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    started = 0;
    errors = 0;
    repeats = 0;
    last_message = "";
    router_answered = 0;
    ahb_done = 0;
    core_edge = 0;
    fabric_edge = 0;
    since_release = 0;
    core_epoch = 0;
    core_up = 0;
    fabric_since_up = 0;
    core_fall_fabric = 0;
    settle_until = 0;
    foreach (since_hist[i]) since_hist[i] = 0;
    foreach (epoch_hist[i]) epoch_hist[i] = 0;
    foreach (request_valid_hist[i]) request_valid_hist[i] = 0;
    foreach (request_channel_hist[i]) request_channel_hist[i] = 0;
    next_id = 0;
    data_on = 0;
    data_fresh = 0;
    next_ours = 0;
    bus_ours = 0;
    other_ready = 1;
    other_left = 0;
    take_pending = 0;
    data_ta = 0;
    data_up = 0;
    data_core_epoch = 0;
    data_waits = 0;
    error_first = 0;
    irq_holds = 0;
    irq_quiet_until = 0;
    max_wait_register = 0;
    max_wait_status = 0;
    address_taken_next = 0;
    presented_held = 0;
    other_fresh = 0;
    other_data = 0;
    request_mode = 0;
    request_gap_pct = 0;
    request_focus = 0;
    request_sweep = 0;
    foreach (watch_from[i]) watch_from[i] = NEVER;
    latency_probe = 0;
    latency_seen = 0;

    core_clk = 0;
    fabric_clk = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    aes_line = 32'h0;
    madi0_symbol = 5'h0;
    madi0_valid = 0;
    madi1_symbol = 5'h0;
    madi1_valid = 0;
    rtr_req_valid = 0;
    rtr_req_channel = 8'h0;
    ahb_hsel = 0;
    ahb_haddr = 12'h0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = WORD;
    ahb_hwdata = 32'h0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    test_mode = $test$plusargs("test_mode");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    void'($urandom(seed));
    irq_lag = int'($ceil((4.0 * 20.0 + 2.0 * period_ns) / period_ns)) + 1;
    fabric_phase = real'($urandom_range(19999)) / 1000.0;

    model = new();
    for (int p = 0; p < 32; p++) aes[p] = new(p, model);
    for (int l = 0; l < 2; l++) madi[l] = new(l, model);
    address_phase = idle_command();
    data_phase = idle_command();
    core_epoch = 1;
    model.core_reset(0);

    case (test)
      "workload": watchdog_ns = 4.6e6;
      "aes_errors": watchdog_ns = 4.6e6;
      default: watchdog_ns = 1.5e6;
    endcase
    $display("test %s, seed %0d, core period %0.3f ns, fabric phase %0.3f ns, test mode %0d", test, seed, period_ns,
             fabric_phase, test_mode);
    started = 1;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase);
        forever #10.0 fabric_clk = ~fabric_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the test did not finish in time");
        finish_test();
      end
    join_none

    case (test)
      "workload": test_workload();
      "rates32": test_rates(32000.0);
      "rates44": test_rates(44100.0);
      "rates48": test_rates(48000.0);
      "aes_errors": test_aes_errors();
      "aes_backlog": test_aes_backlog();
      "madi_errors": test_madi_errors();
      "ahb": test_ahb();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

endmodule
