// =============================================================================
// act_unit.sv
// Bias, requantization, activations and GRU state update
// =============================================================================

module act_unit
  import jaleo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // result drain
  input  logic                drain_start,
  input  logic [1:0]          drain_function,
  input  logic [1:0]          drain_target,
  input  logic [7:0]          drain_address,
  input  logic [4:0]          drain_shift,
  input  logic                drain_hidden,
  input  logic [5:0]          drain_count,
  input  logic [4:0]          drain_position,
  input  logic [31:0]         result,

  // bias rows from the weight bus
  input  logic [ROW_BITS-1:0] weight_row,
  input  logic                weight_bias,

  // GRU state commands
  input  logic                state_load,
  input  logic [7:0]          state_base,
  input  logic                state_present,
  output logic                state_busy,
  output logic                state_loaded,
  output logic                state_head_ready,

  // state memory port
  output logic                act_req,
  output logic                act_write,
  output logic [7:0]          act_address,
  output logic [63:0]         act_write_data,
  input  logic                act_accept,
  input  logic [63:0]         state_read_data,

  // head outputs
  output logic                gain_valid,
  output logic [4:0]          gain_index,
  output logic [7:0]          gain_value,
  output logic                tap_valid,
  output logic [7:0]          tap_value
);

  // ---------------------------------------------------------------------------
  // Codes and working area
  // ---------------------------------------------------------------------------

  localparam logic [1:0] FUNCTION_TANH8    = 2'd0;
  localparam logic [1:0] FUNCTION_SIGMOID8 = 2'd1;
  localparam logic [1:0] FUNCTION_LINEAR16 = 2'd2;

  localparam logic [1:0] TARGET_MEMORY     = 2'd0;
  localparam logic [1:0] TARGET_GAIN       = 2'd1;
  localparam logic [1:0] TARGET_TAP        = 2'd2;

  localparam logic [7:0] WORK_H8           = 8'h78;
  localparam logic [7:0] WORK_H8_NEW       = 8'h80;
  localparam logic [7:0] WORK_RESET_GATE   = 8'h88;
  localparam logic [7:0] WORK_UPDATE_GATE  = 8'h90;
  localparam logic [7:0] WORK_INPUT_PART   = 8'h98;
  localparam logic [7:0] WORK_HIDDEN_PART  = 8'hA8;

  // The first head sweep may start once every recurrent part is in and the
  // update has written this many h8 words. The engine yields only to
  // broadcast reads and front-end writes, neither of which comes during that
  // sweep, so it finishes the remaining words ahead of the broadcast reading
  // them. A short last GRU sweep leaves the early words written before its
  // drain arrives, which is why the recurrent parts are waited for as well.
  localparam int HEAD_READY_WORDS = 6;
  localparam int HIDDEN_WORDS     = HIDDEN / 4;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // round_shift(value, 8) for the widths used here
  function automatic logic signed [24:0] round8(input logic signed [25:0] value);
    logic signed [25:0] adjusted;
    adjusted = value + (value[25] ? 26'sd127 : 26'sd128);
    return 25'(adjusted >>> 8);
  endfunction

  // Rounding of a product high * 256 + low by 8 bits: the high partial product
  // passes whole, so only the low one is rounded, with the product's sign.
  function automatic logic [7:0] rounded_low(input logic [15:0] low, input logic negative);
    return 8'((17'(low) + 17'd128 - 17'(negative)) >> 8);
  endfunction

  function automatic logic signed [7:0] state_to_q7(input logic signed [15:0] value);
    return sat8(48'(round8(26'(value))));
  endfunction

  function automatic logic signed [7:0] tanh_q7(input logic signed [15:0] value);
    logic [12:0] magnitude;
    logic [7:0]  rounded;
    magnitude = tanh_magnitude(value);
    rounded = 8'((14'(magnitude) + 14'd16) >> 5);
    if (value[15]) begin
      return -rounded;
    end
    if (rounded[7]) begin
      return 8'sh7f;
    end
    return rounded;
  endfunction

  function automatic logic signed [15:0] tanh_q15(input logic signed [15:0] value);
    logic [15:0] scaled;
    scaled = {tanh_magnitude(value), 3'd0};
    if (value[15]) begin
      return -scaled;
    end
    if (scaled[15]) begin
      return 16'sh7fff;
    end
    return scaled;
  endfunction

  // ===========================================================================
  // Front end: one result a cycle from the chain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Drain segments
  // ---------------------------------------------------------------------------

  // The second segment of a drain follows the first without a gap, so each
  // segment's tags go into the other of two sets and every result carries
  // its set down the pipeline. Both segments have the same shift. The
  // position is the task index modulo 32 and picks the bias word and the
  // place in the packed word.
  logic        shift_clk;
  logic [4:0]  shift_q;
  logic [33:0] half_q;
  logic [33:0] half_minus_one_q;
  logic        set_q;
  logic        drain_active_q;
  logic [5:0]  drain_left_q;
  logic [4:0]  position_q;
  logic        next_set;
  logic [4:0]  next_position;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // rounding constants of the shift: half, and half minus one
  always_ff @(posedge shift_clk) begin
    shift_q          <= drain_shift;
    half_q           <= (drain_shift == 5'd0) ? 34'd0 : 34'd1 << (drain_shift - 5'd1);
    half_minus_one_q <= (drain_shift == 5'd0) ? 34'd0 : (34'd1 << (drain_shift - 5'd1)) - 34'd1;
  end

  assign next_set      = drain_start ? !set_q : set_q;
  assign next_position = drain_start ? drain_position : position_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_q          <= 1'b0;
      drain_active_q <= 1'b0;
      drain_left_q   <= '0;
      position_q     <= '0;
    end else begin
      set_q <= next_set;
      if (drain_start) begin
        drain_active_q <= drain_count != 6'd1;
        drain_left_q   <= drain_count - 6'd1;
      end else if (drain_active_q) begin
        drain_left_q <= drain_left_q - 6'd1;
        if (drain_left_q == 6'd1) begin
          drain_active_q <= 1'b0;
        end
      end
      if (drain_start || drain_active_q) begin
        position_q <= next_position + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag sets
  // ---------------------------------------------------------------------------

  logic        front_load;
  logic        s4_set_q;
  logic [1:0]  set_function [2];
  logic [1:0]  set_target   [2];
  logic        set_hidden   [2];
  logic [7:0]  set_address  [2];

  // The word address of a set moves on as each word of its segment is packed.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       load;
    logic       word_done;
    logic       tag_clk;
    logic [1:0] function_q;
    logic [1:0] target_q;
    logic       hidden_q;
    logic       address_clk;
    logic [7:0] address_q;

    assign load      = drain_start && set_q != 1'(set);
    assign word_done = front_load && s4_set_q == 1'(set);

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      function_q <= drain_function;
      target_q   <= drain_target;
      hidden_q   <= drain_hidden;
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load || word_done),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= load ? drain_address : address_q + 8'd1;
    end

    assign set_function[set] = function_q;
    assign set_target[set]   = target_q;
    assign set_hidden[set]   = hidden_q;
    assign set_address[set]  = address_q;
  end

  // ---------------------------------------------------------------------------
  // Bias row and input register
  // ---------------------------------------------------------------------------

  // A bias row passes the weight register two cycles before the first result
  // that uses it reaches the input register, which takes the result and its
  // bias word together.
  logic                bias_clk;
  logic [ROW_BITS-1:0] bias_q;
  logic                in_valid_q;
  logic [4:0]          in_index_q;
  logic                in_set_q;
  logic signed [31:0]  in_sum_q;
  logic signed [31:0]  in_bias_q;

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (weight_bias),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_q <= weight_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_index_q <= '0;
      in_set_q   <= 1'b0;
    end else begin
      in_valid_q <= drain_start || drain_active_q;
      in_index_q <= next_position;
      in_set_q   <= next_set;
    end
  end

  always_ff @(posedge clk) begin
    in_sum_q  <= result;
    in_bias_q <= bias_q[32 * next_position[2:0] +: 32];
  end

  // ---------------------------------------------------------------------------
  // Bias add
  // ---------------------------------------------------------------------------

  logic               s1_valid_q;
  logic [4:0]         s1_index_q;
  logic               s1_set_q;
  logic signed [32:0] s1_sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_index_q <= '0;
      s1_set_q   <= 1'b0;
    end else begin
      s1_valid_q <= in_valid_q;
      s1_index_q <= in_index_q;
      s1_set_q   <= in_set_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_sum_q <= 33'(in_sum_q) + 33'(in_bias_q);
  end

  // ---------------------------------------------------------------------------
  // Rounding offset
  // ---------------------------------------------------------------------------

  // Half away from zero: add half for a positive sum and half minus one for a
  // negative sum, then shift arithmetically. Both sums are formed and the
  // sign picks one, to keep the sign off the adder's input.
  logic signed [33:0] round_up;
  logic signed [33:0] round_down;
  logic               s2_valid_q;
  logic [4:0]         s2_index_q;
  logic               s2_set_q;
  logic signed [33:0] s2_round_q;

  assign round_up   = 34'(s1_sum_q) + $signed(half_q);
  assign round_down = 34'(s1_sum_q) + $signed(half_minus_one_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
      s2_index_q <= '0;
      s2_set_q   <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_index_q <= s1_index_q;
      s2_set_q   <= s1_set_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_round_q <= s1_sum_q[32] ? round_down : round_up;
  end

  // ---------------------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------------------

  // The function is taken from its set here, so the activation below
  // selects on a register.
  logic               s3_valid_q;
  logic [4:0]         s3_index_q;
  logic               s3_set_q;
  logic [1:0]         s3_function_q;
  logic signed [15:0] s3_pre_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q    <= 1'b0;
      s3_index_q    <= '0;
      s3_set_q      <= 1'b0;
      s3_function_q <= FUNCTION_TANH8;
    end else begin
      s3_valid_q    <= s2_valid_q;
      s3_index_q    <= s2_index_q;
      s3_set_q      <= s2_set_q;
      s3_function_q <= set_function[s2_set_q];
    end
  end

  always_ff @(posedge clk) begin
    s3_pre_q <= sat16(48'(s2_round_q >>> shift_q));
  end

  // ---------------------------------------------------------------------------
  // Activation
  // ---------------------------------------------------------------------------

  logic        s4_valid_q;
  logic [4:0]  s4_index_q;
  logic [1:0]  s4_function_q;
  logic [1:0]  s4_target_q;
  logic [15:0] s4_value_q;
  logic [15:0] activation;

  always_comb begin
    activation = s3_pre_q;
    if (s3_function_q == FUNCTION_TANH8) begin
      activation = {8'd0, tanh_q7(s3_pre_q)};
    end
    if (s3_function_q == FUNCTION_SIGMOID8) begin
      activation = {8'd0, sigmoid8(s3_pre_q)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid_q    <= 1'b0;
      s4_index_q    <= '0;
      s4_set_q      <= 1'b0;
      s4_function_q <= FUNCTION_TANH8;
      s4_target_q   <= TARGET_MEMORY;
    end else begin
      s4_valid_q    <= s3_valid_q;
      s4_index_q    <= s3_index_q;
      s4_set_q      <= s3_set_q;
      s4_function_q <= s3_function_q;
      s4_target_q   <= set_target[s3_set_q];
    end
  end

  always_ff @(posedge clk) begin
    s4_value_q <= activation;
  end

  // ---------------------------------------------------------------------------
  // Gains and taps
  // ---------------------------------------------------------------------------

  assign gain_valid = s4_valid_q && s4_target_q == TARGET_GAIN;
  assign gain_index = s4_index_q;
  assign gain_value = s4_value_q[7:0];
  assign tap_valid  = s4_valid_q && s4_target_q == TARGET_TAP;
  assign tap_value  = s4_value_q[7:0];

  // ---------------------------------------------------------------------------
  // Word packing
  // ---------------------------------------------------------------------------

  // A segment that ends inside a word leaves it in its pack register for the
  // next segment of the same area. When LANES is not a multiple of 4, input
  // parts stay open across the recurrent-part drains, and the gate area can
  // still be open at the first input-part drain, so the input parts get a
  // register of their own.
  localparam int PACKERS = (LANES % 4 != 0 || (2 * HIDDEN % LANES) % 8 != 0) ? 2 : 1;

  logic        pack_push;
  logic        pack_halves;
  logic        pack_end;
  logic        pack_area;
  logic [55:0] pack_q [PACKERS];
  logic [55:0] pack_held;
  logic [63:0] pack_word_data;

  assign pack_push   = s4_valid_q && s4_target_q == TARGET_MEMORY;
  assign pack_halves = s4_function_q == FUNCTION_LINEAR16;
  assign pack_end    = pack_halves ? (s4_index_q[1:0] == 2'd3) : (s4_index_q[2:0] == 3'd7);
  assign pack_area   = PACKERS > 1 && pack_halves && !set_hidden[s4_set_q];

  // results enter at the top and move down, so the first ends in the low bits
  for (genvar area = 0; area < PACKERS; area++) begin : g_pack
    logic        pack_clk;
    logic [55:0] register_q;

    clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_push && pack_area == 1'(area)),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      if (pack_halves) begin
        register_q <= {s4_value_q, register_q[55:16]};
      end else begin
        register_q <= {s4_value_q[7:0], register_q[55:8]};
      end
    end

    assign pack_q[area] = register_q;
  end

  assign pack_held      = pack_q[PACKERS > 1 ? pack_area : 1'b0];
  assign pack_word_data = pack_halves ? {s4_value_q, pack_held[55:8]} : {s4_value_q[7:0], pack_held};

  // ---------------------------------------------------------------------------
  // Front-end write
  // ---------------------------------------------------------------------------

  logic        front_accept;
  logic        front_clk;
  logic        front_pending_q;
  logic        front_hidden_q;
  logic [7:0]  front_address_q;
  logic [63:0] front_data_q;

  assign front_load = pack_push && pack_end;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_address_q <= set_address[s4_set_q];
    front_data_q    <= pack_word_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_pending_q <= 1'b0;
      front_hidden_q  <= 1'b0;
    end else if (front_load) begin
      front_pending_q <= 1'b1;
      front_hidden_q  <= set_hidden[s4_set_q];
    end else if (front_accept) begin
      front_pending_q <= 1'b0;
    end
  end

  // Words complete at least four results apart, which the single front
  // register relies on.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(front_load && front_pending_q && !front_accept))
        else $error("front-end word overwritten before its write");
      assert (!(drain_start && drain_active_q))
        else $error("drain segment started over another");
    end
  end

  // ===========================================================================
  // State engine: h8 copy at frame start, state update after each hn word
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Engine phases
  // ---------------------------------------------------------------------------

  // A load phase copies h8 of the old state into the working area; the
  // update phase then follows group by group as hn words arrive. Each group
  // is four units: its words are fetched into the operand registers, then
  // the units enter the pipeline one a cycle.
  localparam logic [2:0] OPERAND_HIDDEN = 3'd0;
  localparam logic [2:0] OPERAND_INPUT  = 3'd1;
  localparam logic [2:0] OPERAND_RESET  = 3'd2;
  localparam logic [2:0] OPERAND_UPDATE = 3'd3;
  localparam logic [2:0] OPERAND_STATE  = 3'd4;
  localparam logic [2:0] OPERAND_NONE   = 3'd5;

  logic       active_q;
  logic       update_mode_q;
  logic       present_q;
  logic [7:0] base_q;
  logic       loaded_q;
  logic       head_ready_q;
  logic [3:0] narrow_words_q;
  logic [4:0] hidden_words_q;
  logic       pipeline_busy;
  logic       engine_writes_pending;
  logic       phase_end;

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------

  logic [4:0] fetch_group_q;
  logic [2:0] operand_q;
  logic       fetching_q;
  logic       full_q;
  logic       return1_valid_q;
  logic [2:0] return1_operand_q;
  logic       return2_valid_q;
  logic [2:0] return2_operand_q;
  logic       computing_q;
  logic [1:0] unit_q;
  logic [3:0] compute_group_q;
  logic       engine_read_req;
  logic       engine_read_accept;
  logic       group_ready;
  logic       fetch_start;
  logic       fetch_end;
  logic       compute_start;
  logic       compute_end;
  logic [2:0] first_operand;
  logic [2:0] next_operand;

  assign group_ready = !update_mode_q || hidden_words_q > fetch_group_q;

  // A fetch opens once the previous group has started to compute: its first
  // read lands on the edge that takes the last unit into e0, not before.
  assign fetch_start = active_q && !fetching_q && !full_q && !fetch_group_q[4] && group_ready;
  assign fetch_end   = fetching_q && operand_q == OPERAND_NONE && !return1_valid_q && !return2_valid_q;

  assign first_operand = update_mode_q ? OPERAND_HIDDEN : (present_q ? OPERAND_STATE : OPERAND_NONE);

  // r and z words hold eight units, so they are read for even groups only.
  always_comb begin
    case (operand_q)
      OPERAND_HIDDEN: next_operand = OPERAND_INPUT;
      OPERAND_INPUT:  next_operand = !fetch_group_q[0] ? OPERAND_RESET
                                                       : (present_q ? OPERAND_STATE : OPERAND_NONE);
      OPERAND_RESET:  next_operand = OPERAND_UPDATE;
      OPERAND_UPDATE: next_operand = present_q ? OPERAND_STATE : OPERAND_NONE;
      default:        next_operand = OPERAND_NONE;
    endcase
  end

  assign engine_read_req = operand_q != OPERAND_NONE;

  always_ff @(posedge clk) begin
    if (rst || state_load || phase_end) begin
      fetch_group_q <= '0;
      operand_q     <= OPERAND_NONE;
      fetching_q    <= 1'b0;
      full_q        <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetching_q <= 1'b1;
        operand_q  <= first_operand;
      end else if (engine_read_accept) begin
        operand_q <= next_operand;
      end
      if (fetch_end) begin
        fetching_q    <= 1'b0;
        fetch_group_q <= fetch_group_q + 5'd1;
      end
      if (fetch_end && !compute_start) begin
        full_q <= 1'b1;
      end else if (compute_start) begin
        full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid_q   <= 1'b0;
      return1_operand_q <= '0;
      return2_valid_q   <= 1'b0;
      return2_operand_q <= '0;
    end else begin
      return1_valid_q   <= engine_read_accept;
      return1_operand_q <= operand_q;
      return2_valid_q   <= return1_valid_q;
      return2_operand_q <= return1_operand_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Compute
  // ---------------------------------------------------------------------------

  assign compute_start = (full_q || fetch_end) && (!computing_q || unit_q == 2'd3);
  assign compute_end   = computing_q && unit_q == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || state_load || phase_end) begin
      computing_q     <= 1'b0;
      unit_q          <= '0;
      compute_group_q <= '0;
    end else begin
      if (compute_start) begin
        computing_q <= 1'b1;
        unit_q      <= '0;
      end else if (computing_q) begin
        unit_q <= unit_q + 2'd1;
        if (compute_end) begin
          computing_q <= 1'b0;
        end
      end
      if (compute_end) begin
        compute_group_q <= compute_group_q + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase control
  // ---------------------------------------------------------------------------

  assign phase_end = active_q && fetch_group_q[4] && !full_q && !pipeline_busy && !engine_writes_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q      <= 1'b0;
      update_mode_q <= 1'b0;
      present_q     <= 1'b0;
      base_q        <= '0;
      loaded_q      <= 1'b0;
    end else if (state_load) begin
      active_q      <= 1'b1;
      update_mode_q <= 1'b0;
      present_q     <= state_present;
      base_q        <= state_base;
      loaded_q      <= 1'b0;
    end else if (phase_end) begin
      if (update_mode_q) begin
        active_q <= 1'b0;
      end else begin
        update_mode_q <= 1'b1;
        loaded_q      <= 1'b1;
      end
    end
  end

  assign state_busy       = active_q;
  assign state_loaded     = loaded_q;
  assign state_head_ready = head_ready_q && hidden_words_q == 5'(HIDDEN_WORDS);

  // hidden-part words written so far in this frame
  always_ff @(posedge clk) begin
    if (rst || state_load) begin
      hidden_words_q <= '0;
    end else if (front_accept && front_hidden_q) begin
      hidden_words_q <= hidden_words_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand reads
  // ---------------------------------------------------------------------------

  logic [7:0] read_address;

  always_comb begin
    case (operand_q)
      OPERAND_HIDDEN: read_address = WORK_HIDDEN_PART + 8'(fetch_group_q[3:0]);
      OPERAND_INPUT:  read_address = WORK_INPUT_PART + 8'(fetch_group_q[3:0]);
      OPERAND_RESET:  read_address = WORK_RESET_GATE + 8'(fetch_group_q[3:1]);
      OPERAND_UPDATE: read_address = WORK_UPDATE_GATE + 8'(fetch_group_q[3:1]);
      default:        read_address = base_q + 8'(fetch_group_q[3:0]);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [63:0] hidden_word_q;
  logic [63:0] input_word_q;
  logic [63:0] reset_word_q;
  logic [63:0] update_word_q;
  logic [63:0] state_word_q;
  logic [63:0] operand_word [5];

  for (genvar operand = 0; operand < 5; operand++) begin : g_operand
    logic        operand_clk;
    logic [63:0] register_q;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (return2_valid_q && return2_operand_q == 3'(operand)),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      register_q <= state_read_data;
    end

    assign operand_word[operand] = register_q;
  end

  assign hidden_word_q = operand_word[OPERAND_HIDDEN];
  assign input_word_q  = operand_word[OPERAND_INPUT];
  assign reset_word_q  = operand_word[OPERAND_RESET];
  assign update_word_q = operand_word[OPERAND_UPDATE];
  assign state_word_q  = operand_word[OPERAND_STATE];

  // ---------------------------------------------------------------------------
  // Update pipeline
  // ---------------------------------------------------------------------------

  // Stage e0 picks one unit; e1 and e2 r * hn; e3 candidate pre-activation;
  // e4 tanh, or the old state itself while loading; e5 h - n; e6 and e7
  // z * (h - n); e8 h'. Each multiply takes two stages: partial products of
  // the low and high byte, then their sum, rounded by 8 bits.
  logic               e0_valid_q;
  logic signed [15:0] e0_hidden_q;
  logic signed [15:0] e0_input_q;
  logic        [7:0]  e0_reset_q;
  logic        [7:0]  e0_update_q;
  logic signed [15:0] e0_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= computing_q;
    end
  end

  always_ff @(posedge clk) begin
    e0_hidden_q <= hidden_word_q[16 * unit_q +: 16];
    e0_input_q  <= input_word_q[16 * unit_q +: 16];
    e0_reset_q  <= reset_word_q[8 * {compute_group_q[0], unit_q} +: 8];
    e0_update_q <= update_mode_q ? update_word_q[8 * {compute_group_q[0], unit_q} +: 8] : 8'd0;
    e0_state_q  <= present_q ? state_word_q[16 * unit_q +: 16] : 16'sd0;
  end

  logic               e1_valid_q;
  logic        [15:0] e1_low_q;
  logic signed [16:0] e1_high_q;
  logic               e1_negative_q;
  logic signed [15:0] e1_input_q;
  logic        [7:0]  e1_update_q;
  logic signed [15:0] e1_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= e0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e1_low_q      <= e0_reset_q * e0_hidden_q[7:0];
    e1_high_q     <= $signed({1'b0, e0_reset_q}) * $signed(e0_hidden_q[15:8]);
    e1_negative_q <= e0_hidden_q[15] && e0_reset_q != 8'd0;
    e1_input_q    <= e0_input_q;
    e1_update_q   <= e0_update_q;
    e1_state_q    <= e0_state_q;
  end

  logic               e2_valid_q;
  logic signed [16:0] e2_scaled_q;
  logic signed [15:0] e2_input_q;
  logic        [7:0]  e2_update_q;
  logic signed [15:0] e2_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= e1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e2_scaled_q <= e1_high_q + 17'(rounded_low(e1_low_q, e1_negative_q));
    e2_input_q  <= e1_input_q;
    e2_update_q <= e1_update_q;
    e2_state_q  <= e1_state_q;
  end

  logic               e3_valid_q;
  logic signed [15:0] e3_sum_q;
  logic        [7:0]  e3_update_q;
  logic signed [15:0] e3_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid_q <= 1'b0;
    end else begin
      e3_valid_q <= e2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e3_sum_q    <= sat16(48'(e2_input_q) + 48'(e2_scaled_q));
    e3_update_q <= e2_update_q;
    e3_state_q  <= e2_state_q;
  end

  logic               e4_valid_q;
  logic signed [15:0] e4_candidate_q;
  logic        [7:0]  e4_update_q;
  logic signed [15:0] e4_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid_q <= 1'b0;
    end else begin
      e4_valid_q <= e3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e4_candidate_q <= update_mode_q ? tanh_q15(e3_sum_q) : e3_state_q;
    e4_update_q    <= e3_update_q;
    e4_state_q     <= e3_state_q;
  end

  logic               e5_valid_q;
  logic signed [16:0] e5_difference_q;
  logic        [7:0]  e5_update_q;
  logic signed [15:0] e5_candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_valid_q <= 1'b0;
    end else begin
      e5_valid_q <= e4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e5_difference_q <= 17'(e4_state_q) - 17'(e4_candidate_q);
    e5_update_q     <= e4_update_q;
    e5_candidate_q  <= e4_candidate_q;
  end

  logic               e6_valid_q;
  logic        [15:0] e6_low_q;
  logic signed [17:0] e6_high_q;
  logic               e6_negative_q;
  logic signed [15:0] e6_candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e6_valid_q <= 1'b0;
    end else begin
      e6_valid_q <= e5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e6_low_q       <= e5_update_q * e5_difference_q[7:0];
    e6_high_q      <= $signed({1'b0, e5_update_q}) * $signed(e5_difference_q[16:8]);
    e6_negative_q  <= e5_difference_q[16] && e5_update_q != 8'd0;
    e6_candidate_q <= e5_candidate_q;
  end

  logic               e7_valid_q;
  logic signed [18:0] e7_scaled_q;
  logic signed [15:0] e7_candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e7_valid_q <= 1'b0;
    end else begin
      e7_valid_q <= e6_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e7_scaled_q    <= 19'(e6_high_q) + 19'(rounded_low(e6_low_q, e6_negative_q));
    e7_candidate_q <= e6_candidate_q;
  end

  logic               e8_valid_q;
  logic signed [15:0] e8_state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e8_valid_q <= 1'b0;
    end else begin
      e8_valid_q <= e7_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e8_state_q <= sat16(48'(e7_candidate_q) + 48'(e7_scaled_q));
  end

  assign pipeline_busy = computing_q || e0_valid_q || e1_valid_q || e2_valid_q || e3_valid_q
                      || e4_valid_q || e5_valid_q || e6_valid_q || e7_valid_q || e8_valid_q;

  // ---------------------------------------------------------------------------
  // State and h8 words
  // ---------------------------------------------------------------------------

  logic [1:0]  out_unit_q;
  logic [3:0]  out_group_q;
  logic        out_word_end;
  logic        out_pair_end;
  logic        out_clk;
  logic [47:0] state_pack_q;
  logic [55:0] narrow_pack_q;
  logic [7:0]  narrow_state;

  assign narrow_state = state_to_q7(e8_state_q);
  assign out_word_end = e8_valid_q && out_unit_q == 2'd3;
  assign out_pair_end = out_word_end && out_group_q[0];

  always_ff @(posedge clk) begin
    if (rst || state_load) begin
      out_unit_q  <= '0;
      out_group_q <= '0;
    end else if (e8_valid_q) begin
      out_unit_q <= out_unit_q + 2'd1;
      if (out_unit_q == 2'd3) begin
        out_group_q <= out_group_q + 4'd1;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (e8_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    state_pack_q  <= {e8_state_q, state_pack_q[47:16]};
    narrow_pack_q <= {narrow_state, narrow_pack_q[55:8]};
  end

  // ---------------------------------------------------------------------------
  // Engine writes
  // ---------------------------------------------------------------------------

  logic        state_write_load;
  logic        state_write_accept;
  logic        state_write_clk;
  logic        state_write_pending_q;
  logic [7:0]  state_write_address_q;
  logic [63:0] state_write_data_q;
  logic        narrow_write_accept;
  logic        narrow_write_clk;
  logic        narrow_write_pending_q;
  logic [7:0]  narrow_write_address_q;
  logic [63:0] narrow_write_data_q;

  assign state_write_load = out_word_end && update_mode_q;

  clock_gate u_state_write_gate (
    .clk         (clk),
    .enable      (state_write_load),
    .test_enable (scan_en),
    .gated_clk   (state_write_clk)
  );

  always_ff @(posedge state_write_clk) begin
    state_write_address_q <= base_q + 8'(out_group_q);
    state_write_data_q    <= {e8_state_q, state_pack_q};
  end

  clock_gate u_narrow_write_gate (
    .clk         (clk),
    .enable      (out_pair_end),
    .test_enable (scan_en),
    .gated_clk   (narrow_write_clk)
  );

  always_ff @(posedge narrow_write_clk) begin
    narrow_write_address_q <= (update_mode_q ? WORK_H8_NEW : WORK_H8) + 8'(out_group_q[3:1]);
    narrow_write_data_q    <= {narrow_state, narrow_pack_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_write_pending_q  <= 1'b0;
      narrow_write_pending_q <= 1'b0;
    end else begin
      if (state_write_load) begin
        state_write_pending_q <= 1'b1;
      end else if (state_write_accept) begin
        state_write_pending_q <= 1'b0;
      end
      if (out_pair_end) begin
        narrow_write_pending_q <= 1'b1;
      end else if (narrow_write_accept) begin
        narrow_write_pending_q <= 1'b0;
      end
    end
  end

  assign engine_writes_pending = state_write_pending_q || narrow_write_pending_q;

  // ---------------------------------------------------------------------------
  // State memory requests
  // ---------------------------------------------------------------------------

  // Front-end words go first, because the chain drains one result a cycle
  // and cannot wait; the engine then writes before it reads.
  assign front_accept        = act_accept && front_pending_q;
  assign state_write_accept  = act_accept && !front_pending_q && state_write_pending_q;
  assign narrow_write_accept = act_accept && !front_pending_q && !state_write_pending_q
                            && narrow_write_pending_q;
  assign engine_read_accept  = act_accept && !front_pending_q && !engine_writes_pending
                            && engine_read_req;

  assign act_req = front_pending_q || engine_writes_pending || engine_read_req;

  always_comb begin
    if (front_pending_q) begin
      act_write      = 1'b1;
      act_address    = front_address_q;
      act_write_data = front_data_q;
    end else if (state_write_pending_q) begin
      act_write      = 1'b1;
      act_address    = state_write_address_q;
      act_write_data = state_write_data_q;
    end else if (narrow_write_pending_q) begin
      act_write      = 1'b1;
      act_address    = narrow_write_address_q;
      act_write_data = narrow_write_data_q;
    end else begin
      act_write      = 1'b0;
      act_address    = read_address;
      act_write_data = front_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Head start
  // ---------------------------------------------------------------------------

  // h8 words of the new state written so far
  always_ff @(posedge clk) begin
    if (rst || state_load) begin
      narrow_words_q <= '0;
      head_ready_q   <= 1'b0;
    end else if (narrow_write_accept && update_mode_q) begin
      narrow_words_q <= narrow_words_q + 4'd1;
      if (narrow_words_q == 4'(HEAD_READY_WORDS - 1)) begin
        head_ready_q <= 1'b1;
      end
    end
  end

endmodule
