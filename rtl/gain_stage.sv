// =============================================================================
// gain_stage.sv
// Band gain interpolation and multiply for bins 32 to 255
// =============================================================================

module gain_stage
  import jaleo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         output_start,
  input  logic [1:0]   output_stream,

  input  logic         gain_valid,
  input  logic [4:0]   gain_index,
  input  logic [7:0]   gain_value,

  output logic         fb_req,
  output logic [7:0]   fb_address,
  input  logic         fb_grant,
  input  logic [127:0] fb_read_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_data
);

  localparam int FIRST_BEAT = DF_BINS / 2;
  localparam int FIRST_WORD = DF_BINS / 4;
  localparam int LAST_WORD  = BINS / 4 - 1;

  // ---------------------------------------------------------------------------
  // Interpolation table
  // ---------------------------------------------------------------------------

  // per beat: band, next band (band 31 repeats itself), alpha of both bins
  typedef logic [26*BEATS-1:0] interp_table_t;

  function automatic interp_table_t interp_entries();
    interp_table_t entries;
    int            band;
    logic [4:0]    next_band;
    for (int beat = 0; beat < BEATS; beat++) begin
      band          = band_of_bin(2 * beat);
      next_band     = 5'(band < BANDS - 1 ? band + 1 : band);
      entries[26*beat +: 26] = {5'(band), next_band, 8'(interp_alpha(2 * beat)), 8'(interp_alpha(2 * beat + 1))};
    end
    return entries;
  endfunction

  localparam interp_table_t INTERP = interp_entries();

  // ---------------------------------------------------------------------------
  // Band gains
  // ---------------------------------------------------------------------------

  // Gains arrive in index order and shift in from the top, so g[k] ends in
  // entry k. The next frame's gains come only after this frame's last beat.
  logic [7:0] gains [GAINS];
  logic       gains_clk;
  logic       gains_complete;
  logic       armed;
  logic       frame_start;
  logic [1:0] frame_stream;

  clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (gain_valid),
    .test_enable (scan_en),
    .gated_clk   (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    for (int index = 0; index < GAINS - 1; index++) begin
      gains[index] <= gains[index + 1];
    end
    gains[GAINS-1] <= gain_value;
  end

  assign frame_start = armed && gains_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed          <= 1'b0;
      gains_complete <= 1'b0;
    end else begin
      if (output_start) begin
        armed <= 1'b1;
      end else if (frame_start) begin
        armed <= 1'b0;
      end
      if (gain_valid && gain_index == 5'(GAINS - 1)) begin
        gains_complete <= 1'b1;
      end else if (frame_start) begin
        gains_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      frame_stream <= output_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain interpolation pipeline
  // ---------------------------------------------------------------------------

  logic        generating;
  logic [6:0]  gain_beat;
  logic        interp_take;

  // band gains and weights
  logic        band_valid;
  logic        band_ready;
  logic        band_load;
  logic        band_clk;
  logic [7:0]  band_gain;
  logic [7:0]  next_gain;
  logic [7:0]  band_alpha_low;
  logic [7:0]  band_alpha_high;
  logic [25:0] interp_entry;

  // weighted gains
  logic        slope_valid;
  logic        slope_ready;
  logic        slope_load;
  logic        slope_clk;
  logic [7:0]  slope_base;
  logic [15:0] slope_low_next;
  logic [15:0] slope_low_band;
  logic [15:0] slope_high_next;
  logic [15:0] slope_high_band;

  // interpolated gains
  logic        interp_valid;
  logic        interp_ready;
  logic        interp_load;
  logic        interp_clk;
  logic [7:0]  interp_low;
  logic [7:0]  interp_high;

  assign interp_entry = INTERP[26*gain_beat +: 26];

  assign interp_ready = !interp_valid || interp_take;
  assign interp_load  = slope_valid && interp_ready;
  assign slope_ready  = !slope_valid || interp_ready;
  assign slope_load   = band_valid && slope_ready;
  assign band_ready   = !band_valid || slope_ready;
  assign band_load    = generating && band_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      generating   <= 1'b0;
      gain_beat    <= 7'd0;
      band_valid   <= 1'b0;
      slope_valid  <= 1'b0;
      interp_valid <= 1'b0;
    end else begin
      if (frame_start) begin
        generating <= 1'b1;
        gain_beat  <= 7'(FIRST_BEAT);
      end else if (band_load) begin
        generating <= gain_beat != 7'(BEATS - 1);
        gain_beat  <= gain_beat + 7'd1;
      end
      band_valid   <= band_load || (band_valid && !slope_ready);
      slope_valid  <= slope_load || (slope_valid && !interp_ready);
      interp_valid <= interp_load || (interp_valid && !interp_take);
    end
  end

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_load),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_gain       <= gains[interp_entry[25:21]];
    next_gain       <= gains[interp_entry[20:16]];
    band_alpha_low  <= interp_entry[15:8];
    band_alpha_high <= interp_entry[7:0];
  end

  // g[k] * (256 - alpha) + g[k+1] * alpha is g[k] * 256 + g[k+1] * alpha - g[k] * alpha
  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_load),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope_base      <= band_gain;
    slope_low_next  <= 16'(next_gain) * 16'(band_alpha_low);
    slope_low_band  <= 16'(band_gain) * 16'(band_alpha_low);
    slope_high_next <= 16'(next_gain) * 16'(band_alpha_high);
    slope_high_band <= 16'(band_gain) * 16'(band_alpha_high);
  end

  // The interpolated sum is never negative, so rounding adds 128.
  function automatic logic [7:0] interp_round(input logic [7:0] base, input logic [15:0] next_part, input logic [15:0] band_part);
    logic [17:0] sum;
    sum = {2'b00, base, 8'h80} + 18'(next_part) - 18'(band_part);
    return sum[15:8];
  endfunction

  clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (interp_load),
    .test_enable (scan_en),
    .gated_clk   (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    interp_low  <= interp_round(slope_base, slope_low_next, slope_low_band);
    interp_high <= interp_round(slope_base, slope_high_next, slope_high_band);
  end

  // ---------------------------------------------------------------------------
  // Frame buffer words
  // ---------------------------------------------------------------------------

  logic         fetching;
  logic [5:0]   fetch_word;
  logic         fetch_raise;
  logic [1:0]   words_reserved;
  logic         fb_capture;
  logic         word_pop;
  logic         word_write_pointer;
  logic         word_read_pointer;
  logic         word_half;
  logic [1:0]   word_valid;
  logic [127:0] word_entry [2];
  logic [63:0]  word_beat;
  logic         word_available;

  // a word freed in this cycle already counts as room
  assign fetch_raise = fetching
                    && (!fb_req || fb_grant)
                    && !(fb_grant && fetch_word == 6'(LAST_WORD))
                    && (words_reserved - 2'(word_pop)) < 2'd2;

  assign fb_address     = {frame_stream, fetch_word};
  assign word_available = word_valid[word_read_pointer];
  assign word_beat      = word_half ? word_entry[word_read_pointer][127:64] : word_entry[word_read_pointer][63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching       <= 1'b0;
      fetch_word     <= 6'd0;
      fb_req         <= 1'b0;
      words_reserved <= 2'd0;
      fb_capture     <= 1'b0;
    end else begin
      if (frame_start) begin
        fetching   <= 1'b1;
        fetch_word <= 6'(FIRST_WORD);
      end else if (fb_grant) begin
        fetching   <= fetch_word != 6'(LAST_WORD);
        fetch_word <= fetch_word + 6'd1;
      end
      fb_req         <= fetch_raise || (fb_req && !fb_grant);
      words_reserved <= words_reserved + 2'(fetch_raise) - 2'(word_pop);
      fb_capture     <= fb_grant;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_word_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fb_capture && word_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= fb_read_data;
    end

    assign word_entry[entry] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write_pointer <= 1'b0;
      word_read_pointer  <= 1'b0;
      word_half          <= 1'b0;
      word_valid         <= 2'b00;
    end else begin
      if (fb_capture) begin
        word_write_pointer             <= !word_write_pointer;
        word_valid[word_write_pointer] <= 1'b1;
      end
      if (word_pop) begin
        word_read_pointer             <= !word_read_pointer;
        word_valid[word_read_pointer] <= 1'b0;
      end
      if (interp_take) begin
        word_half <= !word_half;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin multiply
  // ---------------------------------------------------------------------------

  // beat and its gains
  logic               select_valid;
  logic               select_ready;
  logic               select_clk;
  logic [63:0]        select_beat;
  logic [7:0]         select_gain_low;
  logic [7:0]         select_gain_high;

  // partial products
  logic               product_valid;
  logic               product_ready;
  logic               product_load;
  logic               product_clk;
  logic [3:0]         product_negative;
  logic signed [15:0] product_high [4];
  logic [15:0]        product_low  [4];

  logic               out_load;
  logic               out_clk;

  assign out_load      = product_valid && (!beat_valid || beat_ready);
  assign product_ready = !product_valid || !beat_valid || beat_ready;
  assign product_load  = select_valid && product_ready;
  assign select_ready  = !select_valid || product_ready;
  assign interp_take   = interp_valid && word_available && select_ready;
  assign word_pop      = interp_take && word_half;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (interp_take),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_beat      <= word_beat;
    select_gain_low  <= interp_low;
    select_gain_high <= interp_high;
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // first multiplier stage: high and low bytes of each part times the gain
  always_ff @(posedge product_clk) begin
    for (int part = 0; part < 4; part++) begin
      product_negative[part] <= select_beat[16*part + 15];
      product_high[part]     <= 16'($signed(select_beat[16*part + 8 +: 8]) * $signed({1'b0, part < 2 ? select_gain_low : select_gain_high}));
      product_low[part]      <= 16'(select_beat[16*part +: 8]) * 16'(part < 2 ? select_gain_low : select_gain_high);
    end
  end

  // Half away from zero by 8 bits is (v + 127) >> 8 for a negative product.
  // The gain is below 1, so the result never needs saturation.
  function automatic logic [15:0] product_round(input logic signed [15:0] high, input logic [15:0] low, input logic negative);
    logic signed [23:0] sum;
    sum = (24'(high) <<< 8) + 24'(low) + (negative ? 24'sd127 : 24'sd128);
    return sum[23:8];
  endfunction

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // second multiplier stage and rounding
  always_ff @(posedge out_clk) begin
    for (int part = 0; part < 4; part++) begin
      beat_data[16*part +: 16] <= product_round(product_high[part], product_low[part], product_negative[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      select_valid  <= interp_take || (select_valid && !product_ready);
      product_valid <= product_load || (product_valid && !product_ready);
      beat_valid    <= out_load || (beat_valid && !beat_ready);
    end
  end

endmodule
