// =============================================================================
// stream_in.sv
// Input stream receiver, framing checks and frame buffer port
// =============================================================================

module stream_in
  import jaleo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic [6:0]   beat_index,
  output logic [1:0]   beat_stream,
  output logic         frame_abort,
  output logic [3:0]   frame_error,
  output logic [3:0]   slot_busy,
  input  logic         frame_done,
  input  logic [1:0]   frame_done_stream,

  output logic         fb_enable,
  output logic         fb_write,
  output logic [7:0]   fb_address,
  output logic [127:0] fb_write_data,
  input  logic         feature_fb_req,
  input  logic [7:0]   feature_fb_address,
  output logic         feature_fb_grant,
  input  logic         df_fb_req,
  input  logic [7:0]   df_fb_address,
  output logic         df_fb_grant,
  input  logic         gain_fb_req,
  input  logic [7:0]   gain_fb_address,
  output logic         gain_fb_grant
);

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic        input_ready;
  logic        accept;

  logic        head_valid;
  logic [63:0] head_data;
  logic [1:0]  head_user;
  logic        head_last;
  logic        head_load;
  logic        head_take;
  logic        head_clk;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        skid_load;
  logic        skid_clk;

  logic        head_valid_next;
  logic        skid_valid_next;

  // The reset asserts asynchronously, so it also gates the port directly: no
  // beat can be taken at the first clock edge of a reset.
  assign s_axis_tready = input_ready && !rst;
  assign accept        = s_axis_tvalid && input_ready;

  assign head_load       = (!head_valid || head_take) && (skid_valid || accept);
  assign skid_load       = accept && (skid_valid || (head_valid && !head_take));
  assign head_valid_next = head_load || (head_valid && !head_take);
  assign skid_valid_next = skid_load || (skid_valid && !head_load);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : s_axis_tdata;
    head_user <= skid_valid ? skid_user : s_axis_tuser;
    head_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // ---------------------------------------------------------------------------
  // Framing checks
  // ---------------------------------------------------------------------------

  logic       receiving;
  logic       discarding;
  logic [1:0] frame_stream;
  logic [6:0] beat_count;

  logic       can_start;
  logic       frame_beat;
  logic [1:0] active_stream;
  logic [6:0] active_count;
  logic       user_error;
  logic       last_error;
  logic       drop;
  logic       good;

  logic       receiving_next;
  logic       discarding_next;

  assign can_start     = run && !slot_busy[head_user];
  assign head_take     = head_valid && (receiving || discarding || can_start);
  assign frame_beat    = head_take && !discarding;
  assign active_stream = receiving ? frame_stream : head_user;
  assign active_count  = receiving ? beat_count : 7'd0;
  assign user_error    = receiving && (head_user != frame_stream);
  assign last_error    = head_last != (active_count == 7'd127);
  assign drop          = frame_beat && (user_error || last_error);
  assign good          = frame_beat && !drop;

  always_comb begin
    receiving_next  = receiving;
    discarding_next = discarding;
    if (good) begin
      receiving_next = active_count != 7'd127;
    end
    if (drop) begin
      receiving_next  = 1'b0;
      discarding_next = !head_last;
    end
    if (head_take && discarding && head_last) begin
      discarding_next = 1'b0;
    end
  end

  // Ready is registered, so it looks ahead at the buffer fill. With run low no
  // first beat is taken, but a frame already started is still received.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      receiving   <= 1'b0;
      discarding  <= 1'b0;
      beat_count  <= 7'd0;
    end else begin
      input_ready <= !skid_valid_next && (run || ((receiving_next || discarding_next) && !head_valid_next));
      head_valid  <= head_valid_next;
      skid_valid  <= skid_valid_next;
      receiving   <= receiving_next;
      discarding  <= discarding_next;
      if (good) begin
        beat_count <= active_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (good && !receiving) begin
      frame_stream <= head_user;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy   <= 4'd0;
      beat_valid  <= 1'b0;
      frame_abort <= 1'b0;
      frame_error <= 4'd0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (good && !receiving && head_user == 2'(stream)) begin
          slot_busy[stream] <= 1'b1;
        end
        if (drop && active_stream == 2'(stream)) begin
          slot_busy[stream] <= 1'b0;
        end
        if (frame_done && frame_done_stream == 2'(stream)) begin
          slot_busy[stream] <= 1'b0;
        end
        frame_error[stream] <= drop && active_stream == 2'(stream);
      end
      beat_valid  <= good;
      frame_abort <= drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat to the feature stage
  // ---------------------------------------------------------------------------

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (good),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data   <= head_data;
    beat_index  <= active_count;
    beat_stream <= active_stream;
  end

  // ---------------------------------------------------------------------------
  // Frame buffer port
  // ---------------------------------------------------------------------------

  logic        low_half_load;
  logic        low_half_clk;
  logic [63:0] low_half;

  assign low_half_load = beat_valid && !beat_index[0];

  clock_gate u_low_half_gate (
    .clk         (clk),
    .enable      (low_half_load),
    .test_enable (scan_en),
    .gated_clk   (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= beat_data;
  end

  // fixed priority: input write, gain reads, deep-filter reads, feature reads
  assign fb_write         = beat_valid && beat_index[0];
  assign gain_fb_grant    = gain_fb_req && !fb_write;
  assign df_fb_grant      = df_fb_req && !fb_write && !gain_fb_req;
  assign feature_fb_grant = feature_fb_req && !fb_write && !gain_fb_req && !df_fb_req;
  assign fb_enable        = fb_write || gain_fb_req || df_fb_req || feature_fb_req;
  assign fb_write_data    = {beat_data, low_half};

  always_comb begin
    if (fb_write) begin
      fb_address = {beat_stream, beat_index[6:1]};
    end else if (gain_fb_req) begin
      fb_address = gain_fb_address;
    end else if (df_fb_req) begin
      fb_address = df_fb_address;
    end else if (feature_fb_req) begin
      fb_address = feature_fb_address;
    end else begin
      fb_address = 8'd0;
    end
  end

endmodule
