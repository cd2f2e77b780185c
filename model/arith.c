// =============================================================================
// arith.c
// Requantization, activations and band tables
// =============================================================================

#include "jaleo_model.h"

// -----------------------------------------------------------------------------
// Requantization
// -----------------------------------------------------------------------------

int64_t round_shift(int64_t value, int shift)
{
  int64_t half;

  if (shift == 0) {
    return value;
  }

  half = (int64_t)1 << (shift - 1);
  if (value < 0) {
    return -((-value + half) >> shift);
  }
  return (value + half) >> shift;
}

int16_t sat16(int64_t value)
{
  if (value > 32767) {
    return 32767;
  }
  if (value < -32768) {
    return -32768;
  }
  return (int16_t)value;
}

int8_t sat8(int64_t value)
{
  if (value > 127) {
    return 127;
  }
  if (value < -128) {
    return -128;
  }
  return (int8_t)value;
}

// -----------------------------------------------------------------------------
// Piecewise-linear activations on Q3.12
// -----------------------------------------------------------------------------

int tanh_magnitude(int16_t value)
{
  int magnitude = value < 0 ? -(int)value : value;

  if (magnitude < 2048) {
    return magnitude;
  }
  if (magnitude < 6144) {
    return 1024 + (magnitude >> 1);
  }
  return 4096;
}

int8_t tanh8(int16_t value)
{
  int64_t magnitude = tanh_magnitude(value);

  return sat8(round_shift(value < 0 ? -magnitude : magnitude, 5));
}

int16_t tanh16(int16_t value)
{
  int64_t magnitude = (int64_t)tanh_magnitude(value) << 3;

  return sat16(value < 0 ? -magnitude : magnitude);
}

uint8_t sigmoid8(int16_t value)
{
  int magnitude = value < 0 ? -(int)value : value;
  int upper;
  int level;
  int rounded;

  if (magnitude < 4096) {
    upper = 2048 + (magnitude >> 2);
  } else if (magnitude < 12288) {
    upper = 3072 + ((magnitude - 4096) >> 3);
  } else {
    upper = 4096;
  }

  level = value < 0 ? 4096 - upper : upper;
  rounded = (level + 8) >> 4;
  if (rounded > 255) {
    return 255;
  }
  return (uint8_t)rounded;
}

// -----------------------------------------------------------------------------
// ERB bands
// -----------------------------------------------------------------------------

static const int band_first_bin[BANDS + 1] = {
    0,   2,   4,   6,   8,  10,  12,  14,
   16,  18,  20,  22,  24,  28,  32,  36,
   40,  44,  50,  56,  64,  72,  82,  92,
  104, 116, 130, 146, 164, 184, 206, 230,
  256
};

int band_edge(int band)
{
  return band_first_bin[band];
}

int band_of_bin(int bin)
{
  int band = 0;

  for (int k = 1; k < BANDS; k++) {
    if (bin >= band_first_bin[k]) {
      band = k;
    }
  }
  return band;
}

int interp_alpha(int bin)
{
  int band  = band_of_bin(bin);
  int width = band_first_bin[band + 1] - band_first_bin[band];

  return ((bin - band_first_bin[band]) * 256) / width;
}
