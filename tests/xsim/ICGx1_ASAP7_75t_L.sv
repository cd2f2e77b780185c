// =============================================================================
// ICGx1_ASAP7_75t_L.sv
// Four-state simulation model of the kit clock gate
// =============================================================================

`timescale 1ns / 100fs

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;
  logic enable_known;
  bit   unknown_closed;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  // An unknown enable gives an unknown clock, which the flops behind take as a
  // rising edge, so a group would load its reset through a gate that the reset
  // never opens. The bench also runs with unknown enables held closed.
  initial begin
    unknown_closed = $test$plusargs("icg_unknown_closed");
  end

  assign enable_known = enable_latch === 1'b0 || enable_latch === 1'b1;
  assign GCLK         = (unknown_closed && !enable_known) ? 1'b0 : CLK & enable_latch;

endmodule
