// =============================================================================
// ICGx3_ASAP7_75t_L.sv
// Functional model of the kit clock gate
// =============================================================================

`timescale 1ns / 1ps

module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
