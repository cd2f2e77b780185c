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
  input  logic [ROW_BITS-1:0]  weight_row,
  input  logic [7:0]           broadcast_element,
  input  logic                 broadcast_valid,
  input  logic                 broadcast_first,
  input  logic                 broadcast_last,
  input  logic                 broadcast_shift,
  output logic [31:0]          result
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int GROUP_LANES   = 4;
  localparam int LEVEL2_COPIES = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int LEVEL1_COPIES = (LEVEL2_COPIES + GROUP_LANES - 1) / GROUP_LANES;

  // Below 32 lanes the weight row needs a two-row window in the weight bus,
  // which this design does not build.
  if (LANES != 32) begin : g_lanes_check
    $fatal(1, "mac_array supports LANES = 32 only");
  end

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
    logic       shift_q;

    (* keep *)
    always_ff @(posedge clk) begin
      element_q <= broadcast_element;
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        valid_q <= broadcast_valid;
        first_q <= broadcast_first;
        last_q  <= broadcast_last;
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
    logic       shift_q;

    (* keep *)
    always_ff @(posedge clk) begin
      element_q <= g_level1[SOURCE].element_q;
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        shift_q <= 1'b0;
      end else begin
        valid_q <= g_level1[SOURCE].valid_q;
        first_q <= g_level1[SOURCE].first_q;
        last_q  <= g_level1[SOURCE].last_q;
        shift_q <= g_level1[SOURCE].shift_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes and result chain
  // ---------------------------------------------------------------------------

  logic [31:0] chain [LANES + 1];

  assign chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    mac_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .weight    (weight_row[8 * lane +: 8]),
      .element   (g_level2[GROUP].element_q),
      .valid     (g_level2[GROUP].valid_q),
      .first     (g_level2[GROUP].first_q),
      .last      (g_level2[GROUP].last_q),
      .shift     (g_level2[GROUP].shift_q),
      .chain_in  (chain[lane + 1]),
      .chain_out (chain[lane])
    );
  end

  assign result = chain[0];

endmodule
