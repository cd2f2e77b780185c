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
  output logic                                  broadcast_shift,

  // activation unit
  output logic                                  drain_start,
  output logic [1:0]                            drain_function,
  output logic [1:0]                            drain_target,
  output logic [7:0]                            drain_address,
  output logic [4:0]                            drain_shift,
  output logic                                  drain_hidden,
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

  // bias row offsets of each layer, 8 biases a row
  localparam int BIAS_DENSE        = 0;
  localparam int BIAS_GATES        = 8;
  localparam int BIAS_INPUT_PART   = 24;
  localparam int BIAS_HIDDEN_PART  = 32;
  localparam int BIAS_HEADS        = 40;

  localparam int CANDIDATE_SWEEP   = 2 * HIDDEN / LANES;
  localparam int TAPS_PER_SWEEP    = LANES;
  localparam int TAP_CREDITS       = 2 * LANES;
  localparam int TAP_RELEASE       = 2 * DF_ORDER;

  // Pipeline offsets from the plan register (cycle 0). A sweep's last
  // element is captured into the chain at cycle 8, lane 0 leaves the chain at
  // cycle 9, and each group of eight results needs its bias row in the act
  // unit two cycles before the group arrives.
  localparam int SHIFT_FIRST_AGE   = 3;
  localparam int SHIFT_LAST_AGE    = SHIFT_FIRST_AGE + LANES - 2;
  localparam int BIAS_FIRST_AGE    = 3;
  localparam int DRAIN_START_AGE   = 9;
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
  logic [6:0]  cycle_q;
  logic        in_sweep_q;
  logic [1:0]  frame_stream_q;
  logic        frame_present_q;
  logic [4:0]  shift_dense_q;
  logic [4:0]  shift_gru_q;
  logic [4:0]  shift_head_q;
  logic [5:0]  age_q;
  logic [6:0]  credits_q;

  // ---------------------------------------------------------------------------
  // Sweep shape
  // ---------------------------------------------------------------------------

  logic [6:0] last_cycle;
  logic       last_sweep;
  logic       candidate;
  logic       sweep_end;
  logic       element_first;
  logic       element_last;
  logic       tap_sweep;

  always_comb begin
    case (layer_q)
      LAYER_DENSE: begin
        last_cycle = 7'(DENSE_LENGTH - 1);
        last_sweep = sweep_q == 4'(DENSE_SWEEPS - 1);
      end
      LAYER_GRU: begin
        last_cycle = 7'(GRU_LENGTH - 1);
        last_sweep = sweep_q == 4'(GRU_SWEEPS - 1);
      end
      default: begin
        last_cycle = 7'(HEAD_LENGTH - 1);
        last_sweep = sweep_q == 4'(HEAD_SWEEPS - 1);
      end
    endcase
  end

  // Candidate lanes restart at cycle 64, so the input and recurrent parts
  // leave as two dot products.
  assign candidate     = layer_q == LAYER_GRU && sweep_q >= 4'(CANDIDATE_SWEEP);
  assign sweep_end     = cycle_q == last_cycle;
  assign element_first = cycle_q == 7'd0 || (candidate && cycle_q == 7'(HIDDEN));
  assign element_last  = sweep_end || (candidate && cycle_q == 7'(HIDDEN - 1));
  assign tap_sweep     = layer_q == LAYER_HEADS && sweep_q != 4'd0;

  // ---------------------------------------------------------------------------
  // Start conditions and slot choice
  // ---------------------------------------------------------------------------

  logic [5:0] bias_age;
  logic [1:0] bias_index;
  logic       bias_slot;
  logic       start_ok;
  logic       go;
  logic       sweep_start;
  logic       frame_start;
  logic       frame_finish;

  // one bias row every eight cycles of the drain
  assign bias_age   = age_q - 6'(BIAS_FIRST_AGE);
  assign bias_slot  = age_q >= 6'(BIAS_FIRST_AGE) && bias_age < 6'(LANES) && bias_age[2:0] == 3'd0;
  assign bias_index = bias_age[4:3];

  always_comb begin
    if (!frame_active_q) begin
      start_ok = run && queue_count_q != 3'd0 && !state_busy;
    end else begin
      case (layer_q)
        LAYER_DENSE: start_ok = 1'b1;
        LAYER_GRU:   start_ok = sweep_q != 4'd0 || state_loaded;
        default:     start_ok = sweep_q == 4'd0 ? (state_head_ready && output_idle)
                                                : credits_q >= 7'(TAPS_PER_SWEEP);
      endcase
    end
  end

  assign go           = !bias_slot && (in_sweep_q || start_ok);
  assign sweep_start  = go && !in_sweep_q;
  assign frame_start  = sweep_start && !frame_active_q;
  assign frame_finish = go && sweep_end && last_sweep && layer_q == LAYER_HEADS;
  assign queue_pop    = frame_start;

  // ---------------------------------------------------------------------------
  // Sweep counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active_q <= 1'b0;
      layer_q        <= LAYER_DENSE;
      sweep_q        <= '0;
      cycle_q        <= '0;
      in_sweep_q     <= 1'b0;
    end else if (go) begin
      frame_active_q <= !frame_finish;
      cycle_q        <= sweep_end ? 7'd0 : cycle_q + 7'd1;
      in_sweep_q     <= !sweep_end;
      if (sweep_end) begin
        if (last_sweep) begin
          sweep_q <= '0;
          layer_q <= (layer_q == LAYER_HEADS) ? LAYER_DENSE : layer_q + 2'd1;
        end else begin
          sweep_q <= sweep_q + 4'd1;
        end
      end
    end
  end

  // weight row of the next element, in image order
  logic        row_clk;
  logic [10:0] row_q;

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
      shift_dense_q    <= '0;
      shift_gru_q      <= '0;
      shift_head_q     <= '0;
      state_load_q     <= 1'b0;
      output_start_q   <= 1'b0;
      output_history_q <= '0;
    end else begin
      state_load_q   <= frame_start;
      output_start_q <= sweep_start && layer_q == LAYER_HEADS && sweep_q == 4'd0;
      if (frame_start) begin
        frame_stream_q  <= queue_q[0];
        frame_present_q <= frame_count_q[queue_q[0]] != 3'd0;
        shift_dense_q   <= shift_dense;
      end
      if (sweep_start && layer_q == LAYER_GRU && sweep_q == 4'd0) begin
        shift_gru_q <= shift_gru;
      end
      if (sweep_start && layer_q == LAYER_HEADS && sweep_q == 4'd0) begin
        shift_head_q     <= shift_head;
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
                 - ((sweep_start && tap_sweep) ? 7'(TAPS_PER_SWEEP) : 7'd0)
                 + (tap_release ? 7'(TAP_RELEASE) : 7'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain events
  // ---------------------------------------------------------------------------

  // Each dot-product end starts one drain of LANES results. The age counts
  // plan cycles from that end and times the chain shifts, the bias rows and
  // the act unit start; ends are at least 64 cycles apart.
  logic       event_load;
  logic       tag_clk;
  logic [1:0] tag_function_q;
  logic [1:0] tag_target_q;
  logic [7:0] tag_address_q;
  logic [4:0] tag_shift_q;
  logic       tag_hidden_q;
  logic [6:0] tag_bias_q;
  logic [1:0] next_function;
  logic [1:0] next_target;
  logic [7:0] next_address;
  logic [4:0] next_shift;
  logic       next_hidden;
  logic [6:0] next_bias;
  logic [3:0] part_sweep;
  logic       drain_start_q;

  assign event_load = go && element_last;
  assign part_sweep = sweep_q - 4'(CANDIDATE_SWEEP);

  always_comb begin
    next_function = FUNCTION_TANH8;
    next_target   = TARGET_MEMORY;
    next_address  = WORK_DENSE + {2'b00, sweep_q, 2'b00};
    next_shift    = shift_dense_q;
    next_hidden   = 1'b0;
    next_bias     = 7'(BIAS_DENSE) + {1'b0, sweep_q, 2'b00};
    if (layer_q == LAYER_GRU) begin
      next_shift = shift_gru_q;
      if (!candidate) begin
        next_function = FUNCTION_SIGMOID8;
        next_address  = WORK_GATES + {2'b00, sweep_q, 2'b00};
        next_bias     = 7'(BIAS_GATES) + {1'b0, sweep_q, 2'b00};
      end else if (!sweep_end) begin
        next_function = FUNCTION_LINEAR16;
        next_address  = WORK_INPUT_PART + {1'b0, part_sweep, 3'b000};
        next_bias     = 7'(BIAS_INPUT_PART) + {1'b0, part_sweep, 2'b00};
      end else begin
        next_function = FUNCTION_LINEAR16;
        next_address  = WORK_HIDDEN_PART + {1'b0, part_sweep, 3'b000};
        next_bias     = 7'(BIAS_HIDDEN_PART) + {1'b0, part_sweep, 2'b00};
        next_hidden   = 1'b1;
      end
    end else if (layer_q == LAYER_HEADS) begin
      next_shift    = shift_head_q;
      next_function = (sweep_q == 4'd0) ? FUNCTION_SIGMOID8 : FUNCTION_TANH8;
      next_target   = (sweep_q == 4'd0) ? TARGET_GAIN : TARGET_TAP;
      next_bias     = 7'(BIAS_HEADS) + {1'b0, sweep_q, 2'b00};
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_function_q <= next_function;
    tag_target_q   <= next_target;
    tag_address_q  <= next_address;
    tag_shift_q    <= next_shift;
    tag_hidden_q   <= next_hidden;
    tag_bias_q     <= next_bias;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q         <= 6'(AGE_IDLE);
      drain_start_q <= 1'b0;
    end else begin
      if (event_load) begin
        age_q <= 6'd1;
      end else if (age_q != 6'(AGE_IDLE)) begin
        age_q <= age_q + 6'd1;
      end
      drain_start_q <= age_q == 6'(DRAIN_START_AGE);
    end
  end

  assign drain_start    = drain_start_q;
  assign drain_function = tag_function_q;
  assign drain_target   = tag_target_q;
  assign drain_address  = tag_address_q;
  assign drain_shift    = tag_shift_q;
  assign drain_hidden   = tag_hidden_q;

  // ---------------------------------------------------------------------------
  // Plan register
  // ---------------------------------------------------------------------------

  logic [1:0]  input_stream;
  logic [7:0]  input_base;
  logic        plan_weight_q;
  logic        plan_bias_q;
  logic [10:0] plan_row_q;
  logic        plan_read_q;
  logic [7:0]  plan_word_q;
  logic [2:0]  plan_byte_q;
  logic        plan_first_q;
  logic        plan_last_q;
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
      plan_weight_q <= 1'b0;
      plan_bias_q   <= 1'b0;
      plan_read_q   <= 1'b0;
      plan_first_q  <= 1'b0;
      plan_last_q   <= 1'b0;
      plan_shift_q  <= 1'b0;
    end else begin
      plan_weight_q <= go;
      plan_bias_q   <= bias_slot;
      plan_read_q   <= go && cycle_q[2:0] == 3'd0;
      plan_first_q  <= go && element_first;
      plan_last_q   <= go && element_last;
      plan_shift_q  <= age_q >= 6'(SHIFT_FIRST_AGE) && age_q <= 6'(SHIFT_LAST_AGE);
    end
  end

  always_ff @(posedge clk) begin
    plan_row_q  <= bias_slot ? 11'(BIAS_ROW0) + 11'(tag_bias_q) + 11'(bias_index) : row_q;
    plan_word_q <= input_base + 8'(cycle_q[6:3]);
    plan_byte_q <= cycle_q[2:0];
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
  assign host_state_take  = host_req && host_state && !host_grant_q && !plan_read_q && !act_req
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
      host_grant_q    <= host_state_take || host_weight_take;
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
  logic       pipe_shift_q [3];
  logic [7:0] broadcast_element_q;
  logic       broadcast_valid_q;
  logic       broadcast_first_q;
  logic       broadcast_last_q;
  logic       broadcast_shift_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        pipe_byte_q[stage]  <= '0;
        pipe_valid_q[stage] <= 1'b0;
        pipe_first_q[stage] <= 1'b0;
        pipe_last_q[stage]  <= 1'b0;
        pipe_shift_q[stage] <= 1'b0;
      end
      broadcast_valid_q <= 1'b0;
      broadcast_first_q <= 1'b0;
      broadcast_last_q  <= 1'b0;
      broadcast_shift_q <= 1'b0;
    end else begin
      pipe_byte_q[0]  <= plan_byte_q;
      pipe_valid_q[0] <= plan_weight_q;
      pipe_first_q[0] <= plan_first_q;
      pipe_last_q[0]  <= plan_last_q;
      pipe_shift_q[0] <= plan_shift_q;
      for (int stage = 1; stage < 3; stage++) begin
        pipe_byte_q[stage]  <= pipe_byte_q[stage - 1];
        pipe_valid_q[stage] <= pipe_valid_q[stage - 1];
        pipe_first_q[stage] <= pipe_first_q[stage - 1];
        pipe_last_q[stage]  <= pipe_last_q[stage - 1];
        pipe_shift_q[stage] <= pipe_shift_q[stage - 1];
      end
      broadcast_valid_q <= pipe_valid_q[2];
      broadcast_first_q <= pipe_first_q[2];
      broadcast_last_q  <= pipe_last_q[2];
      broadcast_shift_q <= pipe_shift_q[2];
    end
  end

  always_ff @(posedge clk) begin
    broadcast_element_q <= word_q[8 * pipe_byte_q[2] +: 8];
  end

  assign broadcast_element = broadcast_element_q;
  assign broadcast_valid   = broadcast_valid_q;
  assign broadcast_first   = broadcast_first_q;
  assign broadcast_last    = broadcast_last_q;
  assign broadcast_shift   = broadcast_shift_q;

  // ===========================================================================
  // Weight banks
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic        issue_weight_q;
  logic        issue_bias_q;
  logic [10:0] issue_row_q;
  logic        issue_used;
  logic [2:0]  issue_bank;
  logic [2:0]  host_bank;
  logic        host_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_weight_q <= 1'b0;
      issue_bias_q   <= 1'b0;
    end else begin
      issue_weight_q <= plan_weight_q;
      issue_bias_q   <= plan_bias_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_row_q <= plan_row_q;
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

  // A host read also needs the bank's channel register, so it waits for a
  // cycle in which the whole channel is free; a write needs only the bank.
  assign issue_used = issue_weight_q || issue_bias_q;
  assign issue_bank = issue_row_q[10:8];
  assign host_bank  = host_row[10:8];

  always_comb begin
    host_conflict = 1'b0;
    if (issue_used) begin
      if (host_write) begin
        host_conflict = issue_bank == host_bank;
      end else begin
        host_conflict = bank_channel(issue_bank) == bank_channel(host_bank);
      end
    end
  end

  assign host_weight_take = host_req && !host_state && !host_grant_q && !host_conflict;

  // ---------------------------------------------------------------------------
  // Bank controls
  // ---------------------------------------------------------------------------

  logic [WEIGHT_BANKS-1:0]      bank_enable_q;
  logic [WEIGHT_BANKS-1:0]      bank_write_q;
  logic [WEIGHT_BANKS-1:0][7:0] bank_address_q;
  logic                         bus_row_valid_q;
  logic                         bus_row_bias_q;
  logic [1:0]                   bus_row_channel_q;
  logic                         bus_host_read_q;
  logic [1:0]                   bus_host_channel_q;

  for (genvar bank = 0; bank < WEIGHT_BANKS; bank++) begin : g_bank
    logic       bank_host;
    logic       bank_issue;
    logic       address_clk;
    logic [7:0] address_q;

    assign bank_host  = host_weight_take && host_bank == 3'(bank);
    assign bank_issue = issue_used && issue_bank == 3'(bank);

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
      bus_host_read_q    <= 1'b0;
      bus_host_channel_q <= '0;
    end else begin
      bus_row_valid_q    <= issue_weight_q;
      bus_row_bias_q     <= issue_bias_q;
      bus_row_channel_q  <= bank_channel(issue_bank);
      bus_host_read_q    <= host_weight_take && !host_write;
      bus_host_channel_q <= bank_channel(host_bank);
    end
  end

  assign bank_enable      = bank_enable_q;
  assign bank_write       = bank_write_q;
  assign bank_address     = bank_address_q;
  assign bank_write_data  = host_write_data;
  assign bus_row_valid    = bus_row_valid_q;
  assign bus_row_bias     = bus_row_bias_q;
  assign bus_row_channel  = bus_row_channel_q;
  assign bus_host_read    = bus_host_read_q;
  assign bus_host_channel = bus_host_channel_q;

endmodule
