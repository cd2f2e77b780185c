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

  // Both levels are replicated on purpose, one copy for each group of lanes;
  // keep stops synthesis from merging the copies back into one net.
  (* keep *) logic [7:0] level1_element [LEVEL1_COPIES];
  (* keep *) logic       level1_valid   [LEVEL1_COPIES];
  (* keep *) logic       level1_first   [LEVEL1_COPIES];
  (* keep *) logic       level1_last    [LEVEL1_COPIES];
  (* keep *) logic       level1_shift   [LEVEL1_COPIES];

  for (genvar copy = 0; copy < LEVEL1_COPIES; copy++) begin : g_level1
    always_ff @(posedge clk) begin
      level1_element[copy] <= broadcast_element;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level1_valid[copy] <= 1'b0;
        level1_first[copy] <= 1'b0;
        level1_last[copy]  <= 1'b0;
        level1_shift[copy] <= 1'b0;
      end else begin
        level1_valid[copy] <= broadcast_valid;
        level1_first[copy] <= broadcast_first;
        level1_last[copy]  <= broadcast_last;
        level1_shift[copy] <= broadcast_shift;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast level 2
  // ---------------------------------------------------------------------------

  (* keep *) logic [7:0] level2_element [LEVEL2_COPIES];
  (* keep *) logic       level2_valid   [LEVEL2_COPIES];
  (* keep *) logic       level2_first   [LEVEL2_COPIES];
  (* keep *) logic       level2_last    [LEVEL2_COPIES];
  (* keep *) logic       level2_shift   [LEVEL2_COPIES];

  for (genvar copy = 0; copy < LEVEL2_COPIES; copy++) begin : g_level2
    localparam int SOURCE = copy / GROUP_LANES;

    always_ff @(posedge clk) begin
      level2_element[copy] <= level1_element[SOURCE];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level2_valid[copy] <= 1'b0;
        level2_first[copy] <= 1'b0;
        level2_last[copy]  <= 1'b0;
        level2_shift[copy] <= 1'b0;
      end else begin
        level2_valid[copy] <= level1_valid[SOURCE];
        level2_first[copy] <= level1_first[SOURCE];
        level2_last[copy]  <= level1_last[SOURCE];
        level2_shift[copy] <= level1_shift[SOURCE];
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
      .element   (level2_element[GROUP]),
      .valid     (level2_valid[GROUP]),
      .first     (level2_first[GROUP]),
      .last      (level2_last[GROUP]),
      .shift     (level2_shift[GROUP]),
      .chain_in  (chain[lane + 1]),
      .chain_out (chain[lane])
    );
  end

  assign result = chain[0];

endmodule
