// =============================================================================
// jaleo_pkg.sv
// Sizes, tables and shared arithmetic of Jaleo-NR
// =============================================================================

package jaleo_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES        = 24;
  localparam int SCAN_CHAINS  = 28;

  localparam int STREAMS      = 4;
  localparam int BINS         = 256;
  localparam int BEATS        = 128;
  localparam int BANDS        = 32;
  localparam int DF_BINS      = 32;
  localparam int DF_ORDER     = 5;
  localparam int FEATURES     = 96;
  localparam int HIDDEN       = 64;
  localparam int HEAD_OUTPUTS = 352;
  localparam int GAINS        = 32;

  localparam int WEIGHT_BANKS = 7;
  localparam int BANK_ROWS    = 256;
  localparam int ROW_BITS     = 256;
  localparam int WEIGHT_ROWS  = 1664;
  localparam int BIAS_ROWS    = 84;
  localparam int BIAS_ROW0    = WEIGHT_ROWS;

  // sweep counts and lengths
  localparam int DENSE_SWEEPS = (HIDDEN + LANES - 1) / LANES;
  localparam int GRU_SWEEPS   = (3 * HIDDEN + LANES - 1) / LANES;
  localparam int HEAD_SWEEPS  = (HEAD_OUTPUTS + LANES - 1) / LANES;
  localparam int DENSE_LENGTH = FEATURES;
  localparam int GRU_LENGTH   = 2 * HIDDEN;
  localparam int HEAD_LENGTH  = HIDDEN;

  // state memory map, in 64-bit words
  localparam int STATE_H_BASE       = 8'h00;
  localparam int STATE_FEATURE_BASE = 8'h40;
  localparam int STATE_WORK_BASE    = 8'h70;
  localparam int FEATURE_WORDS      = 12;

  // ---------------------------------------------------------------------------
  // ERB band edges (first bin of each band, and 256)
  // ---------------------------------------------------------------------------

  function automatic int band_edge(input int k);
    case (k)
      0:       return 0;
      1:       return 2;
      2:       return 4;
      3:       return 6;
      4:       return 8;
      5:       return 10;
      6:       return 12;
      7:       return 14;
      8:       return 16;
      9:       return 18;
      10:      return 20;
      11:      return 22;
      12:      return 24;
      13:      return 28;
      14:      return 32;
      15:      return 36;
      16:      return 40;
      17:      return 44;
      18:      return 50;
      19:      return 56;
      20:      return 64;
      21:      return 72;
      22:      return 82;
      23:      return 92;
      24:      return 104;
      25:      return 116;
      26:      return 130;
      27:      return 146;
      28:      return 164;
      29:      return 184;
      30:      return 206;
      31:      return 230;
      default: return 256;
    endcase
  endfunction

  function automatic int band_of_bin(input int bin);
    int band;
    band = 0;
    for (int k = 1; k < BANDS; k++) begin
      if (bin >= band_edge(k)) begin
        band = k;
      end
    end
    return band;
  endfunction

  // interpolation weight of the next band's gain, 0 to 255
  function automatic int interp_alpha(input int bin);
    int band;
    int width;
    band = band_of_bin(bin);
    width = band_edge(band + 1) - band_edge(band);
    return ((bin - band_edge(band)) * 256) / width;
  endfunction

  // ---------------------------------------------------------------------------
  // Requantization: round half away from zero, then saturate
  // ---------------------------------------------------------------------------

  function automatic logic signed [47:0] round_shift(input logic signed [47:0] value,
                                                     input logic [4:0] shift);
    logic signed [47:0] magnitude;
    logic signed [47:0] half;
    if (shift == 5'd0) begin
      return value;
    end
    half = 48'sd1 <<< (shift - 5'd1);
    if (value < 0) begin
      magnitude = -value;
      return -((magnitude + half) >>> shift);
    end
    return (value + half) >>> shift;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [7:0] sat8(input logic signed [47:0] value);
    if (value > 48'sd127) begin
      return 8'sh7f;
    end
    if (value < -48'sd128) begin
      return 8'sh80;
    end
    return value[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Piecewise-linear activations on Q3.12 inputs
  // ---------------------------------------------------------------------------

  // |tanh| in Q0.12: slope 1 below 0.5, slope 1/2 up to 1.5, then 1
  function automatic logic [12:0] tanh_magnitude(input logic signed [15:0] value);
    logic [16:0] magnitude;
    magnitude = value[15] ? 17'(-$signed({value[15], value})) : 17'(value);
    if (magnitude < 17'd2048) begin
      return magnitude[12:0];
    end
    if (magnitude < 17'd6144) begin
      return 13'(17'd1024 + (magnitude >> 1));
    end
    return 13'd4096;
  endfunction

  // tanh in Q0.7
  function automatic logic signed [7:0] tanh8(input logic signed [15:0] value);
    logic signed [47:0] magnitude;
    magnitude = 48'(tanh_magnitude(value));
    return sat8(round_shift(value[15] ? -magnitude : magnitude, 5'd5));
  endfunction

  // tanh in Q0.15
  function automatic logic signed [15:0] tanh16(input logic signed [15:0] value);
    logic signed [47:0] magnitude;
    magnitude = 48'(tanh_magnitude(value)) <<< 3;
    return sat16(value[15] ? -magnitude : magnitude);
  endfunction

  // sigmoid in Q0.8, 0 to 255
  function automatic logic [7:0] sigmoid8(input logic signed [15:0] value);
    logic [16:0] magnitude;
    logic [12:0] upper;
    logic [12:0] level;
    logic [12:0] rounded;
    magnitude = value[15] ? 17'(-$signed({value[15], value})) : 17'(value);
    if (magnitude < 17'd4096) begin
      upper = 13'(17'd2048 + (magnitude >> 2));
    end else if (magnitude < 17'd12288) begin
      upper = 13'(17'd3072 + ((magnitude - 17'd4096) >> 3));
    end else begin
      upper = 13'd4096;
    end
    level = value[15] ? 13'd4096 - upper : upper;
    rounded = (level + 13'd8) >> 4;
    if (rounded > 13'd255) begin
      return 8'd255;
    end
    return rounded[7:0];
  endfunction

endpackage
