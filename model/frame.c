// =============================================================================
// frame.c
// Features, gain stage, deep filter and stream state
// =============================================================================

#include <string.h>

#include "jaleo_model.h"

// -----------------------------------------------------------------------------
// Feature stage
// -----------------------------------------------------------------------------

static int log_value(uint64_t energy)
{
  int msb = 0;
  int fraction;

  if (energy == 0) {
    return 0;
  }

  while ((energy >> (msb + 1)) != 0) {
    msb++;
  }

  if (msb >= 2) {
    fraction = (int)((energy >> (msb - 2)) & 3);
  } else if (msb == 1) {
    fraction = (int)((energy & 1) << 1);
  } else {
    fraction = 0;
  }
  return 4 * msb + fraction;
}

static int bit_length(int value)
{
  int length = 0;

  while (value >> length) {
    length++;
  }
  return length;
}

void feature_stage(const struct bin in[BINS], int8_t features[FEATURES])
{
  int largest = 0;
  int shift;

  // band powers and log compression
  for (int band = 0; band < BANDS; band++) {
    uint64_t energy = 0;

    for (int b = band_edge(band); b < band_edge(band + 1); b++) {
      int64_t power = (int64_t)in[b].re * in[b].re + (int64_t)in[b].im * in[b].im;

      energy += (uint64_t)power;
    }
    features[band] = sat8(log_value(energy) - 64);
  }

  // block shift of bins 0 to 31
  for (int b = 0; b < DF_BINS; b++) {
    int re = in[b].re < 0 ? -in[b].re : in[b].re;
    int im = in[b].im < 0 ? -in[b].im : in[b].im;

    if (re > largest) {
      largest = re;
    }
    if (im > largest) {
      largest = im;
    }
  }
  shift = largest <= 127 ? 0 : bit_length(largest) - 7;

  // normalized spectra
  for (int b = 0; b < DF_BINS; b++) {
    features[BANDS + 2 * b]     = sat8(round_shift(in[b].re, shift));
    features[BANDS + 2 * b + 1] = sat8(round_shift(in[b].im, shift));
  }
}

// -----------------------------------------------------------------------------
// Deep filter and gain stage
// -----------------------------------------------------------------------------

static void deep_filter(const struct stream_state *state, const int8_t t[TAPS],
                        const struct bin in[BINS], struct bin out[BINS])
{
  for (int b = 0; b < DF_BINS; b++) {
    int64_t sum_re = 0;
    int64_t sum_im = 0;

    for (int k = 0; k < DF_ORDER; k++) {
      int64_t h_re = t[10 * b + 2 * k];
      int64_t h_im = t[10 * b + 2 * k + 1];
      int64_t x_re = 0;
      int64_t x_im = 0;

      if (k == 0) {
        x_re = in[b].re;
        x_im = in[b].im;
      } else if (k <= state->frame_count) {
        x_re = state->history[b][k - 1].re;
        x_im = state->history[b][k - 1].im;
      }

      sum_re += h_re * x_re - h_im * x_im;
      sum_im += h_re * x_im + h_im * x_re;
    }

    out[b].re = sat16(round_shift(sum_re, 7));
    out[b].im = sat16(round_shift(sum_im, 7));
  }
}

static void gain_stage(const uint8_t g[GAINS], const struct bin in[BINS], struct bin out[BINS])
{
  for (int b = DF_BINS; b < BINS; b++) {
    int     band  = band_of_bin(b);
    int     alpha = interp_alpha(b);
    int     upper = band + 1 < GAINS ? g[band + 1] : g[GAINS - 1];
    int64_t gain  = round_shift((int64_t)g[band] * (256 - alpha) + (int64_t)upper * alpha, 8);

    out[b].re = sat16(round_shift(in[b].re * gain, 8));
    out[b].im = sat16(round_shift(in[b].im * gain, 8));
  }
}

// -----------------------------------------------------------------------------
// One frame of a stream
// -----------------------------------------------------------------------------

void process_frame(const struct mac_engine *engine, const struct shifts *shifts, struct stream_state *state,
                   const struct bin in[BINS], struct bin out[BINS], struct frame_trace *trace)
{
  int16_t h[HIDDEN];

  feature_stage(in, trace->features);

  // state reads zero until the stream's first frame has written it
  for (int u = 0; u < HIDDEN; u++) {
    h[u] = state->frame_count > 0 ? state->h[u] : 0;
  }
  network_forward(engine, shifts, trace->features, h, &trace->net);

  deep_filter(state, trace->net.t, in, out);
  gain_stage(trace->net.g, in, out);

  // history shift and state write
  for (int b = 0; b < DF_BINS; b++) {
    memmove(&state->history[b][1], &state->history[b][0], (DF_ORDER - 2) * sizeof(struct bin));
    state->history[b][0] = in[b];
  }
  memcpy(state->h, trace->net.h_new, sizeof(state->h));
  if (state->frame_count < MAX_FRAME_COUNT) {
    state->frame_count++;
  }
}

// -----------------------------------------------------------------------------
// Stream beat
// -----------------------------------------------------------------------------

uint64_t beat_word(const struct bin frame[BINS], int beat)
{
  const struct bin *low  = &frame[2 * beat];
  const struct bin *high = &frame[2 * beat + 1];

  return (uint64_t)(uint16_t)high->im << 48
       | (uint64_t)(uint16_t)high->re << 32
       | (uint64_t)(uint16_t)low->im  << 16
       | (uint64_t)(uint16_t)low->re;
}
