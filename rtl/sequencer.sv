// =============================================================================
// sequencer.sv
// Frame queue, sweep schedule and memory ports
// =============================================================================

module sequencer
  import jaleo_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // host side
  input  logic                                  run,
  input  logic [4:0]                            shift_dense,
  input  logic [4:0]                            shift_gru,
  input  logic [4:0]                            shift_head,
  input  logic [3:0]                            restart_req,
  output logic [3:0]                            restart_ack,

  // frames
  input  logic [3:0]                            slot_busy,
  input  logic                                  frame_ready,
  input  logic [1:0]                            frame_ready_stream,
  input  logic                                  frame_done,
  input  logic [1:0]                            frame_done_stream,

  // feature writes
  input  logic                                  feature_write_req,
  input  logic [7:0]                            feature_write_address,
  input  logic [63:0]                           feature_write_data,
  output logic                                  feature_write_grant,

  // host memory access
  input  logic                                  host_req,
  input  logic                                  host_write,
  input  logic                                  host_state,
  input  logic [10:0]                           host_row,
  input  logic [255:0]                          host_write_data,
  output logic                                  host_grant,
  output logic                                  host_read_valid,
  output logic [255:0]                          host_read_data,

  // weight banks
  output logic [WEIGHT_BANKS-1:0]               bank_enable,
  output logic [WEIGHT_BANKS-1:0]               bank_write,
  output logic [WEIGHT_BANKS-1:0][7:0]          bank_address,
  output logic [255:0]                          bank_write_data,

  // weight bus
  output logic                                  bus_row_valid,
  output logic                                  bus_row_bias,
  output logic [1:0]                            bus_row_channel,
  output logic                                  bus_row_advance,
  output logic                                  bus_slot_valid,
  output logic [4:0]                            bus_slot_offset,
  output logic                                  bus_host_read,
  output logic [1:0]                            bus_host_channel,
  input  logic                                  bus_host_read_valid,
  input  logic [ROW_BITS-1:0]                   bus_host_read_data,

  // state memory
  output logic                                  state_enable,
  output logic                                  state_write,
  output logic [7:0]                            state_address,
  output logic [63:0]                           state_write_data,
  input  logic [63:0]                           state_read_data,

  // broadcast
  output logic [7:0]                            broadcast_element,
  output logic                                  broadcast_valid,
  output logic                                  broadcast_first,
  output logic                                  broadcast_last,
  output logic                                  broadcast_split,
  output logic                                  broadcast_shift,

  // activation unit
  output logic                                  drain_start,
  output logic [1:0]                            drain_function,
  output logic [1:0]                            drain_target,
  output logic [7:0]                            drain_address,
  output logic [4:0]                            drain_shift,
  output logic                                  drain_hidden,
  output logic [5:0]                            drain_count,
  output logic [4:0]                            drain_position,
  output logic                                  state_load,
  output logic [7:0]                            state_base,
  output logic                                  state_present,
  input  logic                                  state_busy,
  input  logic                                  state_loaded,
  input  logic                                  state_head_ready,
  input  logic                                  act_req,
  input  logic                                  act_write,
  input  logic [7:0]                            act_address,
  input  logic [63:0]                           act_write_data,
  output logic                                  act_accept,

  // output side
  output logic                                  output_start,
  output logic [1:0]                            output_stream,
  output logic [2:0]                            output_history,
  input  logic                                  output_idle,
  input  logic                                  host_write_hold,
  output logic                                  frame_processing,
  input  logic                                  tap_release
);

  // ---------------------------------------------------------------------------
  // Codes and sizes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] LAYER_DENSE       = 2'd0;
  localparam logic [1:0] LAYER_GRU         = 2'd1;
  localparam logic [1:0] LAYER_HEADS       = 2'd2;

  localparam logic [1:0] FUNCTION_TANH8    = 2'd0;
  localparam logic [1:0] FUNCTION_SIGMOID8 = 2'd1;
  localparam logic [1:0] FUNCTION_LINEAR16 = 2'd2;

  localparam logic [1:0] TARGET_MEMORY     = 2'd0;
  localparam logic [1:0] TARGET_GAIN       = 2'd1;
  localparam logic [1:0] TARGET_TAP        = 2'd2;

  localparam logic [7:0] WORK_DENSE        = 8'h70;
  localparam logic [7:0] WORK_GRU_INPUT    = 8'h70;
  localparam logic [7:0] WORK_HEAD_INPUT   = 8'h80;
  localparam logic [7:0] WORK_GATES        = 8'h88;
  localparam logic [7:0] WORK_INPUT_PART   = 8'h98;
  localparam logic [7:0] WORK_HIDDEN_PART  = 8'hA8;

  // bias index of task 0 of each kind of output, 8 biases a row
  localparam int BIAS_DENSE        = 0;
  localparam int BIAS_GATES        = 64;
  localparam int BIAS_HIDDEN_PART  = 128;
  localparam int BIAS_HEADS        = 320;

  // Sweeps that hold two kinds of task split at a lane: gates and candidates
  // in the GRU, gains and taps in the heads. A split lane of 0 means that the
  // sweep holds the second kind only.
  localparam int CANDIDATE_TASK    = 2 * HIDDEN;
  localparam int CANDIDATE_SWEEP   = CANDIDATE_TASK / LANES;
  localparam int CANDIDATE_LANE    = CANDIDATE_TASK % LANES;
  localparam int GAIN_SWEEP        = GAINS / LANES;
  localparam int GAIN_LANE         = GAINS % LANES;

  localparam int DENSE_LAST_BUSY   = HIDDEN - (DENSE_SWEEPS - 1) * LANES;
  localparam int GRU_LAST_BUSY     = 3 * HIDDEN - (GRU_SWEEPS - 1) * LANES;
  localparam int HEAD_LAST_BUSY    = HEAD_OUTPUTS - (HEAD_SWEEPS - 1) * LANES;

  // Credits cover two sweeps of taps and 16 more. A sweep's taps mostly end
  // inside a bin, whose credits return only after the next sweep's taps
  // complete it, and the 16 keep that open bin from holding the next sweep.
  localparam int TAP_CREDITS       = 2 * LANES + 16;
  localparam int TAP_RELEASE       = 2 * DF_ORDER;

  // Below 32 lanes the weight window adds one stage between the weight
  // register and the lanes.
  localparam int WINDOW_STAGES     = LANES < 32 ? 1 : 0;

  // Pipeline offsets from the plan register (cycle 0). A sweep's last
  // element is captured into the chain at cycle 8, lane 0 leaves the chain at
  // cycle 9, and each bias row must reach the act unit two cycles before the
  // first result that uses it. The window delays the results but not the
  // bias rows.
  localparam int SHIFT_FIRST_AGE   = 3;
  localparam int SHIFT_LAST_AGE    = SHIFT_FIRST_AGE + LANES - 2;
  localparam int BIAS_FIRST_AGE    = 3 + WINDOW_STAGES;
  localparam int DRAIN_START_AGE   = 9 + WINDOW_STAGES;
  localparam int AGE_IDLE          = 63;

  // ---------------------------------------------------------------------------
  // Frame queue
  // ---------------------------------------------------------------------------

  logic [1:0] queue_q [STREAMS];
  logic [2:0] queue_count_q;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int entry = 0; entry < STREAMS - 1; entry++) begin
        queue_q[entry] <= queue_q[entry + 1];
      end
    end
    if (frame_ready) begin
      queue_q[2'(queue_count_q - 3'(queue_pop))] <= frame_ready_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 3'(frame_ready) - 3'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame counters and stream restart
  // ---------------------------------------------------------------------------

  logic [2:0] frame_count_q [STREAMS];
  logic [3:0] restart_clear;
  logic [3:0] restart_ack_q;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign restart_clear[stream] = restart_req[stream] && !slot_busy[stream] && !restart_ack_q[stream];

    // A restart wins over a completion in the same cycle.
    always_ff @(posedge clk) begin
      if (rst || restart_clear[stream]) begin
        frame_count_q[stream] <= '0;
      end else if (frame_done && frame_done_stream == 2'(stream) && frame_count_q[stream] != 3'd4) begin
        frame_count_q[stream] <= frame_count_q[stream] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !restart_req[stream]) begin
        restart_ack_q[stream] <= 1'b0;
      end else if (restart_clear[stream]) begin
        restart_ack_q[stream] <= 1'b1;
      end
    end
  end

  assign restart_ack = restart_ack_q;

  // ===========================================================================
  // Sweep schedule
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Schedule state
  // ---------------------------------------------------------------------------

  logic        frame_active_q;
  logic [1:0]  layer_q;
  logic [3:0]  sweep_q;
  logic [8:0]  sweep_task_q;
  logic [6:0]  cycle_q;
  logic        in_sweep_q;
  logic [1:0]  frame_stream_q;
  logic        frame_present_q;
  logic [5:0]  age_q;
  logic [6:0]  credits_q;
  logic        bias_slot_q;
  logic [6:0]  bias_row_q;

  // ---------------------------------------------------------------------------
  // Sweep shape
  // ---------------------------------------------------------------------------

  logic [6:0] last_cycle;
  logic       last_sweep;
  logic [5:0] busy;
  logic [5:0] split;
  logic [5:0] sweep_taps;
  logic       candidate;
  logic       restart_split;
  logic       sweep_end;
  logic       element_first;
  logic       element_last;

  always_comb begin
    case (layer_q)
      LAYER_DENSE: begin
        last_cycle = 7'(DENSE_LENGTH - 1);
        last_sweep = sweep_q == 4'(DENSE_SWEEPS - 1);
        busy       = last_sweep ? 6'(DENSE_LAST_BUSY) : 6'(LANES);
        split      = busy;
      end
      LAYER_GRU: begin
        last_cycle = 7'(GRU_LENGTH - 1);
        last_sweep = sweep_q == 4'(GRU_SWEEPS - 1);
        busy       = last_sweep ? 6'(GRU_LAST_BUSY) : 6'(LANES);
        if (sweep_q < 4'(CANDIDATE_SWEEP)) begin
          split = busy;
        end else if (sweep_q == 4'(CANDIDATE_SWEEP)) begin
          split = 6'(CANDIDATE_LANE);
        end else begin
          split = 6'd0;
        end
      end
      default: begin
        last_cycle = 7'(HEAD_LENGTH - 1);
        last_sweep = sweep_q == 4'(HEAD_SWEEPS - 1);
        busy       = last_sweep ? 6'(HEAD_LAST_BUSY) : 6'(LANES);
        if (sweep_q < 4'(GAIN_SWEEP)) begin
          split = busy;
        end else if (sweep_q == 4'(GAIN_SWEEP)) begin
          split = 6'(GAIN_LANE);
        end else begin
          split = 6'd0;
        end
      end
    endcase
  end

  // Candidate lanes restart at cycle 64, so the input and recurrent parts
  // leave as two dot products. In the sweep shared with gates the restart is
  // split and reaches only the lanes from CANDIDATE_LANE up.
  assign candidate     = layer_q == LAYER_GRU && sweep_q >= 4'(CANDIDATE_SWEEP);
  assign restart_split = CANDIDATE_LANE != 0 && layer_q == LAYER_GRU && sweep_q == 4'(CANDIDATE_SWEEP);
  assign sweep_end     = cycle_q == last_cycle;
  assign element_first = cycle_q == 7'd0 || (candidate && cycle_q == 7'(HIDDEN));
  assign element_last  = sweep_end || (candidate && cycle_q == 7'(HIDDEN - 1));
  assign sweep_taps    = layer_q == LAYER_HEADS ? busy - split : 6'd0;

  // ---------------------------------------------------------------------------
  // Start conditions and slot choice
  // ---------------------------------------------------------------------------

  logic start_ok;
  logic window_ready;
  logic go;
  logic sweep_start;
  logic frame_start;
  logic frame_finish;

  always_comb begin
    if (!frame_active_q) begin
      start_ok = run && queue_count_q != 3'd0 && !state_busy && !host_write_hold;
    end else begin
      case (layer_q)
        LAYER_DENSE: start_ok = 1'b1;
        LAYER_GRU:   start_ok = sweep_q != 4'd0 || state_loaded;
        default:     start_ok = sweep_q == 4'd0 ? (state_head_ready && output_idle)
                                                : credits_q >= 7'(sweep_taps);
      endcase
    end
  end

  assign go           = !bias_slot_q && window_ready && (in_sweep_q || start_ok);
  assign sweep_start  = go && !in_sweep_q;
  assign frame_start  = sweep_start && !frame_active_q;
  assign frame_finish = go && sweep_end && last_sweep && layer_q == LAYER_HEADS;
  assign queue_pop    = frame_start;

  // A frame is processed from its start to its last output beat. Host writes
  // are refused while this is high, and no frame starts while one is served.
  assign frame_processing = frame_active_q || !output_idle;

  // ---------------------------------------------------------------------------
  // Sweep counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active_q <= 1'b0;
      layer_q        <= LAYER_DENSE;
      sweep_q        <= '0;
      sweep_task_q   <= '0;
      cycle_q        <= '0;
      in_sweep_q     <= 1'b0;
    end else if (go) begin
      frame_active_q <= !frame_finish;
      cycle_q        <= sweep_end ? 7'd0 : cycle_q + 7'd1;
      in_sweep_q     <= !sweep_end;
      if (sweep_end) begin
        if (last_sweep) begin
          sweep_q      <= '0;
          sweep_task_q <= '0;
          layer_q      <= (layer_q == LAYER_HEADS) ? LAYER_DENSE : layer_q + 2'd1;
        end else begin
          sweep_q      <= sweep_q + 4'd1;
          sweep_task_q <= sweep_task_q + 9'(LANES);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight rows
  // ---------------------------------------------------------------------------

  logic        row_read;
  logic        row_advance;
  logic [4:0]  row_offset;
  logic [10:0] row_next;

  if (LANES < 32) begin : g_window

    // The window of two rows at the weight register, as the next slot finds
    // it: empty, its row as the high row, its row as the low row with the
    // high row lost to a bias row, or both rows in place.
    localparam logic [1:0] WINDOW_EMPTY = 2'd0;
    localparam logic [1:0] WINDOW_HIGH  = 2'd1;
    localparam logic [1:0] WINDOW_LOW   = 2'd2;
    localparam logic [1:0] WINDOW_FULL  = 2'd3;

    logic        position_clk;
    logic [15:0] position_q;
    logic [1:0]  window_q;
    logic [10:0] slot_row;
    logic        row_crossed;
    logic        fill;

    assign slot_row     = position_q[15:5];
    assign row_crossed  = 6'(position_q[4:0]) + busy >= 6'd32;
    assign window_ready = window_q != WINDOW_EMPTY;

    // A frame's first slot needs rows 0 and 1, so one cycle reads row 0
    // before it. The fill waits for the start conditions, because the host
    // may still be writing the banks. Run and the host write hold come from
    // the fabric side and can fall in the cycle after the fill; the window
    // then empties again, so that row 0 is read anew in the cycle before the
    // frame starts and holds any row committed in between.
    assign fill        = !bias_slot_q && window_q == WINDOW_EMPTY && (in_sweep_q || start_ok);
    assign row_read    = fill || (go && window_q != WINDOW_FULL);
    assign row_advance = window_q == WINDOW_HIGH;
    assign row_offset  = position_q[4:0];
    assign row_next    = fill ? slot_row : slot_row + 11'd1;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (go || rst),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (rst || frame_finish) begin
        position_q <= '0;
      end else begin
        position_q <= position_q + 16'(busy);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        window_q <= WINDOW_EMPTY;
      end else if (go) begin
        if (frame_finish) begin
          window_q <= WINDOW_EMPTY;
        end else begin
          window_q <= row_crossed ? WINDOW_HIGH : WINDOW_FULL;
        end
      end else if (bias_slot_q) begin
        if (window_q != WINDOW_EMPTY) begin
          window_q <= WINDOW_LOW;
        end
      end else if (fill) begin
        window_q <= WINDOW_HIGH;
      end else if (!frame_active_q && !in_sweep_q) begin
        window_q <= WINDOW_EMPTY;
      end
    end

  end else begin : g_row

    logic        row_clk;
    logic [10:0] row_q;

    assign window_ready = 1'b1;
    assign row_read     = go;
    assign row_advance  = 1'b0;
    assign row_offset   = 5'd0;
    assign row_next     = row_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (go || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst || frame_finish) begin
        row_q <= '0;
      end else begin
        row_q <= row_q + 11'd1;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Frame and layer starts
  // ---------------------------------------------------------------------------

  logic       state_load_q;
  logic       output_start_q;
  logic [2:0] output_history_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_stream_q   <= '0;
      frame_present_q  <= 1'b0;
      state_load_q     <= 1'b0;
      output_start_q   <= 1'b0;
      output_history_q <= '0;
    end else begin
      state_load_q   <= frame_start;
      output_start_q <= sweep_start && layer_q == LAYER_HEADS && sweep_q == 4'd0;
      if (frame_start) begin
        frame_stream_q  <= queue_q[0];
        frame_present_q <= frame_count_q[queue_q[0]] != 3'd0;
      end
      if (sweep_start && layer_q == LAYER_HEADS && sweep_q == 4'd0) begin
        output_history_q <= frame_count_q[frame_stream_q];
      end
    end
  end

  assign state_load     = state_load_q;
  assign state_base     = {2'b00, frame_stream_q, 4'h0};
  assign state_present  = frame_present_q;
  assign output_start   = output_start_q;
  assign output_stream  = frame_stream_q;
  assign output_history = output_history_q;

  // ---------------------------------------------------------------------------
  // Tap credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 7'(TAP_CREDITS);
    end else begin
      credits_q <= credits_q
                 - (sweep_start ? 7'(sweep_taps) : 7'd0)
                 + (tap_release ? 7'(TAP_RELEASE) : 7'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain events
  // ---------------------------------------------------------------------------

  // Each dot-product end starts one drain of the lanes' results, in up to two
  // segments with their own tags: lanes below the split, then the busy lanes
  // from the split up. The cycle-63 end of a candidate sweep drains only the
  // candidate lanes. The age counts plan cycles from the end and times the
  // chain shifts, the bias rows and the segment starts; ends are at least 64
  // cycles apart.
  logic       event_load;
  logic [8:0] second_task;
  logic       tag_clk;
  logic       tag_skip_q;
  logic [5:0] tag_split_q;
  logic [5:0] tag_busy_q;
  logic [4:0] tag_shift_q;
  logic       tag_hidden_q;
  logic [1:0] tag_function_q [2];
  logic [1:0] tag_target_q   [2];
  logic [7:0] tag_address_q  [2];
  logic [4:0] tag_position_q [2];
  logic [6:0] tag_bias_row_q [2];
  logic [4:0] next_shift;
  logic       next_hidden;
  logic [1:0] next_function  [2];
  logic [1:0] next_target    [2];
  logic [7:0] next_address   [2];
  logic [9:0] next_bias      [2];

  assign event_load  = go && element_last;
  assign second_task = sweep_task_q + 9'(split);

  always_comb begin
    next_shift       = shift_dense;
    next_hidden      = 1'b0;
    next_function[0] = FUNCTION_TANH8;
    next_target[0]   = TARGET_MEMORY;
    next_address[0]  = WORK_DENSE + 8'(sweep_task_q[8:3]);
    next_bias[0]     = 10'(BIAS_DENSE) + 10'(sweep_task_q);
    next_function[1] = FUNCTION_TANH8;
    next_target[1]   = TARGET_MEMORY;
    next_address[1]  = WORK_DENSE;
    next_bias[1]     = 10'(BIAS_DENSE) + 10'(second_task);
    if (layer_q == LAYER_GRU) begin
      next_shift       = shift_gru;
      next_function[0] = FUNCTION_SIGMOID8;
      next_address[0]  = WORK_GATES + 8'(sweep_task_q[8:3]);
      next_bias[0]     = 10'(BIAS_GATES) + 10'(sweep_task_q);
      next_function[1] = FUNCTION_LINEAR16;
      if (!sweep_end) begin
        next_address[1] = WORK_INPUT_PART + 8'(second_task[5:2]);
        next_bias[1]    = 10'(BIAS_GATES) + 10'(second_task);
      end else begin
        next_address[1] = WORK_HIDDEN_PART + 8'(second_task[5:2]);
        next_bias[1]    = 10'(BIAS_HIDDEN_PART) + 10'(second_task);
        next_hidden     = 1'b1;
      end
    end else if (layer_q == LAYER_HEADS) begin
      next_shift       = shift_head;
      next_function[0] = FUNCTION_SIGMOID8;
      next_target[0]   = TARGET_GAIN;
      next_bias[0]     = 10'(BIAS_HEADS) + 10'(sweep_task_q);
      next_target[1]   = TARGET_TAP;
      next_bias[1]     = 10'(BIAS_HEADS) + 10'(second_task);
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (event_load || rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // The bias walk and the segment starts compare the age with these tags
  // while the age is idle, so they are reset to a drain of no lanes.
  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag_skip_q  <= 1'b1;
      tag_split_q <= '0;
      tag_busy_q  <= '0;
    end else begin
      tag_skip_q  <= !sweep_end;
      tag_split_q <= split;
      tag_busy_q  <= busy;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_shift_q       <= next_shift;
    tag_hidden_q      <= next_hidden;
    tag_position_q[0] <= sweep_task_q[4:0];
    tag_position_q[1] <= second_task[4:0];
    for (int segment = 0; segment < 2; segment++) begin
      tag_function_q[segment] <= next_function[segment];
      tag_target_q[segment]   <= next_target[segment];
      tag_address_q[segment]  <= next_address[segment];
      tag_bias_row_q[segment] <= next_bias[segment][9:3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= 6'(AGE_IDLE);
    end else if (event_load) begin
      age_q <= 6'd1;
    end else if (age_q != 6'(AGE_IDLE)) begin
      age_q <= age_q + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bias rows
  // ---------------------------------------------------------------------------

  // A bias row is read for the first result of each segment and for every
  // result whose bias starts a row. The slot is decided one cycle ahead, so
  // the slot flag that holds the sweep comes from a register.
  logic [6:0] walk_position;
  logic       walk_first;
  logic       walk_second;
  logic [2:0] walk_index;
  logic       walk_segment_start;
  logic       walk_row_start;

  assign walk_position      = 7'(age_q) + 7'd1 - 7'(BIAS_FIRST_AGE);
  assign walk_first         = !tag_skip_q && walk_position < 7'(tag_split_q);
  assign walk_second        = walk_position >= 7'(tag_split_q) && walk_position < 7'(tag_busy_q);
  assign walk_index         = walk_first ? tag_position_q[0][2:0] + walk_position[2:0]
                                         : tag_position_q[1][2:0] + walk_position[2:0] - tag_split_q[2:0];
  assign walk_segment_start = (walk_first && walk_position == 7'd0)
                           || (walk_second && walk_position == 7'(tag_split_q));
  assign walk_row_start     = walk_segment_start || ((walk_first || walk_second) && walk_index == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_slot_q <= 1'b0;
    end else begin
      bias_slot_q <= walk_row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_row_start) begin
      bias_row_q <= walk_segment_start ? tag_bias_row_q[walk_second] : bias_row_q + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment starts
  // ---------------------------------------------------------------------------

  logic segment_first;
  logic segment_second;
  logic drain_start_q;
  logic drain_second_q;

  assign segment_first  = age_q == 6'(DRAIN_START_AGE) && !tag_skip_q && tag_split_q != 6'd0;
  assign segment_second = age_q == 6'(DRAIN_START_AGE) + tag_split_q && tag_busy_q != tag_split_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start_q  <= 1'b0;
      drain_second_q <= 1'b0;
    end else begin
      drain_start_q  <= segment_first || segment_second;
      if (segment_first || segment_second) begin
        drain_second_q <= !segment_first;
      end
    end
  end

  assign drain_start    = drain_start_q;
  assign drain_function = tag_function_q[drain_second_q];
  assign drain_target   = tag_target_q[drain_second_q];
  assign drain_address  = tag_address_q[drain_second_q];
  assign drain_shift    = tag_shift_q;
  assign drain_hidden   = drain_second_q && tag_hidden_q;
  assign drain_count    = drain_second_q ? tag_busy_q - tag_split_q : tag_split_q;
  assign drain_position = tag_position_q[drain_second_q];

  // ---------------------------------------------------------------------------
  // Plan register
  // ---------------------------------------------------------------------------

  logic [1:0]  input_stream;
  logic [7:0]  input_base;
  logic        plan_slot_q;
  logic        plan_weight_q;
  logic        plan_bias_q;
  logic        plan_advance_q;
  logic [4:0]  plan_offset_q;
  logic [10:0] plan_row_q;
  logic        plan_read_q;
  logic [7:0]  plan_word_q;
  logic [2:0]  plan_byte_q;
  logic        plan_first_q;
  logic        plan_last_q;
  logic        plan_split_q;
  logic        plan_shift_q;

  // At a frame start the stream register loads in the same cycle, so the
  // first feature word is addressed from the queue head.
  assign input_stream = frame_active_q ? frame_stream_q : queue_q[0];

  always_comb begin
    case (layer_q)
      LAYER_DENSE: input_base = 8'(STATE_FEATURE_BASE) + 8'(FEATURE_WORDS) * {6'd0, input_stream};
      LAYER_GRU:   input_base = WORK_GRU_INPUT;
      default:     input_base = WORK_HEAD_INPUT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_slot_q   <= 1'b0;
      plan_weight_q <= 1'b0;
      plan_bias_q   <= 1'b0;
      plan_read_q   <= 1'b0;
      plan_first_q  <= 1'b0;
      plan_last_q   <= 1'b0;
      plan_split_q  <= 1'b0;
      plan_shift_q  <= 1'b0;
    end else begin
      plan_slot_q   <= go;
      plan_weight_q <= row_read;
      plan_bias_q   <= bias_slot_q;
      plan_read_q   <= go && cycle_q[2:0] == 3'd0;
      plan_first_q  <= go && element_first;
      plan_last_q   <= go && element_last;
      plan_split_q  <= go && restart_split && (cycle_q == 7'(HIDDEN - 1) || cycle_q == 7'(HIDDEN));
      plan_shift_q  <= age_q >= 6'(SHIFT_FIRST_AGE) && age_q <= 6'(SHIFT_LAST_AGE);
    end
  end

  always_ff @(posedge clk) begin
    plan_advance_q <= row_advance;
    plan_offset_q  <= row_offset;
    plan_row_q     <= bias_slot_q ? 11'(BIAS_ROW0) + 11'(bias_row_q) : row_next;
    plan_word_q    <= input_base + 8'(cycle_q[6:3]);
    plan_byte_q    <= cycle_q[2:0];
  end

  // ===========================================================================
  // State memory port
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Order: broadcast reads, act unit, feature writes, host. A requester that
  // was granted is masked for one cycle, because its request falls only in
  // the cycle after the grant.
  logic        feature_grant_q;
  logic        host_grant_q;
  logic        feature_waiting;
  logic        feature_take;
  logic        host_state_take;
  logic        host_weight_take;
  logic        host_pick_q;
  logic        state_take_write;
  logic        state_enable_q;
  logic        state_write_q;
  logic [7:0]  state_address_q;
  logic        state_data_clk;
  logic [63:0] state_write_data_q;
  logic [7:0]  next_state_address;
  logic [63:0] next_state_data;

  assign act_accept       = act_req && !plan_read_q;
  assign feature_waiting  = feature_write_req && !feature_grant_q;
  assign feature_take     = feature_waiting && !plan_read_q && !act_req;
  assign host_state_take  = host_req && host_state && !host_grant_q && !host_pick_q && !plan_read_q && !act_req
                         && !feature_waiting;
  assign state_take_write = (act_accept && act_write) || feature_take || (host_state_take && host_write);

  always_comb begin
    next_state_address = plan_word_q;
    next_state_data    = act_write_data;
    if (act_accept) begin
      next_state_address = act_address;
    end else if (feature_take) begin
      next_state_address = feature_write_address;
      next_state_data    = feature_write_data;
    end else if (host_state_take) begin
      next_state_address = host_row[7:0];
      next_state_data    = host_write_data[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_enable_q  <= 1'b0;
      state_write_q   <= 1'b0;
      state_address_q <= '0;
      feature_grant_q <= 1'b0;
      host_grant_q    <= 1'b0;
    end else begin
      state_enable_q  <= plan_read_q || act_accept || feature_take || host_state_take;
      state_write_q   <= state_take_write;
      state_address_q <= next_state_address;
      feature_grant_q <= feature_take;
      host_grant_q    <= host_state_take || host_pick_q;
    end
  end

  clock_gate u_state_data_gate (
    .clk         (clk),
    .enable      (state_take_write),
    .test_enable (scan_en),
    .gated_clk   (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    state_write_data_q <= next_state_data;
  end

  assign state_enable        = state_enable_q;
  assign state_write         = state_write_q;
  assign state_address       = state_address_q;
  assign state_write_data    = state_write_data_q;
  assign feature_write_grant = feature_grant_q;
  assign host_grant          = host_grant_q;

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------

  logic        read_issue_q;
  logic        read_return_q;
  logic        host_read_issue_q;
  logic        host_read_return_q;
  logic        host_state_valid_q;
  logic        word_clk;
  logic [63:0] word_q;
  logic        host_data_clk;
  logic [63:0] host_state_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue_q       <= 1'b0;
      read_return_q      <= 1'b0;
      host_read_issue_q  <= 1'b0;
      host_read_return_q <= 1'b0;
      host_state_valid_q <= 1'b0;
    end else begin
      read_issue_q       <= plan_read_q;
      read_return_q      <= read_issue_q;
      host_read_issue_q  <= host_state_take && !host_write;
      host_read_return_q <= host_read_issue_q;
      host_state_valid_q <= host_read_return_q;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_return_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= state_read_data;
  end

  clock_gate u_host_data_gate (
    .clk         (clk),
    .enable      (host_read_return_q),
    .test_enable (scan_en),
    .gated_clk   (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    host_state_data_q <= state_read_data;
  end

  assign host_read_valid = host_state_valid_q || bus_host_read_valid;
  assign host_read_data  = host_state_valid_q ? {192'd0, host_state_data_q} : bus_host_read_data;

  // ---------------------------------------------------------------------------
  // Broadcast pipeline
  // ---------------------------------------------------------------------------

  logic [2:0] pipe_byte_q  [3];
  logic       pipe_valid_q [3];
  logic       pipe_first_q [3];
  logic       pipe_last_q  [3];
  logic       pipe_split_q [3];
  logic       pipe_shift_q [3];
  logic [7:0] broadcast_element_q;
  logic       broadcast_valid_q;
  logic       broadcast_first_q;
  logic       broadcast_last_q;
  logic       broadcast_split_q;
  logic       broadcast_shift_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        pipe_byte_q[stage]  <= '0;
        pipe_valid_q[stage] <= 1'b0;
        pipe_first_q[stage] <= 1'b0;
        pipe_last_q[stage]  <= 1'b0;
        pipe_split_q[stage] <= 1'b0;
        pipe_shift_q[stage] <= 1'b0;
      end
      broadcast_valid_q <= 1'b0;
      broadcast_first_q <= 1'b0;
      broadcast_last_q  <= 1'b0;
      broadcast_split_q <= 1'b0;
      broadcast_shift_q <= 1'b0;
    end else begin
      pipe_byte_q[0]  <= plan_byte_q;
      pipe_valid_q[0] <= plan_slot_q;
      pipe_first_q[0] <= plan_first_q;
      pipe_last_q[0]  <= plan_last_q;
      pipe_split_q[0] <= plan_split_q;
      pipe_shift_q[0] <= plan_shift_q;
      for (int stage = 1; stage < 3; stage++) begin
        pipe_byte_q[stage]  <= pipe_byte_q[stage - 1];
        pipe_valid_q[stage] <= pipe_valid_q[stage - 1];
        pipe_first_q[stage] <= pipe_first_q[stage - 1];
        pipe_last_q[stage]  <= pipe_last_q[stage - 1];
        pipe_split_q[stage] <= pipe_split_q[stage - 1];
        pipe_shift_q[stage] <= pipe_shift_q[stage - 1];
      end
      broadcast_valid_q <= pipe_valid_q[2];
      broadcast_first_q <= pipe_first_q[2];
      broadcast_last_q  <= pipe_last_q[2];
      broadcast_split_q <= pipe_split_q[2];
      broadcast_shift_q <= pipe_shift_q[2];
    end
  end

  always_ff @(posedge clk) begin
    broadcast_element_q <= word_q[8 * pipe_byte_q[2] +: 8];
  end

  // The element is picked while its word is held, so the window stage is
  // matched after the pick.
  if (WINDOW_STAGES != 0) begin : g_window_delay
    logic [7:0] element_q;
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic       split_q;
    logic       shift_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        split_q <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        valid_q <= broadcast_valid_q;
        first_q <= broadcast_first_q;
        last_q  <= broadcast_last_q;
        split_q <= broadcast_split_q;
        shift_q <= broadcast_shift_q;
      end
    end

    always_ff @(posedge clk) begin
      element_q <= broadcast_element_q;
    end

    assign broadcast_element = element_q;
    assign broadcast_valid   = valid_q;
    assign broadcast_first   = first_q;
    assign broadcast_last    = last_q;
    assign broadcast_split   = split_q;
    assign broadcast_shift   = shift_q;
  end else begin : g_direct
    assign broadcast_element = broadcast_element_q;
    assign broadcast_valid   = broadcast_valid_q;
    assign broadcast_first   = broadcast_first_q;
    assign broadcast_last    = broadcast_last_q;
    assign broadcast_split   = broadcast_split_q;
    assign broadcast_shift   = broadcast_shift_q;
  end

  // ===========================================================================
  // Weight banks
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic        issue_slot_q;
  logic        issue_weight_q;
  logic        issue_bias_q;
  logic        issue_advance_q;
  logic [4:0]  issue_offset_q;
  logic [10:0] issue_row_q;
  logic [2:0]  plan_bank;
  logic [2:0]  host_bank;
  logic        plan_used;
  logic        host_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slot_q   <= 1'b0;
      issue_weight_q <= 1'b0;
      issue_bias_q   <= 1'b0;
    end else begin
      issue_slot_q   <= plan_slot_q;
      issue_weight_q <= plan_weight_q;
      issue_bias_q   <= plan_bias_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_advance_q <= plan_advance_q;
    issue_offset_q  <= plan_offset_q;
    issue_row_q     <= plan_row_q;
  end

  function automatic logic [1:0] bank_channel(input logic [2:0] bank);
    case (bank)
      3'd0, 3'd1: return 2'd0;
      3'd2, 3'd3: return 2'd1;
      3'd4:       return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Host access to a bank
  // ---------------------------------------------------------------------------

  // The bank one-hot and the host pick are registered alongside the issue
  // register, so that the bank address registers in the south row see no
  // decode after the issue or after the host row crossing.
  assign plan_used = plan_weight_q || plan_bias_q;
  assign plan_bank = plan_row_q[10:8];
  assign host_bank = host_row[10:8];

  // A host read also needs the bank's channel register, so it waits for a
  // cycle in which the whole channel is free; a write needs only the bank.
  always_comb begin
    host_conflict = 1'b0;
    if (plan_used) begin
      if (host_write) begin
        host_conflict = plan_bank == host_bank;
      end else begin
        host_conflict = bank_channel(plan_bank) == bank_channel(host_bank);
      end
    end
  end

  assign host_weight_take = host_req && !host_state && !host_grant_q && !host_pick_q && !host_conflict;

  logic [WEIGHT_BANKS-1:0] issue_hit_q;
  logic [WEIGHT_BANKS-1:0] host_hit_q;
  logic [1:0]              issue_channel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_hit_q <= '0;
      host_hit_q  <= '0;
      host_pick_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < WEIGHT_BANKS; bank++) begin
        issue_hit_q[bank] <= plan_used && plan_bank == 3'(bank);
        host_hit_q[bank]  <= host_weight_take && host_bank == 3'(bank);
      end
      host_pick_q <= host_weight_take;
    end
  end

  always_ff @(posedge clk) begin
    issue_channel_q <= bank_channel(plan_bank);
  end

  // ---------------------------------------------------------------------------
  // Bank controls
  // ---------------------------------------------------------------------------

  logic [WEIGHT_BANKS-1:0]      bank_enable_q;
  logic [WEIGHT_BANKS-1:0]      bank_write_q;
  logic [WEIGHT_BANKS-1:0][7:0] bank_address_q;
  logic                         bus_row_valid_q;
  logic                         bus_row_bias_q;
  logic [1:0]                   bus_row_channel_q;
  logic                         bus_row_advance_q;
  logic                         bus_slot_valid_q;
  logic [4:0]                   bus_slot_offset_q;
  logic                         bus_host_read_q;
  logic [1:0]                   bus_host_channel_q;

  for (genvar bank = 0; bank < WEIGHT_BANKS; bank++) begin : g_bank
    logic       bank_host;
    logic       bank_issue;
    logic       address_clk;
    logic [7:0] address_q;

    assign bank_host  = host_hit_q[bank];
    assign bank_issue = issue_hit_q[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable_q[bank] <= 1'b0;
        bank_write_q[bank]  <= 1'b0;
      end else begin
        bank_enable_q[bank] <= bank_host || bank_issue;
        bank_write_q[bank]  <= bank_host && host_write;
      end
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (bank_host || bank_issue),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= bank_host ? host_row[7:0] : issue_row_q[7:0];
    end

    assign bank_address_q[bank] = address_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_row_valid_q    <= 1'b0;
      bus_row_bias_q     <= 1'b0;
      bus_row_channel_q  <= '0;
      bus_row_advance_q  <= 1'b0;
      bus_slot_valid_q   <= 1'b0;
      bus_host_read_q    <= 1'b0;
      bus_host_channel_q <= '0;
    end else begin
      bus_row_valid_q    <= issue_weight_q;
      bus_row_bias_q     <= issue_bias_q;
      bus_row_channel_q  <= issue_channel_q;
      bus_row_advance_q  <= issue_advance_q;
      bus_slot_valid_q   <= issue_slot_q;
      bus_host_read_q    <= host_pick_q && !host_write;
      if (host_pick_q) begin
        bus_host_channel_q <= bank_channel(host_bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_slot_offset_q <= issue_offset_q;
  end

  assign bank_enable      = bank_enable_q;
  assign bank_write       = bank_write_q;
  assign bank_address     = bank_address_q;
  assign bank_write_data  = host_write_data;
  assign bus_row_valid    = bus_row_valid_q;
  assign bus_row_bias     = bus_row_bias_q;
  assign bus_row_channel  = bus_row_channel_q;
  assign bus_row_advance  = bus_row_advance_q;
  assign bus_slot_valid   = bus_slot_valid_q;
  assign bus_slot_offset  = bus_slot_offset_q;
  assign bus_host_read    = bus_host_read_q;
  assign bus_host_channel = bus_host_channel_q;

endmodule
