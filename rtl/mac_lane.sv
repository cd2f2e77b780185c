// =============================================================================
// mac_lane.sv
// One MAC lane with its result chain stage
// =============================================================================

module mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  weight,
  input  logic [7:0]  element,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic        shift,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  // ---------------------------------------------------------------------------
  // Lane weight register
  // ---------------------------------------------------------------------------

  logic [7:0] weight_q;

  always_ff @(posedge clk) begin
    weight_q <= weight;
  end

  // ---------------------------------------------------------------------------
  // Product
  // ---------------------------------------------------------------------------

  logic               product_clk;
  logic signed [15:0] product_q;
  logic               valid_q;
  logic               first_q;
  logic               last_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= $signed(weight_q) * $signed(element);
  end

  // Keep stops synthesis from sharing these flags between lanes, because each
  // accumulate loop must stay within its own lane.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= valid;
      first_q <= first;
      last_q  <= valid && last;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate loop
  // ---------------------------------------------------------------------------

  logic               accumulate_clk;
  logic signed [31:0] product_wide;
  logic signed [31:0] accumulate_q;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  assign product_wide = 32'(product_q);

  // The first product of a dot product loads the accumulator, so sweeps run
  // back to back with no clearing cycle.
  always_ff @(posedge accumulate_clk) begin
    if (first_q) begin
      accumulate_q <= product_wide;
    end else begin
      accumulate_q <= accumulate_q + product_wide;
    end
  end

  // ---------------------------------------------------------------------------
  // Result chain stage
  // ---------------------------------------------------------------------------

  logic        capture_q;
  logic        result_clk;
  logic [31:0] result_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= last_q;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture_q || shift),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture_q) begin
      result_q <= accumulate_q;
    end else begin
      result_q <= chain_in;
    end
  end

  assign chain_out = result_q;

endmodule
