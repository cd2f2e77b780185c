# =============================================================================
# jaleo_nr_shift.sdc
# Scan shift mode constraints of jaleo_nr
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name hclk     -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: the tester drives the core reset tree through the pin.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take SI, clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# No chain mixes the two clocks, and the functional crossings keep their
# synchronizers. Hold is not checked between the unrelated clocks.

# Fabric to core: bounded by the shift period.
set_max_delay 5000 -from [get_clocks hclk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric: bounded by the shift period.
set_max_delay 5000 -from [get_clocks core_clk] -to [get_clocks hclk] -ignore_clock_latency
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
# Core clock ports
# -----------------------------------------------------------------------------

# In test mode core_rst_n reaches the core reset tree directly, so the tester
# drives it on core_clk like the stream ports.
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready core_rst_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast}]

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs

# The synchronizer's two stages still take core_rst_n on their clear pins, but
# test mode selects the port in place of their output, so their removal has
# no effect. Recovery stays checked.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset.stage*_q*/RESETN}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]
set fabric_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp irq}]

set_input_delay  {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# A chain belongs to one clock, which is fixed only when the chains are
# stitched, so each scan port carries the budget on both clocks.
set scan_inputs  [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 2000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_input_delay  {*}$fabric_outside -max 2000 -add_delay $scan_inputs
set_input_delay  {*}$fabric_outside -min 0    -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs
set_output_delay {*}$fabric_outside -max 2000 -add_delay $scan_outputs
set_output_delay {*}$fabric_outside -min 0    -add_delay $scan_outputs
