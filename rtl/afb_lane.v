`default_nettype none

module afb_lane #(
  parameter LANE = 0,
  parameter LANES = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [4:0]  round_cycle,
  input  wire [63:0] word0_bus,
  input  wire [63:0] word1_bus,
  input  wire [7:0]  port_enable,
  output wire        sf_valid,
  input  wire        sf_ready,
  output wire [36:0] sf_data,
  output reg  [7:0]  lock,
  output wire [15:0] cs_held,
  output wire [31:0] cs_count,
  input  wire [15:0] cs_release,
  output reg         busy,
  output reg  [7:0]  queue_drop,
  input  wire        cs_rd_req,
  input  wire [2:0]  cs_rd_port,
  input  wire        cs_rd_sub,
  input  wire [2:0]  cs_rd_word,
  output reg         cs_rd_ack,
  output reg  [31:0] cs_rd_data
);

  localparam FIRST_PORT = (32 * LANE) / LANES;
  localparam PORT_COUNT = (32 * (LANE + 1)) / LANES - FIRST_PORT;
  localparam [3:0] SLOTS = PORT_COUNT[3:0];
  localparam [4:0] BASE_PORT = FIRST_PORT[4:0];

  localparam [1:0] ACQUIRE = 2'd0;
  localparam [1:0] SEARCH = 2'd1;
  localparam [1:0] LOCKED = 2'd2;
  localparam [1:0] MEASURED = 2'd3;

  localparam [1:0] KIND_X = 2'd0;
  localparam [1:0] KIND_Y = 2'd1;
  localparam [1:0] KIND_Z = 2'd2;

  localparam [2:0] PRE_NONE = 3'd0;
  localparam [2:0] PRE_3 = 3'd1;
  localparam [2:0] PRE_X33 = 3'd2;
  localparam [2:0] PRE_X331 = 3'd3;
  localparam [2:0] PRE_Y32 = 3'd4;
  localparam [2:0] PRE_Y321 = 3'd5;
  localparam [2:0] PRE_Z31 = 3'd6;
  localparam [2:0] PRE_Z311 = 3'd7;

  localparam [1:0] CAPTURE_ARMED = 2'd0;
  localparam [1:0] CAPTURE_RUNNING = 2'd1;
  localparam [1:0] CAPTURE_HELD = 2'd2;

  // One run end (or a run still growing past the lock limit) applied to the
  // decoder fields of a context. Returns the new fields and the send, loss and
  // missing-preamble flags.
  function [53:0] run_step;
    input [1:0]  state;
    input [5:0]  count;
    input        half;
    input [2:0]  preamble;
    input [1:0]  kind;
    input        z_frame;
    input [26:0] shift;
    input [7:0]  cs_pos;
    input        code_error;
    input        run_end;
    input        timeout;
    input        is_short;
    input        is_one;
    input        is_two;
    input        is_three;
    input        is_long;
    input        restart;
    reg   [1:0]  new_state;
    reg   [5:0]  new_count;
    reg          new_half;
    reg   [2:0]  new_preamble;
    reg   [1:0]  new_kind;
    reg          new_z_frame;
    reg   [26:0] new_shift;
    reg   [7:0]  new_cs_pos;
    reg          new_code_error;
    reg          send;
    reg          loss;
    reg          missing;
    reg          advance;
    reg          found;
    reg   [2:0]  advanced_step;
    reg   [1:0]  found_kind;
    reg          slot_done;
    reg          slot_bit;
    begin
      new_state = state;
      new_count = count;
      new_half = half;
      new_preamble = preamble;
      new_kind = kind;
      new_z_frame = z_frame;
      new_shift = shift;
      new_cs_pos = cs_pos;
      new_code_error = code_error;
      send = 1'b0;
      loss = 1'b0;
      missing = 1'b0;

      // preamble decoder
      advance = 1'b0;
      found = 1'b0;
      advanced_step = PRE_3;
      found_kind = KIND_X;
      case (preamble)
        PRE_3: begin
          advance = is_one | is_two | is_three;
          if (is_three)
            advanced_step = PRE_X33;
          else if (is_two)
            advanced_step = PRE_Y32;
          else
            advanced_step = PRE_Z31;
        end
        PRE_X33: begin
          advance = is_one;
          advanced_step = PRE_X331;
        end
        PRE_X331: begin
          found = is_one;
          found_kind = KIND_X;
        end
        PRE_Y32: begin
          advance = is_one;
          advanced_step = PRE_Y321;
        end
        PRE_Y321: begin
          found = is_two;
          found_kind = KIND_Y;
        end
        PRE_Z31: begin
          advance = is_one;
          advanced_step = PRE_Z311;
        end
        PRE_Z311: begin
          found = is_three;
          found_kind = KIND_Z;
        end
        default: begin
          advance = is_three;
          advanced_step = PRE_3;
        end
      endcase

      // biphase-mark data slot
      slot_done = 1'b0;
      slot_bit = 1'b0;
      if (is_one | is_short) begin
        slot_done = half;
        slot_bit = 1'b1;
      end else begin
        slot_done = 1'b1;
        slot_bit = half;
      end

      if (run_end | timeout) begin
        case (state)
          ACQUIRE: begin
            if (run_end & restart & (count != 6'd0)) begin
              new_count = 6'd0;
            end else if (run_end) begin
              new_count = count + 6'd1;
              if (count == 6'd63)
                new_state = MEASURED;
            end
          end

          SEARCH: begin
            if (is_long | timeout) begin
              loss = 1'b1;
            end else if (found) begin
              new_state = LOCKED;
              new_count = 6'd0;
              new_half = 1'b0;
              new_preamble = PRE_NONE;
              new_kind = found_kind;
              new_code_error = 1'b0;

              // After a missing preamble the kind and block position are those of
              // the subframe that was sent, so a Y after an X or Z belongs to its frame.
              if (found_kind == KIND_Z) begin
                new_z_frame = 1'b1;
                new_cs_pos = 8'd0;
              end else if ((found_kind == KIND_Y) & (kind != KIND_Y)) begin
                new_z_frame = z_frame;
              end else begin
                new_z_frame = 1'b0;
                new_cs_pos = 8'd255;
              end
            end else begin
              new_count = count + 6'd1;
              new_preamble = advance ? advanced_step : (is_three ? PRE_3 : PRE_NONE);
              if (count == 6'd63)
                loss = 1'b1;
            end
          end

          LOCKED: begin
            if (is_long | timeout) begin
              loss = 1'b1;
            end else if (preamble == PRE_NONE && count != 6'd28) begin
              // a second half that is not one UI, or a run outside one or
              // two UI, is a line code error; the slot count keeps its pace
              if (is_short | is_three | (half & ~is_one & ~is_short))
                new_code_error = 1'b1;
              if (is_one | is_short | is_three)
                new_half = ~half;
              if (slot_done) begin
                new_count = count + 6'd1;
                if (count == 6'd27)
                  new_half = slot_bit;
                else
                  new_shift = {slot_bit, shift[26:1]};
              end

              // A three-UI run from mid-cell ends that cell and a whole one. The
              // subframe carries the error flag, so one bit of the two is shifted in.
              if (is_three & half & (count != 6'd27))
                new_count = count + 6'd2;
            end else if (found) begin
              // A subframe is sent only when the next preamble is complete, so
              // that a missing preamble can still flag it. Its parity waits in half.
              send = 1'b1;
              new_count = 6'd0;
              new_half = 1'b0;
              new_preamble = PRE_NONE;
              new_kind = found_kind;
              new_code_error = 1'b0;
              if (found_kind == KIND_Z) begin
                new_z_frame = 1'b1;
                new_cs_pos = 8'd0;
              end else if (found_kind == KIND_X) begin
                // position 255 marks a block position that is not known
                new_z_frame = 1'b0;
                new_cs_pos = (cs_pos < 8'd191) ? cs_pos + 8'd1 : 8'd255;
              end else if (kind == KIND_Y) begin
                new_z_frame = 1'b0;
                new_cs_pos = 8'd255;
              end
            end else if (advance) begin
              new_preamble = advanced_step;
            end else begin
              send = 1'b1;
              missing = 1'b1;
              new_state = SEARCH;
              new_count = 6'd0;
              new_preamble = is_three ? PRE_3 : PRE_NONE;
            end
          end

          default: begin
          end
        endcase
      end

      if (loss) begin
        new_state = ACQUIRE;
        new_count = 6'd0;
        new_half = 1'b0;
        new_preamble = PRE_NONE;
        new_kind = KIND_X;
        new_z_frame = 1'b0;
        new_code_error = 1'b0;
      end

      run_step = {new_state, new_count, new_half, new_preamble, new_kind, new_z_frame, new_shift,
                  new_cs_pos, new_code_error, send, loss, missing};
    end
  endfunction

  // own round count
  // Every lane keeps its own copy of the round count, because flat synthesis
  // merges registers that are decoded from round_cycle alone, and one set of
  // schedule registers would then drive the swap-in select of every lane. The
  // copy is taken from round_cycle in the first cycle after reset and counts
  // on its own from then on.
  reg        cycle_started;
  reg  [4:0] cycle_q;
  wire [4:0] lane_cycle = cycle_started ? cycle_q : round_cycle;
  wire [4:0] next_cycle = lane_cycle + 5'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_started <= 1'b0;
      cycle_q <= 5'd0;
    end else begin
      cycle_started <= 1'b1;
      cycle_q <= next_cycle;
    end
  end

  // The first round decodes the samplers' reset words, so it writes back no context.
  reg first_round;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_round <= 1'b1;
    else if (lane_cycle == 5'd31)
      first_round <= 1'b0;
  end

  // round schedule, decoded a cycle ahead
  wire [3:0] next_slot = next_cycle[4:1];
  wire [3:0] read_slot = next_slot + 4'd2;
  wire [3:0] fetch_slot = next_slot + 4'd1;
  wire [3:0] writeback_slot = next_slot - 4'd1;
  wire [3:0] decode_slot = next_slot + {3'd0, next_cycle[0]};

  reg       swap_q;
  reg [2:0] visit_slot_q;
  reg       fetch_q;
  reg [2:0] fetch_slot_q;
  reg       decode_q;
  reg       decode_word1_q;
  reg [2:0] decode_slot_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      busy <= 1'b0;
      visit_slot_q <= 3'd0;
      fetch_q <= 1'b0;
      fetch_slot_q <= 3'd0;
      decode_q <= 1'b0;
      decode_word1_q <= 1'b0;
      decode_slot_q <= 3'd0;
    end else begin
      swap_q <= ~next_cycle[0] & (next_slot < SLOTS);
      busy <= next_slot < SLOTS;
      visit_slot_q <= next_slot[2:0];
      fetch_q <= ~next_cycle[0] & (fetch_slot < SLOTS);
      fetch_slot_q <= fetch_slot[2:0];
      decode_q <= decode_slot < SLOTS;
      decode_word1_q <= ~next_cycle[0];
      decode_slot_q <= decode_slot[2:0];
    end
  end

  // context SRAM
  reg         mem_enable;
  reg         mem_write;
  reg         mem_read;
  reg  [5:0]  mem_addr;
  reg  [63:0] mem_wdata;
  reg  [63:0] mem_wmask;
  wire [63:0] mem_rdata;

  afb_sram_ctx u_ctx_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(mem_enable),
    .write(mem_write),
    .read(mem_read),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .wmask(mem_wmask),
    .rdata(mem_rdata)
  );

  // prefetch: valid flag, enable and thresholds
  reg  [7:0]  context_valid;
  reg  [63:0] stage_ctx;
  reg  [4:0]  stage_one;
  reg  [5:0]  stage_two;
  reg  [5:0]  stage_three;
  reg         stage_lost;
  reg         stage_valid;
  wire        stage_clk;

  wire [63:0] fetched = context_valid[fetch_slot_q] ? mem_rdata : 64'd0;
  wire        fetched_code_error;
  wire [7:0]  fetched_cs_pos;
  wire [26:0] fetched_shift;
  wire        fetched_z_frame;
  wire [1:0]  fetched_kind;
  wire [2:0]  fetched_preamble;
  wire        fetched_half;
  wire [5:0]  fetched_count;
  wire [1:0]  fetched_state;
  wire        fetched_level;
  wire [5:0]  fetched_ui3;
  wire [5:0]  fetched_run;

  assign {fetched_code_error, fetched_cs_pos, fetched_shift, fetched_z_frame, fetched_kind,
          fetched_preamble, fetched_half, fetched_count, fetched_state, fetched_level, fetched_ui3,
          fetched_run} = fetched;

  wire fetched_enabled = port_enable[fetch_slot_q];
  wire fetched_lock = (fetched_state == SEARCH) | (fetched_state == LOCKED);
  wire fetched_usable = fetched_ui3 >= 6'd12;

  reg [1:0] prefetch_state;
  reg [5:0] prefetch_count;
  reg [5:0] prefetch_ui3;
  reg       prefetch_half;
  reg [2:0] prefetch_preamble;
  reg [1:0] prefetch_kind;
  reg       prefetch_z_frame;
  reg       prefetch_code_error;
  reg [7:0] prefetch_cs_pos;

  // A disabled port is held in acquire. A finished measurement moves to search
  // here, so that the next visit already uses thresholds from the new estimate.
  always @(*) begin
    prefetch_state = fetched_state;
    prefetch_count = fetched_count;
    prefetch_ui3 = fetched_ui3;
    prefetch_half = fetched_half;
    prefetch_preamble = fetched_preamble;
    prefetch_kind = fetched_kind;
    prefetch_z_frame = fetched_z_frame;
    prefetch_code_error = fetched_code_error;
    prefetch_cs_pos = fetched_cs_pos;
    if (!fetched_enabled) begin
      prefetch_state = ACQUIRE;
      prefetch_count = 6'd0;
      prefetch_ui3 = 6'd0;
      prefetch_half = 1'b0;
      prefetch_preamble = PRE_NONE;
      prefetch_kind = KIND_X;
      prefetch_z_frame = 1'b0;
      prefetch_code_error = 1'b0;
    end else if (fetched_state == MEASURED) begin
      prefetch_count = 6'd0;
      prefetch_cs_pos = 8'd255;
      if (fetched_usable) begin
        prefetch_state = SEARCH;
      end else begin
        prefetch_state = ACQUIRE;
        prefetch_ui3 = 6'd0;
      end
    end
  end

  // thresholds: R/2, 27R/32 and R + R/8 + R/32, the last kept below the run
  // counter's saturation so that a stopped line always exceeds it
  wire [10:0] ui3_times27 = {1'b0, fetched_ui3, 4'd0} + {2'd0, fetched_ui3, 3'd0} + {4'd0, fetched_ui3, 1'd0}
                            + {5'd0, fetched_ui3};
  wire [6:0]  ui3_long = {1'b0, fetched_ui3} + {4'd0, fetched_ui3[5:3]} + {6'd0, fetched_ui3[5]};
  wire [5:0]  threshold_three = (ui3_long > 7'd62) ? 6'd62 : ui3_long[5:0];

  // The gate is open during reset, so that a reset asserted from power-up reaches the
  // gated flops in simulation, where an asynchronous reset acts only on its edge.
  afb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(fetch_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ctx <= 64'd0;
      stage_one <= 5'd0;
      stage_two <= 6'd0;
      stage_three <= 6'd0;
      stage_lost <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_ctx <= {prefetch_code_error, prefetch_cs_pos, fetched_shift, prefetch_z_frame, prefetch_kind,
                    prefetch_preamble, prefetch_half, prefetch_count, prefetch_state, fetched_level,
                    prefetch_ui3, fetched_run};
      stage_one <= fetched_ui3[5:1];
      stage_two <= ui3_times27[10:5];
      stage_three <= threshold_three;
      stage_lost <= ~fetched_enabled & fetched_lock;
      stage_valid <= context_valid[fetch_slot_q];
    end
  end

  // word pre-decode, one stage ahead of the loop
  wire [7:0] decode_word0 = word0_bus[8 * decode_slot_q +: 8];
  wire [7:0] decode_word1 = word1_bus[8 * decode_slot_q +: 8];
  wire [7:0] decode_word = decode_word1_q ? decode_word1 : decode_word0;
  // A port with no context yet has no stored level, so its first word starts
  // from its own first sample.
  wire       stored_level = stage_valid ? stage_ctx[12] : decode_word0[0];
  wire       decode_previous = decode_word1_q ? decode_word0[7] : stored_level;
  wire [7:0] edges = decode_word ^ {decode_word[6:0], decode_previous};
  wire [7:0] edges_rest = edges & (edges - 8'd1);
  wire [7:0] edges_third = edges_rest & (edges_rest - 8'd1);

  reg [2:0] edge_first;
  reg [2:0] edge_second;
  reg [2:0] edge_last;
  integer   i;

  always @(*) begin
    edge_first = 3'd0;
    edge_second = 3'd0;
    edge_last = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (edges[i])
        edge_first = i[2:0];
      if (edges_rest[i])
        edge_second = i[2:0];
    end
    for (i = 0; i < 8; i = i + 1) begin
      if (edges[i])
        edge_last = i[2:0];
    end
  end

  wire       edge_any = edges != 8'd0;
  wire [2:0] edge_gap = edge_second - edge_first;
  wire [5:0] first_wide = {3'd0, edge_first};

  reg       decode_any;
  reg       decode_two;
  reg       decode_many;
  reg       decode_last_sample;
  reg [2:0] decode_first;
  reg [3:0] decode_tail;
  reg [1:0] decode_limit_short;
  reg [5:0] decode_limit_one;
  reg [5:0] decode_limit_two;
  reg [5:0] decode_limit_three;
  reg [5:0] decode_limit_acquire;
  reg       decode_gap_short;
  reg       decode_gap_one;
  reg       decode_gap_two;
  wire      decode_clk;

  afb_clock_gate u_decode_gate (
    .clk(clk),
    .enable(decode_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  // Limits are the thresholds less the first transition's position, so that the
  // loop compares the run count alone. With no transition the long limit is
  // taken at the end of the word.
  always @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_any <= 1'b0;
      decode_two <= 1'b0;
      decode_many <= 1'b0;
      decode_last_sample <= 1'b0;
      decode_first <= 3'd0;
      decode_tail <= 4'd0;
      decode_limit_short <= 2'd0;
      decode_limit_one <= 6'd0;
      decode_limit_two <= 6'd0;
      decode_limit_three <= 6'd0;
      decode_limit_acquire <= 6'd0;
      decode_gap_short <= 1'b0;
      decode_gap_one <= 1'b0;
      decode_gap_two <= 1'b0;
    end else begin
      decode_any <= edge_any;
      decode_two <= edges_rest != 8'd0;
      decode_many <= edges_third != 8'd0;
      decode_last_sample <= decode_word[7];
      decode_first <= edge_first;
      decode_tail <= 4'd8 - {1'b0, edge_last};
      decode_limit_short <= (edge_first == 3'd0) ? 2'd2 : ((edge_first == 3'd1) ? 2'd1 : 2'd0);
      decode_limit_one <= ({1'b0, stage_one} > first_wide) ? {1'b0, stage_one} - first_wide : 6'd0;
      decode_limit_two <= (stage_two > first_wide) ? stage_two - first_wide : 6'd0;
      decode_limit_three <= edge_any ? stage_three - first_wide : stage_three - 6'd8;
      decode_limit_acquire <= 6'd60 - first_wide;
      decode_gap_short <= edge_gap < 3'd2;
      decode_gap_one <= {3'd0, edge_gap} < {1'b0, stage_one};
      decode_gap_two <= {3'd0, edge_gap} < stage_two;
    end
  end

  // context loop
  reg  [63:0] loop_ctx;
  wire        loop_clk;
  wire [62:0] current = swap_q ? {stage_ctx[63:13], stage_ctx[11:0]} : {loop_ctx[63:13], loop_ctx[11:0]};

  wire        current_code_error;
  wire [7:0]  current_cs_pos;
  wire [26:0] current_shift;
  wire        current_z_frame;
  wire [1:0]  current_kind;
  wire [2:0]  current_preamble;
  wire        current_half;
  wire [5:0]  current_count;
  wire [1:0]  current_state;
  wire [5:0]  current_ui3;
  wire [5:0]  current_run;

  assign {current_code_error, current_cs_pos, current_shift, current_z_frame, current_kind,
          current_preamble, current_half, current_count, current_state} = current[62:12];
  assign current_ui3 = current[11:6];
  assign current_run = current[5:0];

  // first run end of the word: the run count against the pre-decoded limits
  wire run1_short = current_run < {4'd0, decode_limit_short};
  wire run1_below_one = current_run < decode_limit_one;
  wire run1_below_two = current_run < decode_limit_two;
  wire run1_long = current_run > decode_limit_three;
  wire run1_over = current_run > decode_limit_acquire;

  wire [53:0] first_step = run_step(current_state, current_count, current_half, current_preamble,
                                    current_kind, current_z_frame, current_shift, current_cs_pos,
                                    current_code_error, decode_any, ~decode_any & run1_long,
                                    run1_short, ~run1_short & run1_below_one,
                                    ~run1_below_one & run1_below_two, ~run1_below_two & ~run1_long,
                                    run1_long, run1_over);

  wire [1:0]  first_state;
  wire [5:0]  first_count;
  wire        first_half;
  wire [2:0]  first_preamble;
  wire [1:0]  first_kind;
  wire        first_z_frame;
  wire [26:0] first_shift;
  wire [7:0]  first_cs_pos;
  wire        first_code_error;
  wire        first_send;
  wire        first_loss;
  wire        first_missing;

  assign {first_state, first_count, first_half, first_preamble, first_kind, first_z_frame, first_shift,
          first_cs_pos, first_code_error, first_send, first_loss, first_missing} = first_step;

  // second run end: lies inside the word, so its class is pre-decoded
  wire [53:0] second_step = run_step(first_state, first_count, first_half, first_preamble, first_kind,
                                     first_z_frame, first_shift, first_cs_pos, first_code_error,
                                     decode_two, 1'b0, decode_gap_short,
                                     ~decode_gap_short & decode_gap_one,
                                     ~decode_gap_one & decode_gap_two, ~decode_gap_two, 1'b0, 1'b0);

  wire [1:0]  second_state;
  wire [5:0]  second_count;
  wire        second_half;
  wire [2:0]  second_preamble;
  wire [1:0]  second_kind;
  wire        second_z_frame;
  wire [26:0] second_shift;
  wire [7:0]  second_cs_pos;
  wire        second_code_error;
  wire        second_send;
  wire        second_loss;
  wire        second_missing;

  assign {second_state, second_count, second_half, second_preamble, second_kind, second_z_frame,
          second_shift, second_cs_pos, second_code_error, second_send, second_loss, second_missing}
         = second_step;

  // Acquire keeps the longest run. A run inside one word is at most 7 samples,
  // below the 12-sample floor, so only the first run end of a word counts. The
  // run that was in progress when acquire began (count 0) is counted but not
  // measured, because it may include idle line or another rate.
  wire [5:0] run1_length = current_run + {3'd0, decode_first};
  wire [5:0] longest = (run1_length > current_ui3) ? run1_length : current_ui3;
  wire [5:0] acquire_ui3 = run1_over ? 6'd0 : longest;
  wire       measuring = (current_state == ACQUIRE) & decode_any & (current_count != 6'd0);
  wire [5:0] first_ui3 = measuring ? acquire_ui3 : (first_loss ? 6'd0 : current_ui3);
  wire [5:0] next_ui3 = second_loss ? 6'd0 : first_ui3;

  wire [5:0] run_grown = (current_run >= 6'd56) ? 6'd63 : current_run + 6'd8;
  wire [5:0] next_run = decode_any ? {2'd0, decode_tail} : run_grown;
  wire       next_code_error = second_code_error | (decode_many & (second_state == LOCKED));

  wire [63:0] next_ctx = {next_code_error, second_cs_pos, second_shift, second_z_frame, second_kind,
                          second_preamble, second_half, second_count, second_state, decode_last_sample,
                          next_ui3, next_run};

  afb_clock_gate u_loop_gate (
    .clk(clk),
    .enable(busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n)
      loop_ctx <= 64'd0;
    else
      loop_ctx <= next_ctx;
  end

  wire [1:0] loop_state = loop_ctx[14:13];

  // subframe and loss events
  // The loop registers only the step flags and both candidates for the error
  // flag, and the event is formed from them in the next cycle. The second run
  // end sends only after a preamble step or the parity slot in the first, and
  // neither changes the shift, parity, block position, kind or frame flag, so
  // those are taken from the context at the start of the cycle.
  reg         event_marker;
  reg         event_send;
  reg         event_second;
  reg  [2:0]  event_slot;
  reg         event_sub;
  reg         event_block_start;
  reg         event_error_first;
  reg         event_error_second;
  reg         event_parity;
  reg         event_missing;
  reg  [26:0] event_shift;
  reg  [7:0]  event_cs_pos;
  wire        event_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_marker <= 1'b0;
      event_send <= 1'b0;
    end else begin
      event_marker <= busy & (first_loss | second_loss | (swap_q & stage_lost));
      event_send <= busy & (first_send | second_send);
    end
  end

  afb_clock_gate u_event_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always @(posedge event_clk) begin
    event_slot <= visit_slot_q;
    event_second <= second_send;
    event_sub <= current_kind == KIND_Y;
    event_block_start <= (current_kind == KIND_Z) | ((current_kind == KIND_Y) & current_z_frame);
    event_error_first <= current_code_error | first_missing;
    event_error_second <= first_code_error | second_missing;
    event_parity <= current_half;
    event_missing <= second_send ? second_missing : first_missing;
    event_shift <= current_shift;
    event_cs_pos <= current_cs_pos;
  end

  wire event_valid = event_marker | event_send;
  wire event_error = event_second ? event_error_second : event_error_first;

  wire [4:0] event_port = BASE_PORT + {2'd0, event_slot};

  // subframe queue with in-order loss markers
  reg  [2:0]   queue_head;
  reg  [2:0]   queue_tail;
  reg  [3:0]   queue_count;
  reg  [7:0]   pending;
  reg  [2:0]   pending_first;
  wire [295:0] queue_entries;

  // A new event takes the queue before a waiting marker. The marker's port is
  // in acquire and sends nothing until it locks again.
  wire queue_full = queue_count[3];
  wire queue_pop = sf_valid & sf_ready;
  wire pending_any = pending != 8'd0;
  wire push_event = event_valid & ~queue_full;
  wire push_pending = ~event_valid & pending_any & ~queue_full;
  wire queue_push = push_event | push_pending;
  wire drop_subframe = event_valid & ~event_marker & queue_full;
  wire defer_marker = event_valid & event_marker & queue_full;

  wire [4:0]  pending_port = BASE_PORT + {2'd0, pending_first};
  wire [36:0] event_entry = event_marker ? {1'b1, event_port, 31'd0}
                                         : {1'b0, event_port, event_sub, event_block_start, event_error,
                                            event_parity, event_shift};
  wire [36:0] push_entry = push_event ? event_entry : {1'b1, pending_port, 31'd0};
  integer     j;

  always @(*) begin
    pending_first = 3'd0;
    for (j = 7; j >= 0; j = j - 1) begin
      if (pending[j])
        pending_first = j[2:0];
    end
  end

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_queue
      reg  [36:0] entry;
      wire        entry_clk;

      afb_clock_gate u_entry_gate (
        .clk(clk),
        .enable(queue_push & (queue_tail == e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_entry;
      end

      assign queue_entries[37 * e +: 37] = entry;
    end
  endgenerate

  assign sf_valid = queue_count != 4'd0;
  assign sf_data = queue_entries[37 * queue_head +: 37];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      pending <= 8'd0;
      queue_drop <= 8'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      if (queue_push & ~queue_pop)
        queue_count <= queue_count + 4'd1;
      else if (~queue_push & queue_pop)
        queue_count <= queue_count - 4'd1;
      if (defer_marker)
        pending[event_slot] <= 1'b1;
      else if (push_pending)
        pending[pending_first] <= 1'b0;
      queue_drop <= drop_subframe ? (8'd1 << event_slot) : 8'd0;
    end
  end

  // channel-status capture
  reg  [31:0] capture_state;
  reg  [31:0] capture_count;
  reg         clear_done;
  reg  [5:0]  clear_index;
  reg  [2:0]  bits_head;
  reg  [2:0]  bits_tail;
  reg  [3:0]  bits_count;
  wire [103:0] bits_entries;

  wire [3:0] event_capture = {event_slot, event_sub};
  wire [1:0] event_capture_state = capture_state[2 * event_capture +: 2];
  wire       event_subframe = event_valid & ~event_marker;
  wire       block_first = event_cs_pos == 8'd0;
  wire       block_inside = event_cs_pos < 8'd192;
  wire       block_last = event_cs_pos == 8'd191;
  wire       bits_full = bits_count[3];
  wire       capture_bit = event_subframe & clear_done
                           & (((event_capture_state == CAPTURE_ARMED) & block_first)
                              | ((event_capture_state == CAPTURE_RUNNING) & block_inside));
  wire       bits_push = capture_bit & ~bits_full;
  wire       bits_pop;

  wire [5:0]  bit_word = 6'd8 + {event_slot, 2'd0} + {2'd0, event_slot, 1'b0} + {3'd0, event_cs_pos[7:5]};
  wire [12:0] bit_entry = {bit_word, event_sub, event_cs_pos[4:0], event_shift[26]};

  integer c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= 32'd0;
      capture_count <= 32'd0;
    end else begin
      for (c = 0; c < 16; c = c + 1) begin
        if (event_valid & event_marker & (event_slot == c[3:1])) begin
          capture_state[2 * c +: 2] <= CAPTURE_ARMED;
          capture_count[2 * c +: 2] <= 2'd0;
        end else if (cs_release[c] & (capture_state[2 * c +: 2] == CAPTURE_HELD)) begin
          capture_state[2 * c +: 2] <= CAPTURE_ARMED;
        end else if (event_subframe & (event_capture == c[3:0])) begin
          if (capture_bit & bits_full) begin
            capture_state[2 * c +: 2] <= CAPTURE_ARMED;
          end else if (capture_bit & block_last) begin
            capture_state[2 * c +: 2] <= CAPTURE_HELD;
            capture_count[2 * c +: 2] <= capture_count[2 * c +: 2] + 2'd1;
          end else if (capture_bit & ~event_missing) begin
            capture_state[2 * c +: 2] <= CAPTURE_RUNNING;
          end else if (event_capture_state == CAPTURE_RUNNING) begin
            capture_state[2 * c +: 2] <= CAPTURE_ARMED;
          end
        end else if (event_subframe & event_missing & (event_slot == c[3:1])
                     & (capture_state[2 * c +: 2] == CAPTURE_RUNNING)) begin
          // the port searches after a missing preamble, so its other capture waits too
          capture_state[2 * c +: 2] <= CAPTURE_ARMED;
        end
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_capture_out
      if (k < 2 * PORT_COUNT) begin : g_used
        assign cs_held[k] = capture_state[2 * k +: 2] == CAPTURE_HELD;
        assign cs_count[2 * k +: 2] = capture_count[2 * k +: 2];
      end else begin : g_unused
        assign cs_held[k] = 1'b0;
        assign cs_count[2 * k +: 2] = 2'd0;
      end
    end
  endgenerate

  // C bit write queue
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_bits
      reg  [12:0] entry;
      wire        entry_clk;

      afb_clock_gate u_entry_gate (
        .clk(clk),
        .enable(bits_push & (bits_tail == e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= bit_entry;
      end

      assign bits_entries[13 * e +: 13] = entry;
    end
  endgenerate

  // The head entry is held in a register of its own, so that the write data of a C bit
  // starts from a flip-flop instead of the eight-way entry select. It is loaded with the
  // entry that is head after this cycle: the next one on a pop, the same one otherwise,
  // and the incoming entry when the queue is empty after this cycle (if nothing is
  // pushed, the queue is empty and the value is never used).
  reg  [12:0] bits_head_entry;
  wire [2:0]  bits_next_head = bits_head + 3'd1;
  wire [12:0] bits_head_same = bits_entries[13 * bits_head +: 13];
  wire [12:0] bits_head_after = bits_entries[13 * bits_next_head +: 13];
  wire        bits_empty_next = (bits_count == 4'd0) | ((bits_count == 4'd1) & bits_pop);

  always @(posedge clk) begin
    if (bits_empty_next)
      bits_head_entry <= bit_entry;
    else if (bits_pop)
      bits_head_entry <= bits_head_after;
    else
      bits_head_entry <= bits_head_same;
  end

  wire [5:0]  bits_head_word = bits_head_entry[12:7];
  wire [5:0]  bits_head_index = bits_head_entry[6:1];
  wire        bits_head_value = bits_head_entry[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_head <= 3'd0;
      bits_tail <= 3'd0;
      bits_count <= 4'd0;
    end else begin
      if (bits_push)
        bits_tail <= bits_tail + 3'd1;
      if (bits_pop)
        bits_head <= bits_head + 3'd1;
      if (bits_push & ~bits_pop)
        bits_count <= bits_count + 4'd1;
      else if (~bits_push & bits_pop)
        bits_count <= bits_count - 4'd1;
    end
  end

  // SRAM schedule: context reads in even cycles, every write in an odd cycle
  // except the clearing writes, which also take free even cycles
  reg  cs_busy;
  reg  cs_issue_q;
  reg  cs_wait_q;
  reg  cs_return_q;
  reg  cs_sub_q;
  reg  cs_zero_q;

  wire ctx_read_next = ~next_cycle[0] & (read_slot < SLOTS) & context_valid[read_slot[2:0]];
  wire ctx_write_next = next_cycle[0] & (writeback_slot < SLOTS) & ~first_round;
  wire free_next = ~ctx_read_next & ~ctx_write_next;
  wire clear_next = ~clear_done & free_next;
  wire cs_read_next = clear_done & free_next & ~next_cycle[0] & cs_rd_req & ~cs_busy;
  wire cs_read_zero = cs_rd_word[2:1] == 2'b11;
  wire bits_write_next = clear_done & free_next & next_cycle[0] & (bits_count != 4'd0);
  wire write_next = ctx_write_next | clear_next | bits_write_next;
  wire read_next = ctx_read_next | (cs_read_next & ~cs_read_zero);
  wire wdata_clk;

  wire [5:0] cs_word = 6'd8 + {cs_rd_port, 2'd0} + {2'd0, cs_rd_port, 1'b0} + {3'd0, cs_rd_word};
  wire [63:0] bit_mask = 64'd1 << bits_head_index;

  assign bits_pop = bits_write_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      mem_addr <= 6'd0;
    end else begin
      mem_enable <= write_next | read_next;
      mem_write <= write_next;
      mem_read <= read_next;
      if (ctx_read_next)
        mem_addr <= {2'd0, read_slot};
      else if (ctx_write_next)
        mem_addr <= {2'd0, writeback_slot};
      else if (clear_next)
        mem_addr <= 6'd8 + clear_index;
      else if (cs_read_next)
        mem_addr <= cs_word;
      else
        mem_addr <= bits_head_word;
    end
  end

  afb_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_next),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always @(posedge wdata_clk) begin
    if (ctx_write_next) begin
      mem_wdata <= loop_ctx;
      mem_wmask <= {64{1'b1}};
    end else if (clear_next) begin
      mem_wdata <= 64'd0;
      mem_wmask <= {64{1'b1}};
    end else begin
      mem_wdata <= bits_head_value ? bit_mask : 64'd0;
      mem_wmask <= bit_mask;
    end
  end

  // context valid flags, lock, clearing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 8'd0;
      lock <= 8'd0;
      clear_done <= 1'b0;
      clear_index <= 6'd0;
    end else begin
      if (ctx_write_next) begin
        context_valid[writeback_slot[2:0]] <= 1'b1;
        lock[writeback_slot[2:0]] <= (loop_state == SEARCH) | (loop_state == LOCKED);
      end
      if (clear_next) begin
        clear_index <= clear_index + 6'd1;
        if (clear_index == 6'd47)
          clear_done <= 1'b1;
      end
    end
  end

  // channel-status read for the register file
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_busy <= 1'b0;
      cs_issue_q <= 1'b0;
      cs_wait_q <= 1'b0;
      cs_return_q <= 1'b0;
      cs_sub_q <= 1'b0;
      cs_zero_q <= 1'b0;
      cs_rd_ack <= 1'b0;
      cs_rd_data <= 32'd0;
    end else begin
      // one read per request; the next is taken after the request has fallen
      cs_busy <= cs_read_next | (cs_busy & cs_rd_req);
      cs_issue_q <= cs_read_next;
      cs_wait_q <= cs_issue_q;
      cs_return_q <= cs_wait_q;
      if (cs_read_next) begin
        cs_sub_q <= cs_rd_sub;
        cs_zero_q <= cs_read_zero;
      end
      cs_rd_ack <= cs_return_q;
      if (cs_return_q & ~cs_zero_q)
        cs_rd_data <= cs_sub_q ? mem_rdata[63:32] : mem_rdata[31:0];
      else
        cs_rd_data <= 32'd0;
    end
  end

endmodule

`default_nettype wire
