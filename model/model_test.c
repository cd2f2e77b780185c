// =============================================================================
// model_test.c
// Self-test of the arithmetic, packer and sweep schedule
// =============================================================================

#include <stdio.h>
#include <string.h>

#include "jaleo_model.h"

static struct network      net;
static struct weight_image image;
static struct weight_image reference_image;
static struct bin          frames_in[STREAMS][CASE_FRAMES][BINS];
static int                 failures;

static void fail(const char *what, int lanes, long detail, long expected)
{
  if (failures < 20 && lanes == 0) {
    printf("FAIL %s: %ld, expected %ld\n", what, detail, expected);
  } else if (failures < 20) {
    printf("FAIL %s at %d lanes: %ld, expected %ld\n", what, lanes, detail, expected);
  }
  failures++;
}

// -----------------------------------------------------------------------------
// Arithmetic spot values
// -----------------------------------------------------------------------------

struct spot {
  const char *name;
  long        value;
  long        expected;
};

static void check_arithmetic(void)
{
  const struct spot spots[] = {
    { "round_shift(5, 1)",       round_shift(5, 1),          3 },
    { "round_shift(-5, 1)",      round_shift(-5, 1),        -3 },
    { "round_shift(-4, 3)",      round_shift(-4, 3),        -1 },
    { "round_shift(3, 3)",       round_shift(3, 3),          0 },
    { "round_shift(7, 0)",       round_shift(7, 0),          7 },
    { "sat16(-40000)",           sat16(-40000),         -32768 },
    { "sat8(200)",               sat8(200),                127 },
    { "tanh8(2047)",             tanh8(2047),               64 },
    { "tanh8(-2048)",            tanh8(-2048),             -64 },
    { "tanh8(4096)",             tanh8(4096),               96 },
    { "tanh8(6144)",             tanh8(6144),              127 },
    { "tanh8(-32768)",           tanh8(-32768),           -128 },
    { "tanh16(2047)",            tanh16(2047),           16376 },
    { "tanh16(4096)",            tanh16(4096),           24576 },
    { "tanh16(32767)",           tanh16(32767),          32767 },
    { "tanh16(-32768)",          tanh16(-32768),        -32768 },
    { "sigmoid8(0)",             sigmoid8(0),              128 },
    { "sigmoid8(4096)",          sigmoid8(4096),           192 },
    { "sigmoid8(-4096)",         sigmoid8(-4096),           64 },
    { "sigmoid8(8192)",          sigmoid8(8192),           224 },
    { "sigmoid8(12288)",         sigmoid8(12288),          255 },
    { "sigmoid8(-12288)",        sigmoid8(-12288),           0 },
    { "interp_alpha(255)",       interp_alpha(255),        246 },
  };

  for (size_t i = 0; i < sizeof(spots) / sizeof(spots[0]); i++) {
    if (spots[i].value != spots[i].expected) {
      fail(spots[i].name, 0, spots[i].value, spots[i].expected);
    }
  }
}

// -----------------------------------------------------------------------------
// Image layout
// -----------------------------------------------------------------------------

static void check_image(int lanes)
{
  long weight_rows = (image.weights_packed + ROW_BYTES - 1) / ROW_BYTES;

  if (image.weights_packed != WEIGHT_COUNT) {
    fail("weights packed", lanes, image.weights_packed, WEIGHT_COUNT);
  }
  if (weight_rows > BIAS_ROW0) {
    fail("weight rows reaching the bias rows", lanes, weight_rows, BIAS_ROW0);
  }
  if (image.rows_used > IMAGE_CAPACITY) {
    fail("rows used in seven banks", lanes, image.rows_used, IMAGE_CAPACITY);
  }

  // bias rows do not depend on the lane count
  if (memcmp(image.row[BIAS_ROW0], reference_image.row[BIAS_ROW0], BIAS_ROWS * ROW_BYTES) != 0) {
    fail("bias rows equal to those at 32 lanes", lanes, 0, 1);
  }
}

// -----------------------------------------------------------------------------
// Packed sweeps against direct products
// -----------------------------------------------------------------------------

static void check_frames(int lanes, const long expected_cycles[LAYER_COUNT + 1], long measured[LAYER_COUNT + 1])
{
  static const char *const layer_names[LAYER_COUNT] = { "dense MAC cycles", "GRU MAC cycles", "heads MAC cycles" };
  struct packed_source     packed        = { &image, { 0 }, 0 };
  struct mac_engine        direct_engine = { direct_layer_sums, &net };
  struct mac_engine        packed_engine = { packed_layer_sums, &packed };
  struct stream_state      direct_stream;
  struct stream_state      packed_stream;
  struct bin               direct_out[BINS];
  struct bin               packed_out[BINS];
  struct frame_trace       direct_trace;
  struct frame_trace       packed_trace;

  for (int s = 0; s < STREAMS; s++) {
    memset(&direct_stream, 0, sizeof(direct_stream));
    memset(&packed_stream, 0, sizeof(packed_stream));

    for (int f = 0; f < CASE_FRAMES; f++) {
      long total = 0;

      memset(packed.mac_cycles, 0, sizeof(packed.mac_cycles));
      process_frame(&direct_engine, &case_shifts, &direct_stream, frames_in[s][f], direct_out, &direct_trace);
      process_frame(&packed_engine, &case_shifts, &packed_stream, frames_in[s][f], packed_out, &packed_trace);

      for (int k = 0; k < BIAS_COUNT; k++) {
        if (packed_trace.net.sums[k] != direct_trace.net.sums[k]) {
          fail("output sum", lanes, (long)packed_trace.net.sums[k], (long)direct_trace.net.sums[k]);
        }
      }
      if (memcmp(packed_out, direct_out, sizeof(direct_out)) != 0) {
        fail("output frame equal to direct", lanes, 0, 1);
      }
      if (memcmp(packed_stream.h, direct_stream.h, sizeof(direct_stream.h)) != 0) {
        fail("GRU state equal to direct", lanes, 0, 1);
      }

      for (int layer = 0; layer < LAYER_COUNT; layer++) {
        if (packed.mac_cycles[layer] != expected_cycles[layer]) {
          fail(layer_names[layer], lanes, packed.mac_cycles[layer], expected_cycles[layer]);
        }
        total += packed.mac_cycles[layer];
      }
      if (total != expected_cycles[LAYER_COUNT]) {
        fail("MAC total cycles", lanes, total, expected_cycles[LAYER_COUNT]);
      }
      memcpy(measured, packed.mac_cycles, sizeof(packed.mac_cycles));
      measured[LAYER_COUNT] = total;
    }
  }

  if (packed.window_errors != 0) {
    fail("cycles outside the row window", lanes, packed.window_errors, 0);
  }
}

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------

int main(void)
{
  // MAC cycles of one frame: dense, GRU, heads, total
  static const struct {
    int  lanes;
    long cycles[LAYER_COUNT + 1];
  } table[] = {
    { 32, { 192,  768, 704, 1664 } },
    { 28, { 288,  896, 832, 2016 } },
    { 24, { 288, 1024, 960, 2272 } },
  };

  make_network(&net);
  make_frames(frames_in);
  pack_image(&net, 32, &reference_image);

  check_arithmetic();

  for (size_t i = 0; i < sizeof(table) / sizeof(table[0]); i++) {
    long measured[LAYER_COUNT + 1] = { 0 };
    int  before                    = failures;

    pack_image(&net, table[i].lanes, &image);
    check_image(table[i].lanes);
    check_frames(table[i].lanes, table[i].cycles, measured);
    printf("%s %2d lanes: %ld weights, %ld of %d rows, MAC cycles %ld + %ld + %ld = %ld\n",
           failures == before ? "pass" : "FAIL", table[i].lanes, image.weights_packed, image.rows_used,
           IMAGE_CAPACITY, measured[0], measured[1], measured[2], measured[3]);
  }

  if (failures != 0) {
    printf("model-test: %d failures\n", failures);
    return 1;
  }
  printf("model-test: pass\n");
  return 0;
}
