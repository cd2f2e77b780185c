# =============================================================================
# jaleo_nr.sdc
# Flow constraints: functional mode with test inputs free
# =============================================================================

source $::env(FUNC_SDC)

# Placement and repair see the functional paths and, with scan_en and
# test_mode released, the scan enable tree and the test mode reset path as
# well. Sign-off holds both inputs constant in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set test_inputs [get_ports {scan_en test_mode}]

set_input_delay -clock core_clk 0 $test_inputs
set_input_delay -clock hclk     0 -add_delay $test_inputs

# Sign-off holds both inputs constant in every mode, and their input delay
# counts from the ideal clock, so hold against the built tree would ask for
# the whole insertion delay in buffers on every scan enable pin. Their hold
# is not repaired.
set_false_path -hold -from $test_inputs

# The hclk budget of a scan input serves the chains of hclk flops. Into the
# head of a core_clk chain it is no clock crossing: that link has the same
# port's core_clk budget, which bounds it in setup and hold, so the flow
# does not apply the crossing bound (one core period from the hclk mean
# arrival) to it. Applied, it held the scan input links of the core_clk
# chains 11 to 30 ps from that bound at global route in run R15, and the
# hold repair, which keeps setup slack, could not add delay there: it
# stopped (RSZ-0064) with u_weight_bus.bank_select_q[4]/SI at +2.5 ps, which
# sign-off read at -2.3 ps at the fast corner. Sign-off's functional SDC
# keeps the bound, which the routed links meet by far (+96.8 ps at SS in
# R15), because the chains, and with them these paths, come only with the
# stitching after placement, and the early checks run on the unstitched
# netlist.
set_false_path -from [get_clocks hclk] -through [get_ports scan_in*] -to [get_clocks core_clk]

# Fanout bound for repair. On R09 a BUFx10 placement buffer drove 76 loads
# at 337 ps of slew in sign-off's extraction (limit 320 ps), where placement
# estimated 165 ps and global routing 248 ps with nearly the same wire
# capacitance (22, 24 and 27 fF): the estimates miss the resistance of the
# routed tree to its far loads. Nets of more than 24 loads become buffer
# trees, which keeps each routed tree short.
set_max_fanout 24 [current_design]

# The host read return (u_weight_bus.host_channel_return_q into
# u_weight_loader.read_pipe_q) selects a word from the channels across the
# block, and its long select and mux nets came out of detailed routing far
# heavier than global route's estimate. In R21 its worst end read +43.9 ps
# at SS on that estimate and -23.7 ps on the routed block's extraction: the
# OA211x2 mux output drove 14.8 fF in place of 9.8 fF, the select
# inverter 13.0 fF in place of 11.1 fF, and the path's cells took 59.9 ps
# more, so repair after global route, whose margin is 30 ps, never touched
# it. The flow times the path to 40 ps less than the period (the max delay
# counts the clock latencies, uncertainty and setup time as the period
# does; a report on R21's extraction gave the slack less the difference).
# Sign-off's constraints keep the full period; this only asks more of the
# flow.
set_max_delay 849 \
  -from [get_pins -of_objects [get_cells u_weight_bus.host_channel_return_q*] -filter "lib_pin_name == CLK"] \
  -to   [get_pins -of_objects [get_cells u_ahb_regs.u_weight_loader.read_pipe_q*] -filter "lib_pin_name == D"]
