// =============================================================================
// mac_array.sv
// MAC lanes, broadcast registers and result chain
// =============================================================================

module mac_array
  import jaleo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [8*LANES-1:0]   lane_weights,
  input  logic [7:0]           broadcast_element,
  input  logic                 broadcast_valid,
  input  logic                 broadcast_first,
  input  logic                 broadcast_last,
  input  logic                 broadcast_split,
  input  logic                 broadcast_shift,
  output logic [31:0]          result
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int GROUP_LANES    = 4;
  localparam int LEVEL2_COPIES  = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int LEVEL1_COPIES  = (LEVEL2_COPIES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int CANDIDATE_LANE = (2 * HIDDEN) % LANES;

  // ---------------------------------------------------------------------------
  // Broadcast level 1
  // ---------------------------------------------------------------------------

  // Both levels are replicated on purpose, one copy for each group of lanes.
  // Keep on each register process stops synthesis from merging the copies.
  for (genvar copy = 0; copy < LEVEL1_COPIES; copy++) begin : g_level1
    logic [7:0] element_q;
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic       split_q;
    logic       shift_q;

    (* keep *)
    always_ff @(posedge clk) begin
      element_q <= broadcast_element;
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        split_q <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        valid_q <= broadcast_valid;
        first_q <= broadcast_first;
        last_q  <= broadcast_last;
        split_q <= broadcast_split;
        shift_q <= broadcast_shift;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast level 2
  // ---------------------------------------------------------------------------

  for (genvar copy = 0; copy < LEVEL2_COPIES; copy++) begin : g_level2
    localparam int SOURCE = copy / GROUP_LANES;

    logic [7:0] element_q;
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic       split_q;
    logic       shift_q;

    (* keep *)
    always_ff @(posedge clk) begin
      element_q <= g_level1[SOURCE].element_q;
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        split_q <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        valid_q <= g_level1[SOURCE].valid_q;
        first_q <= g_level1[SOURCE].first_q;
        last_q  <= g_level1[SOURCE].last_q;
        split_q <= g_level1[SOURCE].split_q;
        shift_q <= g_level1[SOURCE].shift_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes and result chain
  // ---------------------------------------------------------------------------

  logic [31:0] chain [LANES + 1];

  assign chain[LANES] = '0;

  // In the GRU sweep that holds both gates and candidates, the restart at
  // cycle 64 is flagged as split and the gate lanes below CANDIDATE_LANE
  // ignore it, so they keep one dot product over the whole sweep.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    logic first;
    logic last;

    if (lane < CANDIDATE_LANE) begin : g_gate_lane
      assign first = g_level2[GROUP].first_q && !g_level2[GROUP].split_q;
      assign last  = g_level2[GROUP].last_q && !g_level2[GROUP].split_q;
    end else begin : g_candidate_lane
      assign first = g_level2[GROUP].first_q;
      assign last  = g_level2[GROUP].last_q;
    end

    mac_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .weight    (lane_weights[8 * lane +: 8]),
      .element   (g_level2[GROUP].element_q),
      .valid     (g_level2[GROUP].valid_q),
      .first     (first),
      .last      (last),
      .shift     (g_level2[GROUP].shift_q),
      .chain_in  (chain[lane + 1]),
      .chain_out (chain[lane])
    );
  end

  assign result = chain[0];

endmodule
