// =============================================================================
// synthetic.c
// Seeded synthetic weights, biases and input frames
// =============================================================================

#include <string.h>

#include "jaleo_model.h"

// -----------------------------------------------------------------------------
// Shifts and scales of the test cases
// -----------------------------------------------------------------------------

const struct shifts case_shifts = {
  .dense = 3,
  .gru   = 3,
  .head  = 2,
};

#define WEIGHT_LIMIT_DENSE  127
#define WEIGHT_LIMIT_GRU    127
#define WEIGHT_LIMIT_HEAD   96
#define BIAS_LIMIT          16384

// -----------------------------------------------------------------------------
// Generator
// -----------------------------------------------------------------------------

// xorshift64, so the cases never depend on the C library
struct generator {
  uint64_t state;
};

static uint64_t next_word(struct generator *gen)
{
  gen->state ^= gen->state << 13;
  gen->state ^= gen->state >> 7;
  gen->state ^= gen->state << 17;
  return gen->state;
}

static int uniform(struct generator *gen, int low, int high)
{
  uint64_t span = (uint64_t)((int64_t)high - low + 1);

  return (int)(low + (int64_t)((next_word(gen) >> 16) % span));
}

// triangular between -limit and limit
static int8_t random_weight(struct generator *gen, int limit)
{
  return (int8_t)((uniform(gen, -limit, limit) + uniform(gen, -limit, limit)) / 2);
}

// -----------------------------------------------------------------------------
// Weights and biases
// -----------------------------------------------------------------------------

static void fill_matrix(struct generator *gen, int8_t *matrix, int count, int limit)
{
  for (int i = 0; i < count; i++) {
    matrix[i] = random_weight(gen, limit);
  }
}

void make_network(struct network *net)
{
  struct generator gen = { 0x4a616c656f2d4e52ull };

  fill_matrix(&gen, &net->w_d[0][0],  HIDDEN * FEATURES, WEIGHT_LIMIT_DENSE);
  fill_matrix(&gen, &net->w_ir[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_hr[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_iz[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_hz[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_in[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_hn[0][0], HIDDEN * HIDDEN,   WEIGHT_LIMIT_GRU);
  fill_matrix(&gen, &net->w_g[0][0],  GAINS * HIDDEN,    WEIGHT_LIMIT_HEAD);
  fill_matrix(&gen, &net->w_f[0][0],  TAPS * HIDDEN,     WEIGHT_LIMIT_HEAD);

  for (int k = 0; k < BIAS_COUNT; k++) {
    net->bias[k] = uniform(&gen, -BIAS_LIMIT, BIAS_LIMIT);
  }

  // Full-scale weights give the -128 x -128 product. The extreme biases carry the bias add past 32 bits in both
  // directions and saturate the candidate sum of unit 5.
  net->w_d[5][34]              = -128;
  net->w_d[9][35]              = 127;
  net->w_ir[3][7]              = -128;
  net->w_hn[11][20]            = -128;
  net->w_f[17][2]              = -128;
  net->bias[OUT_DENSE + 63]    = INT32_MAX;
  net->bias[OUT_CAND_IN + 5]   = INT32_MIN;
  net->bias[OUT_CAND_REC + 5]  = INT32_MIN;
  net->bias[OUT_TAP + 319]     = INT32_MIN;
}

// -----------------------------------------------------------------------------
// Input frames
// -----------------------------------------------------------------------------

struct frame_profile {
  int peak_bits;
  int slope;
  int zero_every;
  int zero_first;
  int zero_end;
};

// peak of 2^bits - 1 (0 for a silent frame), halved every 256 / slope bins
static const struct frame_profile profiles[STREAMS][CASE_FRAMES] = {
  { { 15, 2, 0, 0, 0 }, { 13, 1, 0,   0,   0 }, { 11, 3, 7, 0, 0 }, { 15, 0, 0, 0, 0 },
    {  8, 1, 0, 0, 0 }, { 14, 2, 5,   0,   0 }, {  6, 0, 0, 0, 0 }, { 12, 2, 0, 0, 0 } },
  { { 12, 1, 0, 0, 0 }, { 14, 2, 0,   0,   0 }, { 15, 1, 0, 0, 0 }, { 10, 3, 0, 0, 0 },
    { 15, 3, 0, 0, 0 }, {  7, 0, 0,   0,   0 }, { 13, 2, 9, 0, 0 }, {  9, 1, 0, 0, 0 } },
  { {  4, 0, 0, 0, 0 }, {  7, 1, 0,   0,   0 }, {  2, 0, 4, 0, 0 }, {  9, 2, 0, 0, 0 },
    {  0, 0, 0, 0, 0 }, { 12, 2, 0,   0,   0 }, {  5, 0, 0, 0, 0 }, { 15, 1, 0, 0, 0 } },
  { { 13, 2, 0, 0, 0 }, { 11, 1, 0, 104, 146 }, { 15, 2, 0, 0, 0 }, { 14, 4, 0, 0, 0 },
    {  3, 0, 0, 0, 0 }, { 12, 1, 3,   0,   0 }, {  9, 2, 0, 0, 0 }, { 15, 0, 0, 0, 0 } },
};

static void make_frame(struct generator *gen, const struct frame_profile *profile, struct bin frame[BINS])
{
  int peak = (1 << profile->peak_bits) - 1;

  for (int b = 0; b < BINS; b++) {
    int amplitude = peak >> (b * profile->slope / 256);
    int silent    = (profile->zero_every != 0 && b % profile->zero_every == 0)
                 || (b >= profile->zero_first && b < profile->zero_end);

    frame[b].re = silent ? 0 : (int16_t)uniform(gen, -amplitude, amplitude);
    frame[b].im = silent ? 0 : (int16_t)uniform(gen, -amplitude, amplitude);
  }
}

void make_frames(struct bin frames[STREAMS][CASE_FRAMES][BINS])
{
  struct generator gen = { 0x4e522d6672616d65ull };

  for (int s = 0; s < STREAMS; s++) {
    for (int f = 0; f < CASE_FRAMES; f++) {
      make_frame(&gen, &profiles[s][f], frames[s][f]);
    }
  }

  // A -32768 in bins 0 to 31 sets the block shift to 9. A 32767 with no -32768 rounds to 128 and saturates.
  frames[0][3][0].re   = -32768;
  frames[0][3][1].im   = -32768;
  frames[0][3][200].re = -32768;
  frames[0][3][255].im = -32768;
  frames[1][2][3].re   = 32767;
  frames[1][2][4].im   = -32767;
  frames[3][7][31].im  = -32768;
  frames[3][7][32].re  = -32768;
}
