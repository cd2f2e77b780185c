// =============================================================================
// deep_filter.sv
// Order-5 complex deep filter on bins 0 to 31
// =============================================================================

module deep_filter
  import jaleo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         output_start,
  input  logic [1:0]   output_stream,
  input  logic [2:0]   output_history,

  input  logic         tap_valid,
  input  logic [7:0]   tap_value,
  output logic         tap_release,

  output logic         fb_req,
  output logic [7:0]   fb_address,
  input  logic         fb_grant,
  input  logic [127:0] fb_read_data,

  output logic         history_enable,
  output logic         history_write,
  output logic [5:0]   history_address,
  output logic [255:0] history_write_data,
  input  logic [255:0] history_read_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_data
);

  localparam int TAP_ENTRIES  = LANES + 8;
  localparam int TAP_POINTER  = $clog2(TAP_ENTRIES);
  localparam int PAIRS        = DF_BINS / 2;
  localparam int OUT_ENTRIES  = 2;

  // ---------------------------------------------------------------------------
  // Tap buffer
  // ---------------------------------------------------------------------------

  // Taps pair up into complex entries, so LANES + 8 entries hold the
  // 2 * LANES + 16 taps that the sequencer counts on.
  logic                   tap_odd;
  logic                   tap_push;
  logic                   tap_pop;
  logic [7:0]             tap_real;
  logic                   tap_real_clk;
  logic [TAP_POINTER-1:0] tap_write_pointer;
  logic [TAP_POINTER-1:0] tap_read_pointer;
  logic [TAP_POINTER:0]   tap_count;
  logic [15:0]            tap_entry [TAP_ENTRIES];
  logic [15:0]            tap_head;

  assign tap_push = tap_valid && tap_odd;
  assign tap_head = tap_entry[tap_read_pointer];

  clock_gate u_tap_real_gate (
    .clk         (clk),
    .enable      (tap_valid && !tap_odd),
    .test_enable (scan_en),
    .gated_clk   (tap_real_clk)
  );

  always_ff @(posedge tap_real_clk) begin
    tap_real <= tap_value;
  end

  for (genvar entry = 0; entry < TAP_ENTRIES; entry++) begin : g_tap_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tap_push && tap_write_pointer == TAP_POINTER'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= {tap_value, tap_real};
    end

    assign tap_entry[entry] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_odd           <= 1'b0;
      tap_write_pointer <= '0;
      tap_read_pointer  <= '0;
      tap_count         <= '0;
    end else begin
      if (output_start) begin
        tap_odd <= 1'b0;
      end else if (tap_valid) begin
        tap_odd <= !tap_odd;
      end
      if (tap_push) begin
        tap_write_pointer <= tap_write_pointer == TAP_POINTER'(TAP_ENTRIES - 1) ? '0 : tap_write_pointer + 1'b1;
      end
      if (tap_pop) begin
        tap_read_pointer <= tap_read_pointer == TAP_POINTER'(TAP_ENTRIES - 1) ? '0 : tap_read_pointer + 1'b1;
      end
      tap_count <= tap_count + (TAP_POINTER + 1)'(tap_push) - (TAP_POINTER + 1)'(tap_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Bin pair fetch
  // ---------------------------------------------------------------------------

  logic         active;
  logic [1:0]   frame_stream;
  logic [2:0]   history_depth;
  logic [3:0]   pair;
  logic         history_read;
  logic         history_capture;
  logic         history_loaded;
  logic         fb_capture;
  logic         fb_loaded;
  logic         written_back;
  logic         pair_ready;
  logic         pair_done;

  logic [255:0] past_bins;
  logic [63:0]  current_bins;
  logic         past_clk;
  logic         current_clk;

  assign pair_ready = history_loaded && fb_loaded;

  always_ff @(posedge clk) begin
    if (output_start) begin
      frame_stream  <= output_stream;
      history_depth <= output_history;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      pair            <= 4'd0;
      history_read    <= 1'b0;
      history_capture <= 1'b0;
      history_loaded  <= 1'b0;
      fb_req          <= 1'b0;
      fb_capture      <= 1'b0;
      fb_loaded       <= 1'b0;
      written_back    <= 1'b0;
    end else begin
      history_read    <= 1'b0;
      history_capture <= history_read;
      fb_capture      <= fb_grant;
      if (history_capture) begin
        history_loaded <= 1'b1;
      end
      if (fb_grant) begin
        fb_req <= 1'b0;
      end
      if (fb_capture) begin
        fb_loaded <= 1'b1;
      end
      if (pair_ready) begin
        written_back <= 1'b1;
      end
      if (output_start) begin
        active       <= 1'b1;
        pair         <= 4'd0;
        history_read <= 1'b1;
        fb_req       <= 1'b1;
      end else if (pair_done) begin
        history_loaded <= 1'b0;
        fb_loaded      <= 1'b0;
        written_back   <= 1'b0;
        pair           <= pair + 4'd1;
        if (pair == 4'(PAIRS - 1)) begin
          active <= 1'b0;
        end else begin
          history_read <= 1'b1;
          fb_req       <= 1'b1;
        end
      end
    end
  end

  // Past bins beyond the stream's frame count read as zero, and the history
  // word is written back with them cleared.
  clock_gate u_past_gate (
    .clk         (clk),
    .enable      (history_capture),
    .test_enable (scan_en),
    .gated_clk   (past_clk)
  );

  always_ff @(posedge past_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int age = 0; age < DF_ORDER - 1; age++) begin
        past_bins[128*half + 32*age +: 32] <= history_depth > 3'(age) ? history_read_data[128*half + 32*age +: 32] : 32'd0;
      end
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (fb_capture),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_bins <= pair[0] ? fb_read_data[127:64] : fb_read_data[63:0];
  end

  assign fb_address         = {frame_stream, 3'b000, pair[3:1]};
  assign history_enable     = history_read || (pair_ready && !written_back);
  assign history_write      = pair_ready && !written_back;
  assign history_address    = {frame_stream, pair};
  assign history_write_data = {past_bins[223:128], current_bins[63:32], past_bins[95:0], current_bins[31:0]};

  // ---------------------------------------------------------------------------
  // Tap issue
  // ---------------------------------------------------------------------------

  logic [2:0]  tap_step;
  logic        bin_half;
  logic        pair_start;
  logic        issue;
  logic [1:0]  beats_reserved;
  logic        beat_pop;
  logic [31:0] issue_bin;

  assign pair_start = tap_step == 3'd0 && !bin_half;
  assign issue      = active && pair_ready && tap_count != '0 && (!pair_start || beats_reserved < 2'(OUT_ENTRIES));
  assign tap_pop    = issue;
  assign pair_done  = issue && tap_step == 3'(DF_ORDER - 1) && bin_half;

  always_comb begin
    case (tap_step)
      3'd1:    issue_bin = bin_half ? past_bins[159:128] : past_bins[31:0];
      3'd2:    issue_bin = bin_half ? past_bins[191:160] : past_bins[63:32];
      3'd3:    issue_bin = bin_half ? past_bins[223:192] : past_bins[95:64];
      3'd4:    issue_bin = bin_half ? past_bins[255:224] : past_bins[127:96];
      default: issue_bin = bin_half ? current_bins[63:32] : current_bins[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_step       <= 3'd0;
      bin_half       <= 1'b0;
      beats_reserved <= 2'd0;
      tap_release    <= 1'b0;
    end else begin
      if (output_start) begin
        tap_step <= 3'd0;
        bin_half <= 1'b0;
      end else if (issue) begin
        if (tap_step == 3'(DF_ORDER - 1)) begin
          tap_step <= 3'd0;
          bin_half <= !bin_half;
        end else begin
          tap_step <= tap_step + 3'd1;
        end
      end
      beats_reserved <= beats_reserved + 2'(issue && pair_start) - 2'(beat_pop);
      tap_release    <= issue && tap_step == 3'(DF_ORDER - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiply and accumulate
  // ---------------------------------------------------------------------------

  // issue register
  logic              select_valid;
  logic              select_first;
  logic              select_last;
  logic              select_half;
  logic signed [7:0] select_tap_real;
  logic signed [7:0] select_tap_imag;
  logic [31:0]       select_bin;
  logic              select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_first    <= tap_step == 3'd0;
    select_last     <= tap_step == 3'(DF_ORDER - 1);
    select_half     <= bin_half;
    select_tap_real <= tap_head[7:0];
    select_tap_imag <= tap_head[15:8];
    select_bin      <= issue_bin;
  end

  // partial products, first multiplier stage
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_half;
  logic signed [15:0] real_real_high;
  logic signed [15:0] real_real_low;
  logic signed [15:0] imag_imag_high;
  logic signed [15:0] imag_imag_low;
  logic signed [15:0] real_imag_high;
  logic signed [15:0] real_imag_low;
  logic signed [15:0] imag_real_high;
  logic signed [15:0] imag_real_low;
  logic               product_clk;

  logic signed [7:0]  bin_real_high;
  logic signed [8:0]  bin_real_low;
  logic signed [7:0]  bin_imag_high;
  logic signed [8:0]  bin_imag_low;

  assign bin_real_high = select_bin[15:8];
  assign bin_real_low  = {1'b0, select_bin[7:0]};
  assign bin_imag_high = select_bin[31:24];
  assign bin_imag_low  = {1'b0, select_bin[23:16]};

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first  <= select_first;
    product_last   <= select_last;
    product_half   <= select_half;
    real_real_high <= 16'(select_tap_real * bin_real_high);
    real_real_low  <= 16'(select_tap_real * bin_real_low);
    imag_imag_high <= 16'(select_tap_imag * bin_imag_high);
    imag_imag_low  <= 16'(select_tap_imag * bin_imag_low);
    real_imag_high <= 16'(select_tap_real * bin_imag_high);
    real_imag_low  <= 16'(select_tap_real * bin_imag_low);
    imag_real_high <= 16'(select_tap_imag * bin_real_high);
    imag_real_low  <= 16'(select_tap_imag * bin_real_low);
  end

  // complex term, second multiplier stage
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_half;
  logic signed [24:0] term_real;
  logic signed [24:0] term_imag;
  logic               term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_first <= product_first;
    term_last  <= product_last;
    term_half  <= product_half;
    term_real  <= (25'(real_real_high) <<< 8) + 25'(real_real_low) - (25'(imag_imag_high) <<< 8) - 25'(imag_imag_low);
    term_imag  <= (25'(real_imag_high) <<< 8) + 25'(real_imag_low) + (25'(imag_real_high) <<< 8) + 25'(imag_real_low);
  end

  // accumulator
  logic               sum_done;
  logic               sum_half;
  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real <= term_first ? 28'(term_real) : sum_real + 28'(term_real);
    sum_imag <= term_first ? 28'(term_imag) : sum_imag + 28'(term_imag);
    sum_half <= term_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      select_valid  <= issue;
      product_valid <= select_valid;
      term_valid    <= product_valid;
      sum_done      <= term_valid && term_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and output beats
  // ---------------------------------------------------------------------------

  // Half away from zero by 7 bits is (sum + 63) >> 7 for a negative sum.
  function automatic logic [15:0] round_bin(input logic signed [27:0] sum);
    logic signed [27:0] rounded;
    rounded = (sum + (sum < 0 ? 28'sd63 : 28'sd64)) >>> 7;
    return sat16(48'(rounded));
  endfunction

  logic [31:0]         filtered_bin;
  logic [31:0]         low_bin;
  logic                low_bin_clk;
  logic                beat_push;
  logic [63:0]         out_entry [OUT_ENTRIES];
  logic                out_write_pointer;
  logic                out_read_pointer;
  logic [1:0]          out_count;

  assign filtered_bin = {round_bin(sum_imag), round_bin(sum_real)};
  assign beat_push    = sum_done && sum_half;
  assign beat_valid   = out_count != 2'd0;
  assign beat_data    = out_entry[out_read_pointer];
  assign beat_pop     = beat_valid && beat_ready;

  clock_gate u_low_bin_gate (
    .clk         (clk),
    .enable      (sum_done && !sum_half),
    .test_enable (scan_en),
    .gated_clk   (low_bin_clk)
  );

  always_ff @(posedge low_bin_clk) begin
    low_bin <= filtered_bin;
  end

  for (genvar entry = 0; entry < OUT_ENTRIES; entry++) begin : g_out_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_push && out_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= {filtered_bin, low_bin};
    end

    assign out_entry[entry] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_pointer <= 1'b0;
      out_read_pointer  <= 1'b0;
      out_count         <= 2'd0;
    end else begin
      if (beat_push) begin
        out_write_pointer <= !out_write_pointer;
      end
      if (beat_pop) begin
        out_read_pointer <= !out_read_pointer;
      end
      out_count <= out_count + 2'(beat_push) - 2'(beat_pop);
    end
  end

endmodule
