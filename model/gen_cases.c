// =============================================================================
// gen_cases.c
// Test vector generator for the testbench
// =============================================================================

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "jaleo_model.h"

static struct network     net;
static struct weight_image image;
static struct bin          frames_in[STREAMS][CASE_FRAMES][BINS];
static struct bin          frames_out[STREAMS][CASE_FRAMES][BINS];
static struct frame_trace  traces[STREAMS][CASE_FRAMES];
static int16_t             states[STREAMS][CASE_FRAMES][HIDDEN];

// -----------------------------------------------------------------------------
// Activation spread
// -----------------------------------------------------------------------------

enum activation {
  ACT_TANH,
  ACT_SIGMOID
};

struct spread {
  const char     *name;
  enum activation activation;
  int             segments[6];
  int             clipped;
  int             samples;
};

// segments from full negative to full positive
static int segment(enum activation activation, int value)
{
  int magnitude = value < 0 ? -value : value;
  int knee      = activation == ACT_TANH ? 2048 : 4096;
  int top       = activation == ACT_TANH ? 6144 : 12288;
  int step      = magnitude < knee ? 0 : magnitude < top ? 1 : 2;

  return value < 0 ? 2 - step : 3 + step;
}

static void count(struct spread *spread, int value)
{
  spread->segments[segment(spread->activation, value)]++;
  spread->clipped += value == 32767 || value == -32768;
  spread->samples++;
}

static int report_spread(void)
{
  struct spread spreads[6] = {
    { "dense tanh8",      ACT_TANH,    { 0 }, 0, 0 },
    { "reset sigmoid8",   ACT_SIGMOID, { 0 }, 0, 0 },
    { "update sigmoid8",  ACT_SIGMOID, { 0 }, 0, 0 },
    { "candidate tanh16", ACT_TANH,    { 0 }, 0, 0 },
    { "gain sigmoid8",    ACT_SIGMOID, { 0 }, 0, 0 },
    { "tap tanh8",        ACT_TANH,    { 0 }, 0, 0 },
  };
  int df_clipped = 0;
  int missing    = 0;

  for (int s = 0; s < STREAMS; s++) {
    for (int f = 0; f < CASE_FRAMES; f++) {
      const struct network_out *out = &traces[s][f].net;

      for (int u = 0; u < HIDDEN; u++) {
        count(&spreads[0], out->pre[OUT_DENSE + u]);
        count(&spreads[1], out->pre[OUT_RESET + u]);
        count(&spreads[2], out->pre[OUT_UPDATE + u]);
        count(&spreads[3], out->cand_pre[u]);
      }
      for (int j = 0; j < GAINS; j++) {
        count(&spreads[4], out->pre[OUT_GAIN + j]);
      }
      for (int j = 0; j < TAPS; j++) {
        count(&spreads[5], out->pre[OUT_TAP + j]);
      }
      for (int b = 0; b < DF_BINS; b++) {
        df_clipped += frames_out[s][f][b].re == 32767 || frames_out[s][f][b].re == -32768;
        df_clipped += frames_out[s][f][b].im == 32767 || frames_out[s][f][b].im == -32768;
      }
    }
  }

  printf("%-18s %7s %7s %7s %7s %7s %7s %7s %7s\n",
         "activation", "samples", "-flat", "-slope2", "-slope1", "+slope1", "+slope2", "+flat", "sat16");
  for (int i = 0; i < 6; i++) {
    printf("%-18s %7d", spreads[i].name, spreads[i].samples);
    for (int k = 0; k < 6; k++) {
      printf(" %7d", spreads[i].segments[k]);
      missing += spreads[i].segments[k] == 0;
    }
    printf(" %7d\n", spreads[i].clipped);
  }
  printf("deep-filter outputs saturated: %d of %d\n", df_clipped, STREAMS * CASE_FRAMES * DF_BINS * 2);

  if (missing != 0 || df_clipped == 0) {
    fprintf(stderr, "gen_cases: %d activation segments unreached, %d deep-filter outputs saturated\n",
            missing, df_clipped);
    return 1;
  }
  return 0;
}

// -----------------------------------------------------------------------------
// Files
// -----------------------------------------------------------------------------

static FILE *open_case(const char *directory, const char *name)
{
  char  path[1024];
  FILE *file;

  snprintf(path, sizeof(path), "%s/%s", directory, name);
  file = fopen(path, "w");
  if (file == NULL) {
    perror(path);
    exit(1);
  }
  return file;
}

static void close_case(FILE *file)
{
  if (ferror(file) || fclose(file) != 0) {
    fprintf(stderr, "gen_cases: write failed\n");
    exit(1);
  }
}

static void write_image(const char *directory, int lanes)
{
  char  name[64];
  FILE *file;

  pack_image(&net, lanes, &image);
  if (image.weights_packed != WEIGHT_COUNT || image.rows_used != IMAGE_ROWS) {
    fprintf(stderr, "gen_cases: image at %d lanes holds %ld weights in %ld rows\n",
            lanes, image.weights_packed, image.rows_used);
    exit(1);
  }

  snprintf(name, sizeof(name), "weights_l%d.hex", lanes);
  file = open_case(directory, name);
  for (int row = 0; row < IMAGE_ROWS; row++) {
    for (int i = ROW_BYTES - 1; i >= 0; i--) {
      fprintf(file, "%02x", image.row[row][i]);
    }
    fputc('\n', file);
  }
  close_case(file);
}

static void write_stream(const char *directory, int s)
{
  char  name[64];
  FILE *file;

  snprintf(name, sizeof(name), "frames_in_s%d.hex", s);
  file = open_case(directory, name);
  for (int f = 0; f < CASE_FRAMES; f++) {
    for (int beat = 0; beat < BEATS; beat++) {
      fprintf(file, "%016" PRIx64 "\n", beat_word(frames_in[s][f], beat));
    }
  }
  close_case(file);

  snprintf(name, sizeof(name), "frames_out_s%d.hex", s);
  file = open_case(directory, name);
  for (int f = 0; f < CASE_FRAMES; f++) {
    for (int beat = 0; beat < BEATS; beat++) {
      fprintf(file, "%016" PRIx64 "\n", beat_word(frames_out[s][f], beat));
    }
  }
  close_case(file);

  // unit u in bits 16(u mod 4) + 15 to 16(u mod 4) of word u / 4
  snprintf(name, sizeof(name), "state_s%d.hex", s);
  file = open_case(directory, name);
  for (int f = 0; f < CASE_FRAMES; f++) {
    for (int word = 0; word < HIDDEN / 4; word++) {
      uint64_t value = 0;

      for (int i = 3; i >= 0; i--) {
        value = (value << 16) | (uint16_t)states[s][f][4 * word + i];
      }
      fprintf(file, "%016" PRIx64 "\n", value);
    }
  }
  close_case(file);

  // feature i in byte i mod 8 of word i / 8
  snprintf(name, sizeof(name), "features_s%d.hex", s);
  file = open_case(directory, name);
  for (int f = 0; f < CASE_FRAMES; f++) {
    for (int word = 0; word < FEATURES / 8; word++) {
      uint64_t value = 0;

      for (int i = 7; i >= 0; i--) {
        value = (value << 8) | (uint8_t)traces[s][f].features[8 * word + i];
      }
      fprintf(file, "%016" PRIx64 "\n", value);
    }
  }
  close_case(file);
}

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------

int main(int argc, char **argv)
{
  static const int    lane_counts[] = { 24, 28, 32 };
  struct mac_engine   engine        = { direct_layer_sums, &net };
  struct stream_state stream;
  FILE               *file;

  if (argc != 2) {
    fprintf(stderr, "usage: gen_cases DIRECTORY\n");
    return 2;
  }

  make_network(&net);
  make_frames(frames_in);

  // each stream from cleared counters
  for (int s = 0; s < STREAMS; s++) {
    memset(&stream, 0, sizeof(stream));
    for (int f = 0; f < CASE_FRAMES; f++) {
      process_frame(&engine, &case_shifts, &stream, frames_in[s][f], frames_out[s][f], &traces[s][f]);
      memcpy(states[s][f], stream.h, sizeof(stream.h));
    }
  }

  if (report_spread() != 0) {
    return 1;
  }

  for (int i = 0; i < 3; i++) {
    write_image(argv[1], lane_counts[i]);
  }

  file = open_case(argv[1], "shift.hex");
  fprintf(file, "%08x\n", case_shifts.head << 16 | case_shifts.gru << 8 | case_shifts.dense);
  close_case(file);

  for (int s = 0; s < STREAMS; s++) {
    write_stream(argv[1], s);
  }
  return 0;
}
