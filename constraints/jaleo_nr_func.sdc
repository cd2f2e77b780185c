# =============================================================================
# jaleo_nr_func.sdc
# Functional mode constraints of jaleo_nr
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 889  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan flops take D, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the core reset tree is driven by reset_sync, not by the pin.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# core_clk and hclk are asynchronous. Every crossing is a two-stage
# synchronizer or data that a synchronized four-phase request or acknowledge
# qualifies. Hold is not checked between the unrelated clocks.

# Fabric to core: bounded by the core_clk period, so the data settles at
# least one cycle before its qualifier leaves the synchronizer.
set_max_delay 889 -from [get_clocks hclk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric: bounded by the hclk period, for the same reason.
set_max_delay 2500 -from [get_clocks core_clk] -to [get_clocks hclk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports {hrdata* hreadyout hresp irq}]
set_load 5  [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast scan_out*}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Streams (core_clk)
# -----------------------------------------------------------------------------

set core_outside   [at_mean_arrival core_clk]
set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast}]

set_input_delay  {*}$core_outside -max 360 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# -----------------------------------------------------------------------------
# AHB-Lite and interrupt (hclk)
# -----------------------------------------------------------------------------

# hresetn is released on an hclk edge and taken like any other AHB input.
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs     [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs    [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$fabric_outside -max 1300 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs
set_output_delay {*}$fabric_outside -max 1250 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0    [get_ports irq]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# core_rst_n is asserted asynchronously and released through reset_sync.
# Its path to the synchronizer's clear pins is bounded by one core period.
# The release is resynchronized, so removal is not checked.
set_max_delay 889 -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]

# -----------------------------------------------------------------------------
# Scan inputs (both clocks)
# -----------------------------------------------------------------------------

# In this mode a scan input reaches only the SI pins of the first flop of its
# chain, whose flop takes D. It still gets the stream budget on both clocks,
# because the chains are stitched by location and a port may feed either
# clock's chain, and the flow then repairs hold on the scan input links.
set scan_inputs [get_ports scan_in*]

set_input_delay {*}$core_outside -max 360 $scan_inputs
set_input_delay {*}$core_outside -min 0   $scan_inputs
set_input_delay {*}$fabric_outside -max 360 -add_delay $scan_inputs
set_input_delay {*}$fabric_outside -min 0   -add_delay $scan_inputs
