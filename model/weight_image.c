// =============================================================================
// weight_image.c
// Sweep schedule, weight image packer and lane-level MAC array
// =============================================================================

#include <string.h>

#include "jaleo_model.h"

// -----------------------------------------------------------------------------
// Sweep schedule
// -----------------------------------------------------------------------------

int layer_sweeps(enum layer layer, int lanes)
{
  return (layer_tasks(layer) + lanes - 1) / lanes;
}

static int busy_lanes(enum layer layer, int lanes, int sweep)
{
  int remaining = layer_tasks(layer) - sweep * lanes;

  return remaining < lanes ? remaining : lanes;
}

// position of the layer's first weight in the stream
static long layer_start(enum layer layer, int lanes)
{
  long position = 0;

  for (int previous = 0; previous < (int)layer; previous++) {
    for (int sweep = 0; sweep < layer_sweeps(previous, lanes); sweep++) {
      position += (long)busy_lanes(previous, lanes, sweep) * layer_length(previous);
    }
  }
  return position;
}

// -----------------------------------------------------------------------------
// Packer
// -----------------------------------------------------------------------------

static void put_byte(struct weight_image *image, long position, uint8_t value)
{
  long row = position / ROW_BYTES;

  if (row < IMAGE_CAPACITY) {
    image->row[row][position % ROW_BYTES] = value;
  }
}

void pack_image(const struct network *net, int lanes, struct weight_image *image)
{
  long position = 0;

  memset(image, 0, sizeof(*image));
  image->lanes = lanes;

  // weights in sweep order
  for (int layer = 0; layer < LAYER_COUNT; layer++) {
    for (int sweep = 0; sweep < layer_sweeps(layer, lanes); sweep++) {
      int busy = busy_lanes(layer, lanes, sweep);

      for (int cycle = 0; cycle < layer_length(layer); cycle++) {
        for (int lane = 0; lane < busy; lane++) {
          put_byte(image, position, (uint8_t)task_weight(net, layer, sweep * lanes + lane, cycle));
          position++;
        }
      }
    }
  }
  image->weights_packed = position;

  // bias rows, little-endian in each 32-bit field
  for (int k = 0; k < BIAS_COUNT; k++) {
    uint32_t bias = (uint32_t)net->bias[k];
    uint8_t *field = &image->row[BIAS_ROW0 + k / 8][4 * (k % 8)];

    for (int i = 0; i < 4; i++) {
      field[i] = (uint8_t)(bias >> (8 * i));
    }
  }

  image->rows_used = (position + ROW_BYTES - 1) / ROW_BYTES;
  if (image->rows_used < BIAS_ROW0 + BIAS_ROWS) {
    image->rows_used = BIAS_ROW0 + BIAS_ROWS;
  }
}

static int32_t image_bias(const struct weight_image *image, int k)
{
  const uint8_t *field = image->row[BIAS_ROW0 + k / 8] + 4 * (k % 8);
  uint32_t       bias  = 0;

  for (int i = 3; i >= 0; i--) {
    bias = (bias << 8) | field[i];
  }
  return (int32_t)bias;
}

// -----------------------------------------------------------------------------
// Lane-level MAC array
// -----------------------------------------------------------------------------

void packed_layer_sums(void *source, enum layer layer, const int8_t *input, int64_t *sums)
{
  struct packed_source      *packed   = source;
  const struct weight_image *image    = packed->image;
  int                        lanes    = image->lanes;
  long                       position = layer_start(layer, lanes);
  uint32_t                   accumulator[MAX_LANES];
  int32_t                    input_part[MAX_LANES];

  for (int sweep = 0; sweep < layer_sweeps(layer, lanes); sweep++) {
    int busy = busy_lanes(layer, lanes, sweep);

    for (int cycle = 0; cycle < layer_length(layer); cycle++) {
      long    row    = position / ROW_BYTES;
      int     offset = position % ROW_BYTES;
      uint8_t window[2 * ROW_BYTES];

      // two-row window at the weight register
      memcpy(window, image->row[row], ROW_BYTES);
      memcpy(window + ROW_BYTES, image->row[row + 1], ROW_BYTES);
      if (offset + busy > 2 * ROW_BYTES || (lanes == MAX_LANES && offset != 0)) {
        packed->window_errors++;
      }

      for (int lane = 0; lane < busy; lane++) {
        int     task    = sweep * lanes + lane;
        int     restart = layer == LAYER_GRU && task >= 2 * HIDDEN && cycle == HIDDEN;
        int32_t product = (int8_t)window[offset + lane] * input[cycle];

        if (restart) {
          input_part[lane] = (int32_t)accumulator[lane];
        }
        if (cycle == 0 || restart) {
          accumulator[lane] = (uint32_t)product;
        } else {
          accumulator[lane] += (uint32_t)product;
        }
      }

      position += busy;
      packed->mac_cycles[layer]++;
    }

    // bias add in the activation unit
    for (int lane = 0; lane < busy; lane++) {
      int     task  = sweep * lanes + lane;
      int32_t total = (int32_t)accumulator[lane];
      int     index;

      switch (layer) {
      case LAYER_DENSE:
        index = OUT_DENSE + task;
        break;
      case LAYER_GRU:
        if (task >= 2 * HIDDEN) {
          int unit = task - 2 * HIDDEN;

          sums[OUT_CAND_IN + unit] = (int64_t)input_part[lane] + image_bias(image, OUT_CAND_IN + unit);
          index = OUT_CAND_REC + unit;
        } else {
          index = OUT_RESET + task;
        }
        break;
      default:
        index = OUT_GAIN + task;
        break;
      }
      sums[index] = (int64_t)total + image_bias(image, index);
    }
  }
}
