// =============================================================================
// feature_stage.sv
// Band log powers and normalized spectra of each frame
// =============================================================================

module feature_stage
  import jaleo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [6:0]   beat_index,
  input  logic [1:0]   beat_stream,
  input  logic         frame_abort,

  output logic         fb_req,
  output logic [7:0]   fb_address,
  input  logic         fb_grant,
  input  logic [127:0] fb_read_data,

  output logic         feature_write_req,
  output logic [7:0]   feature_write_address,
  output logic [63:0]  feature_write_data,
  input  logic         feature_write_grant,

  output logic         frame_ready,
  output logic [1:0]   frame_ready_stream
);

  localparam int NORM_BEATS   = DF_BINS / 2;
  localparam int NORM_WORDS   = DF_BINS / 4;
  localparam int LOG_WORDS    = BANDS / 8;
  localparam int QUEUE_DEPTH  = 4;

  // ---------------------------------------------------------------------------
  // Band table
  // ---------------------------------------------------------------------------

  // per beat: band, first beat of its band, last beat of its band
  typedef logic [7*BEATS-1:0] band_table_t;

  function automatic band_table_t band_entries();
    band_table_t entries;
    int          band;
    for (int beat = 0; beat < BEATS; beat++) begin
      band          = band_of_bin(2 * beat);
      entries[7*beat +: 7] = {5'(band), band_edge(band) == 2 * beat, band_edge(band + 1) == 2 * beat + 2};
    end
    return entries;
  endfunction

  localparam band_table_t BAND = band_entries();

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // L = 4m + f from the leading one m and the two bits below it, less 64.
  // E is below 2^36, so the feature lies in -64 to 79 and needs no clamp.
  function automatic logic [7:0] log_feature(input logic [39:0] energy);
    logic [39:0] above;
    logic [5:0]  msb;
    logic [1:0]  fraction;
    logic        lead;
    above[39] = 1'b0;
    for (int bit_index = 38; bit_index >= 0; bit_index--) begin
      above[bit_index] = above[bit_index + 1] | energy[bit_index + 1];
    end
    lead     = energy[1] && !above[1];
    msb      = {5'd0, lead};
    fraction = {lead && energy[0], 1'b0};
    for (int bit_index = 2; bit_index < 40; bit_index++) begin
      lead     = energy[bit_index] && !above[bit_index];
      msb      = msb | ({6{lead}} & 6'(bit_index));
      fraction = fraction | ({2{lead}} & energy[bit_index - 1 -: 2]);
    end
    return {msb, fraction} - 8'd64;
  endfunction

  // sat8(round_shift(value, shift)) with the rounding bias chosen per sign
  function automatic logic [7:0] normalize(input logic signed [15:0] value,
                                           input logic [3:0]         shift,
                                           input logic [8:0]         bias_positive,
                                           input logic [8:0]         bias_negative);
    logic signed [16:0] biased;
    logic signed [16:0] shifted;
    biased  = 17'(value) + $signed({8'd0, value[15] ? bias_negative : bias_positive});
    shifted = biased >>> shift;
    if (shifted > 17'sd127) begin
      return 8'h7f;
    end
    if (shifted < -17'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Frame tags
  // ---------------------------------------------------------------------------

  // A frame keeps its tag from first beat to last write. The tag moves on only
  // when a frame is complete, so a dropped frame gives its tag to the next one.
  logic receive_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_tag <= 1'b0;
    end else if (beat_valid && beat_index == 7'(BEATS - 1)) begin
      receive_tag <= !receive_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Block maximum of bins 0 to 31
  // ---------------------------------------------------------------------------

  logic [15:0] beat_magnitude;
  logic [15:0] peak;
  logic        peak_clk;

  always_comb begin
    beat_magnitude = 16'd0;
    for (int part = 0; part < 4; part++) begin
      beat_magnitude = beat_magnitude | (beat_data[16*part + 15] ? -beat_data[16*part +: 16] : beat_data[16*part +: 16]);
    end
  end

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index < 7'(NORM_BEATS)),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // The bit length of the maximum equals that of the OR of all magnitudes.
  always_ff @(posedge peak_clk) begin
    peak <= beat_index == 7'd0 ? beat_magnitude : peak | beat_magnitude;
  end

  // ---------------------------------------------------------------------------
  // Bin powers
  // ---------------------------------------------------------------------------

  // partial squares, first multiplier stage
  logic              square_valid;
  logic              square_abort;
  logic              square_tag;
  logic [1:0]        square_stream;
  logic [6:0]        square_index;
  logic [14:0]       square_high [4];
  logic signed [15:0] square_cross [4];
  logic [15:0]       square_low  [4];
  logic              square_clk;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (beat_valid || frame_abort),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_tag    <= receive_tag;
    square_stream <= beat_stream;
    square_index  <= beat_index;
    for (int part = 0; part < 4; part++) begin
      square_high[part]  <= 15'($signed(beat_data[16*part + 8 +: 8]) * $signed(beat_data[16*part + 8 +: 8]));
      square_cross[part] <= 16'($signed(beat_data[16*part + 8 +: 8]) * $signed({1'b0, beat_data[16*part +: 8]}));
      square_low[part]   <= beat_data[16*part +: 8] * beat_data[16*part +: 8];
    end
  end

  // part squares, second multiplier stage
  logic              part_valid;
  logic              part_abort;
  logic              part_tag;
  logic [1:0]        part_stream;
  logic [6:0]        part_index;
  logic [30:0]       part_square [4];
  logic              part_clk;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (square_valid || square_abort),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_tag    <= square_tag;
    part_stream <= square_stream;
    part_index  <= square_index;
    for (int part = 0; part < 4; part++) begin
      part_square[part] <= 31'((32'(square_high[part]) << 16) + (32'(square_cross[part]) << 9) + 32'(square_low[part]));
    end
  end

  // beat power
  logic              power_valid;
  logic              power_abort;
  logic              power_tag;
  logic [1:0]        power_stream;
  logic [6:0]        power_index;
  logic [32:0]       power;
  logic              power_clk;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (part_valid || part_abort),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_tag    <= part_tag;
    power_stream <= part_stream;
    power_index  <= part_index;
    power        <= (33'(part_square[0]) + 33'(part_square[1])) + (33'(part_square[2]) + 33'(part_square[3]));
  end

  // band energy
  logic              energy_valid;
  logic              energy_abort;
  logic              energy_tag;
  logic [1:0]        energy_stream;
  logic              energy_last;
  logic              energy_final;
  logic [4:0]        energy_band;
  logic [39:0]       energy;
  logic              energy_clk;
  logic              energy_info_clk;
  logic [6:0]        power_entry;

  assign power_entry = BAND[7*power_index +: 7];

  clock_gate u_energy_info_gate (
    .clk         (clk),
    .enable      (power_valid || power_abort),
    .test_enable (scan_en),
    .gated_clk   (energy_info_clk)
  );

  always_ff @(posedge energy_info_clk) begin
    energy_tag    <= power_tag;
    energy_stream <= power_stream;
    energy_band   <= power_entry[6:2];
    energy_last   <= power_entry[0];
    energy_final  <= power_index == 7'(BEATS - 1);
  end

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= power_entry[1] ? 40'(power) : energy + 40'(power);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_abort <= 1'b0;
      part_valid   <= 1'b0;
      part_abort   <= 1'b0;
      power_valid  <= 1'b0;
      power_abort  <= 1'b0;
      energy_valid <= 1'b0;
      energy_abort <= 1'b0;
    end else begin
      square_valid <= beat_valid;
      square_abort <= frame_abort;
      part_valid   <= square_valid;
      part_abort   <= square_abort;
      power_valid  <= part_valid;
      power_abort  <= part_abort;
      energy_valid <= power_valid;
      energy_abort <= power_abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Log features
  // ---------------------------------------------------------------------------

  logic        log_push;
  logic [7:0]  log_byte;
  logic [55:0] log_bytes;
  logic        log_bytes_clk;
  logic        abort;
  logic        abort_tag;

  assign log_byte  = log_feature(energy);
  assign log_push  = energy_valid && energy_last && energy_band[2:0] == 3'd7;
  assign abort     = energy_abort;
  assign abort_tag = energy_tag;

  // bands complete in order, so the bytes of a word shift in from the top
  clock_gate u_log_bytes_gate (
    .clk         (clk),
    .enable      (energy_valid && energy_last),
    .test_enable (scan_en),
    .gated_clk   (log_bytes_clk)
  );

  always_ff @(posedge log_bytes_clk) begin
    log_bytes <= {log_byte, log_bytes[55:8]};
  end

  // ---------------------------------------------------------------------------
  // Normalized spectra
  // ---------------------------------------------------------------------------

  logic         norm_start;
  logic         pending_valid;
  logic         pending_tag;
  logic [1:0]   pending_stream;
  logic [3:0]   pending_shift;
  logic         pending_clk;
  logic         pending_cancel;
  logic         norm_load;
  logic         norm_active;
  logic         norm_cancel;
  logic         norm_tag;
  logic [1:0]   norm_stream;
  logic [3:0]   norm_shift;
  logic [8:0]   norm_bias_positive;
  logic [8:0]   norm_bias_negative;
  logic         norm_setup_clk;
  logic [2:0]   norm_word;
  logic         norm_capture;
  logic         norm_loaded;
  logic [127:0] norm_bins;
  logic         norm_bins_clk;
  logic         norm_push;
  logic         norm_finish;
  logic [63:0]  norm_features;
  logic [4:0]   peak_length;
  logic [3:0]   peak_shift;

  // beat 15 has reached the peak register
  assign norm_start     = square_valid && square_index == 7'(NORM_BEATS - 1);
  assign norm_cancel    = abort && norm_active && norm_tag == abort_tag;
  assign pending_cancel = abort && pending_valid && pending_tag == abort_tag;
  assign norm_finish    = norm_push && norm_word == 3'(NORM_WORDS - 1);
  assign norm_load      = pending_valid && !pending_cancel && (!norm_active || norm_cancel || norm_finish);

  always_comb begin
    peak_length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (peak[bit_index]) begin
        peak_length = 5'(bit_index + 1);
      end
    end
    peak_shift = peak_length > 5'd7 ? 4'(peak_length - 5'd7) : 4'd0;
  end

  // A frame's normalization may wait here while the previous frame's words
  // are still being written.
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (norm_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag    <= square_tag;
    pending_stream <= square_stream;
    pending_shift  <= peak_shift;
  end

  clock_gate u_norm_setup_gate (
    .clk         (clk),
    .enable      (norm_load),
    .test_enable (scan_en),
    .gated_clk   (norm_setup_clk)
  );

  always_ff @(posedge norm_setup_clk) begin
    norm_tag           <= pending_tag;
    norm_stream        <= pending_stream;
    norm_shift         <= pending_shift;
    norm_bias_positive <= pending_shift == 4'd0 ? 9'd0 : 9'd1 << (pending_shift - 4'd1);
    norm_bias_negative <= pending_shift == 4'd0 ? 9'd0 : (9'd1 << (pending_shift - 4'd1)) - 9'd1;
  end

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      norm_features[8*part +: 8] = normalize(norm_bins[16*part +: 16], norm_shift, norm_bias_positive, norm_bias_negative);
    end
  end

  // one word at a time, and a queue entry is always left for the log words
  logic [2:0] queue_count;

  assign norm_push  = norm_loaded && !log_push && !norm_cancel && queue_count < 3'(QUEUE_DEPTH - 1);
  assign fb_address = {norm_stream, 3'd0, norm_word};

  // The read request is withdrawn when the frame is dropped; the frame buffer
  // arbiter keeps no state, so that is safe.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      norm_active   <= 1'b0;
      norm_word     <= 3'd0;
      fb_req        <= 1'b0;
      norm_capture  <= 1'b0;
      norm_loaded   <= 1'b0;
    end else begin
      if (norm_start) begin
        pending_valid <= 1'b1;
      end else if (norm_load || pending_cancel) begin
        pending_valid <= 1'b0;
      end
      norm_capture <= fb_grant && norm_active && !norm_cancel;
      if (norm_load) begin
        norm_active <= 1'b1;
        norm_word   <= 3'd0;
        fb_req      <= 1'b1;
        norm_loaded <= 1'b0;
      end else if (norm_cancel) begin
        norm_active <= 1'b0;
        fb_req      <= 1'b0;
        norm_loaded <= 1'b0;
      end else begin
        if (fb_grant) begin
          fb_req <= 1'b0;
        end
        if (norm_capture) begin
          norm_loaded <= 1'b1;
        end
        if (norm_push) begin
          norm_loaded <= 1'b0;
          norm_word   <= norm_word + 3'd1;
          if (norm_finish) begin
            norm_active <= 1'b0;
          end else begin
            fb_req <= 1'b1;
          end
        end
      end
    end
  end

  clock_gate u_norm_bins_gate (
    .clk         (clk),
    .enable      (norm_capture),
    .test_enable (scan_en),
    .gated_clk   (norm_bins_clk)
  );

  always_ff @(posedge norm_bins_clk) begin
    norm_bins <= fb_read_data;
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);

  logic                     queue_push;
  logic                     queue_pop;
  logic [7:0]               queue_push_address;
  logic [63:0]              queue_push_data;
  logic                     queue_push_tag;
  logic [QUEUE_POINTER-1:0] queue_write_pointer;
  logic [QUEUE_POINTER-1:0] queue_read_pointer;
  logic [7:0]               queue_address [QUEUE_DEPTH];
  logic [63:0]              queue_data    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_tag;
  logic [QUEUE_DEPTH-1:0]   queue_live;
  logic                     request_held;
  logic                     head_live;
  logic                     head_tag;
  logic [7:0]               feature_base;

  assign queue_push = log_push || norm_push;

  always_comb begin
    if (log_push) begin
      feature_base       = 8'(STATE_FEATURE_BASE) + 8'(FEATURE_WORDS) * 8'(energy_stream);
      queue_push_address = feature_base + 8'(energy_band[4:3]);
      queue_push_data    = {log_byte, log_bytes};
      queue_push_tag     = energy_tag;
    end else begin
      feature_base       = 8'(STATE_FEATURE_BASE) + 8'(FEATURE_WORDS) * 8'(norm_stream);
      queue_push_address = feature_base + 8'(LOG_WORDS) + 8'(norm_word);
      queue_push_data    = norm_features;
      queue_push_tag     = norm_tag;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write_pointer == QUEUE_POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  entry_address;
    logic [63:0] entry_data;
    logic        entry_tag;

    always_ff @(posedge entry_clk) begin
      entry_address <= queue_push_address;
      entry_data    <= queue_push_data;
      entry_tag     <= queue_push_tag;
    end

    assign queue_address[entry] = entry_address;
    assign queue_data[entry]    = entry_data;
    assign queue_tag[entry]     = entry_tag;
  end

  // A dropped frame's entries stay in the queue but are not written, except
  // one whose request is already out; that one completes and is not counted.
  assign head_live             = queue_live[queue_read_pointer];
  assign head_tag              = queue_tag[queue_read_pointer];
  assign feature_write_req     = queue_count != 3'd0 && (head_live || request_held);
  assign feature_write_address = queue_address[queue_read_pointer];
  assign feature_write_data    = queue_data[queue_read_pointer];
  assign queue_pop             = feature_write_grant || (queue_count != 3'd0 && !head_live && !request_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= 3'd0;
      queue_live          <= '0;
      request_held        <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count  <= queue_count + 3'(queue_push) - 3'(queue_pop);
      request_held <= feature_write_req && !feature_write_grant;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_pop && queue_read_pointer == QUEUE_POINTER'(entry)) begin
          queue_live[entry] <= 1'b0;
        end
        if (abort && queue_tag[entry] == abort_tag) begin
          queue_live[entry] <= 1'b0;
        end
        if (queue_push && queue_write_pointer == QUEUE_POINTER'(entry)) begin
          queue_live[entry] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame completion
  // ---------------------------------------------------------------------------

  logic [3:0] words_written [2];
  logic [1:0] finishing;
  logic [1:0] finish_stream [2];
  logic       ready_tag;
  logic       ready_now;

  assign ready_now = (finishing[0] && words_written[0] == 4'(FEATURE_WORDS))
                  || (finishing[1] && words_written[1] == 4'(FEATURE_WORDS));
  assign ready_tag = !(finishing[0] && words_written[0] == 4'(FEATURE_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      words_written[0] <= 4'd0;
      words_written[1] <= 4'd0;
      finishing        <= 2'b00;
      frame_ready      <= 1'b0;
    end else begin
      frame_ready <= ready_now;
      for (int tag = 0; tag < 2; tag++) begin
        if (feature_write_grant && head_live && head_tag == 1'(tag)) begin
          words_written[tag] <= words_written[tag] + 4'd1;
        end
        if ((ready_now && ready_tag == 1'(tag)) || (abort && abort_tag == 1'(tag))) begin
          words_written[tag] <= 4'd0;
          finishing[tag]     <= 1'b0;
        end
        if (energy_valid && energy_final && energy_tag == 1'(tag)) begin
          finishing[tag] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 2; tag++) begin
      if (energy_valid && energy_final && energy_tag == 1'(tag)) begin
        finish_stream[tag] <= energy_stream;
      end
    end
    if (ready_now) begin
      frame_ready_stream <= finish_stream[ready_tag];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Both fail only when feature writes wait for their grant about five cycles
  // or more on average while frames arrive back to back.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(log_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop))
        else $error("feature write queue overflow");
      assert (!(norm_start && pending_valid && !norm_load))
        else $error("normalization start lost");
    end
  end

endmodule
