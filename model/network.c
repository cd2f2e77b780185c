// =============================================================================
// network.c
// Dense layer, GRU and heads by direct matrix products
// =============================================================================

#include "jaleo_model.h"

// -----------------------------------------------------------------------------
// Layer tasks
// -----------------------------------------------------------------------------

int layer_tasks(enum layer layer)
{
  static const int tasks[LAYER_COUNT] = { HIDDEN, 3 * HIDDEN, HEAD_OUTPUTS };

  return tasks[layer];
}

int layer_length(enum layer layer)
{
  static const int length[LAYER_COUNT] = { FEATURES, 2 * HIDDEN, HIDDEN };

  return length[layer];
}

// weight of a task at one sweep cycle
int task_weight(const struct network *net, enum layer layer, int task, int cycle)
{
  int unit;

  switch (layer) {
  case LAYER_DENSE:
    return net->w_d[task][cycle];

  case LAYER_GRU:
    if (task < HIDDEN) {
      unit = task;
      return cycle < HIDDEN ? net->w_ir[unit][cycle] : net->w_hr[unit][cycle - HIDDEN];
    }
    if (task < 2 * HIDDEN) {
      unit = task - HIDDEN;
      return cycle < HIDDEN ? net->w_iz[unit][cycle] : net->w_hz[unit][cycle - HIDDEN];
    }
    unit = task - 2 * HIDDEN;
    return cycle < HIDDEN ? net->w_in[unit][cycle] : net->w_hn[unit][cycle - HIDDEN];

  default:
    if (task < GAINS) {
      return net->w_g[task][cycle];
    }
    return net->w_f[task - GAINS][cycle];
  }
}

// -----------------------------------------------------------------------------
// Direct matrix products
// -----------------------------------------------------------------------------

static int64_t dot(const int8_t *weights, const int8_t *input, int length)
{
  int64_t sum = 0;

  for (int i = 0; i < length; i++) {
    sum += (int64_t)weights[i] * input[i];
  }
  return sum;
}

void direct_layer_sums(void *source, enum layer layer, const int8_t *input, int64_t *sums)
{
  const struct network *net = source;
  const int8_t         *a   = input;
  const int8_t         *h8  = input + HIDDEN;

  switch (layer) {
  case LAYER_DENSE:
    for (int u = 0; u < HIDDEN; u++) {
      sums[OUT_DENSE + u] = dot(net->w_d[u], input, FEATURES) + net->bias[OUT_DENSE + u];
    }
    break;

  case LAYER_GRU:
    for (int u = 0; u < HIDDEN; u++) {
      sums[OUT_RESET + u]    = dot(net->w_ir[u], a, HIDDEN) + dot(net->w_hr[u], h8, HIDDEN) + net->bias[OUT_RESET + u];
      sums[OUT_UPDATE + u]   = dot(net->w_iz[u], a, HIDDEN) + dot(net->w_hz[u], h8, HIDDEN) + net->bias[OUT_UPDATE + u];
      sums[OUT_CAND_IN + u]  = dot(net->w_in[u], a, HIDDEN) + net->bias[OUT_CAND_IN + u];
      sums[OUT_CAND_REC + u] = dot(net->w_hn[u], h8, HIDDEN) + net->bias[OUT_CAND_REC + u];
    }
    break;

  default:
    for (int j = 0; j < GAINS; j++) {
      sums[OUT_GAIN + j] = dot(net->w_g[j], input, HIDDEN) + net->bias[OUT_GAIN + j];
    }
    for (int j = 0; j < TAPS; j++) {
      sums[OUT_TAP + j] = dot(net->w_f[j], input, HIDDEN) + net->bias[OUT_TAP + j];
    }
    break;
  }
}

// -----------------------------------------------------------------------------
// Forward pass of one frame
// -----------------------------------------------------------------------------

static void requantize(struct network_out *out, int first, int count, int shift)
{
  for (int k = first; k < first + count; k++) {
    out->pre[k] = sat16(round_shift(out->sums[k], shift));
  }
}

void network_forward(const struct mac_engine *engine, const struct shifts *shifts,
                     const int8_t features[FEATURES], const int16_t h[HIDDEN], struct network_out *out)
{
  int8_t gru_input[2 * HIDDEN];
  int8_t h8_new[HIDDEN];

  // input dense layer
  engine->layer_sums(engine->source, LAYER_DENSE, features, out->sums);
  requantize(out, OUT_DENSE, HIDDEN, shifts->dense);
  for (int u = 0; u < HIDDEN; u++) {
    out->a[u] = tanh8(out->pre[OUT_DENSE + u]);
  }

  // gates and candidate parts
  for (int u = 0; u < HIDDEN; u++) {
    gru_input[u]          = out->a[u];
    gru_input[HIDDEN + u] = sat8(round_shift(h[u], 8));
  }
  engine->layer_sums(engine->source, LAYER_GRU, gru_input, out->sums);
  requantize(out, OUT_RESET, 4 * HIDDEN, shifts->gru);

  // state update
  for (int u = 0; u < HIDDEN; u++) {
    int64_t xn = out->pre[OUT_CAND_IN + u];
    int64_t hn = out->pre[OUT_CAND_REC + u];

    out->r[u]        = sigmoid8(out->pre[OUT_RESET + u]);
    out->z[u]        = sigmoid8(out->pre[OUT_UPDATE + u]);
    out->cand_pre[u] = sat16(xn + round_shift((int64_t)out->r[u] * hn, 8));
    out->n[u]        = tanh16(out->cand_pre[u]);
    out->h_new[u]    = sat16(out->n[u] + round_shift((int64_t)out->z[u] * ((int64_t)h[u] - out->n[u]), 8));
    h8_new[u]        = sat8(round_shift(out->h_new[u], 8));
  }

  // gain and deep-filter heads
  engine->layer_sums(engine->source, LAYER_HEADS, h8_new, out->sums);
  requantize(out, OUT_GAIN, HEAD_OUTPUTS, shifts->head);
  for (int j = 0; j < GAINS; j++) {
    out->g[j] = sigmoid8(out->pre[OUT_GAIN + j]);
  }
  for (int j = 0; j < TAPS; j++) {
    out->t[j] = tanh8(out->pre[OUT_TAP + j]);
  }
}
