// =============================================================================
// jaleo_model.h
// Jaleo-NR bit-exact reference model
// =============================================================================

#ifndef JALEO_MODEL_H
#define JALEO_MODEL_H

#include <stdint.h>

// -----------------------------------------------------------------------------
// Sizes
// -----------------------------------------------------------------------------

#define STREAMS         4
#define BINS            256
#define BEATS           128
#define BANDS           32
#define DF_BINS         32
#define DF_ORDER        5
#define FEATURES        96
#define HIDDEN          64
#define GAINS           32
#define TAPS            320
#define HEAD_OUTPUTS    352
#define MAX_FRAME_COUNT 4
#define MAX_LANES       32

#define ROW_BYTES       32
#define WEIGHT_COUNT    53248
#define WEIGHT_ROWS     1664
#define BIAS_COUNT      672
#define BIAS_ROWS       84
#define BIAS_ROW0       WEIGHT_ROWS
#define IMAGE_ROWS      (WEIGHT_ROWS + BIAS_ROWS)
#define BANK_ROWS       256
#define WEIGHT_BANKS    7
#define IMAGE_CAPACITY  (WEIGHT_BANKS * BANK_ROWS)

// -----------------------------------------------------------------------------
// Output index, in the order of the bias rows
// -----------------------------------------------------------------------------

#define OUT_DENSE       0
#define OUT_RESET       64
#define OUT_UPDATE      128
#define OUT_CAND_IN     192
#define OUT_CAND_REC    256
#define OUT_GAIN        320
#define OUT_TAP         352

enum layer {
  LAYER_DENSE,
  LAYER_GRU,
  LAYER_HEADS,
  LAYER_COUNT
};

// -----------------------------------------------------------------------------
// Data
// -----------------------------------------------------------------------------

struct bin {
  int16_t re;
  int16_t im;
};

struct shifts {
  int dense;
  int gru;
  int head;
};

struct network {
  int8_t  w_d[HIDDEN][FEATURES];
  int8_t  w_ir[HIDDEN][HIDDEN];
  int8_t  w_hr[HIDDEN][HIDDEN];
  int8_t  w_iz[HIDDEN][HIDDEN];
  int8_t  w_hz[HIDDEN][HIDDEN];
  int8_t  w_in[HIDDEN][HIDDEN];
  int8_t  w_hn[HIDDEN][HIDDEN];
  int8_t  w_g[GAINS][HIDDEN];
  int8_t  w_f[TAPS][HIDDEN];
  int32_t bias[BIAS_COUNT];
};

struct weight_image {
  int     lanes;
  uint8_t row[IMAGE_CAPACITY][ROW_BYTES];
  long    weights_packed;
  long    rows_used;
};

// Dot products of one layer plus bias, formed exactly, indexed by output index
typedef void (*layer_sums_fn)(void *source, enum layer layer, const int8_t *input, int64_t *sums);

struct mac_engine {
  layer_sums_fn layer_sums;
  void         *source;
};

struct packed_source {
  const struct weight_image *image;
  long                       mac_cycles[LAYER_COUNT];
  long                       window_errors;
};

struct network_out {
  int64_t sums[BIAS_COUNT];
  int16_t pre[BIAS_COUNT];
  int16_t cand_pre[HIDDEN];
  int8_t  a[HIDDEN];
  uint8_t r[HIDDEN];
  uint8_t z[HIDDEN];
  int16_t n[HIDDEN];
  int16_t h_new[HIDDEN];
  uint8_t g[GAINS];
  int8_t  t[TAPS];
};

struct stream_state {
  int16_t    h[HIDDEN];
  struct bin history[DF_BINS][DF_ORDER - 1];
  int        frame_count;
};

struct frame_trace {
  int8_t             features[FEATURES];
  struct network_out net;
};

// -----------------------------------------------------------------------------
// Arithmetic (arith.c)
// -----------------------------------------------------------------------------

int64_t round_shift(int64_t value, int shift);
int16_t sat16(int64_t value);
int8_t  sat8(int64_t value);
int     tanh_magnitude(int16_t value);
int8_t  tanh8(int16_t value);
int16_t tanh16(int16_t value);
uint8_t sigmoid8(int16_t value);
int     band_edge(int band);
int     band_of_bin(int bin);
int     interp_alpha(int bin);

// -----------------------------------------------------------------------------
// Network (network.c)
// -----------------------------------------------------------------------------

int  layer_tasks(enum layer layer);
int  layer_length(enum layer layer);
int  task_weight(const struct network *net, enum layer layer, int task, int cycle);
void direct_layer_sums(void *source, enum layer layer, const int8_t *input, int64_t *sums);
void network_forward(const struct mac_engine *engine, const struct shifts *shifts,
                     const int8_t features[FEATURES], const int16_t h[HIDDEN], struct network_out *out);

// -----------------------------------------------------------------------------
// Weight image and sweeps (weight_image.c)
// -----------------------------------------------------------------------------

int  layer_sweeps(enum layer layer, int lanes);
void pack_image(const struct network *net, int lanes, struct weight_image *image);
void packed_layer_sums(void *source, enum layer layer, const int8_t *input, int64_t *sums);

// -----------------------------------------------------------------------------
// Frame processing (frame.c)
// -----------------------------------------------------------------------------

void feature_stage(const struct bin in[BINS], int8_t features[FEATURES]);
void process_frame(const struct mac_engine *engine, const struct shifts *shifts, struct stream_state *state,
                   const struct bin in[BINS], struct bin out[BINS], struct frame_trace *trace);
uint64_t beat_word(const struct bin frame[BINS], int beat);

// -----------------------------------------------------------------------------
// Synthetic weights and inputs (synthetic.c)
// -----------------------------------------------------------------------------

#define CASE_FRAMES 8

extern const struct shifts case_shifts;

void make_network(struct network *net);
void make_frames(struct bin frames[STREAMS][CASE_FRAMES][BINS]);

#endif
