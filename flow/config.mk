# =============================================================================
# config.mk
# OpenROAD-flow-scripts settings of jaleo_nr
# =============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR      = $(PROJECT_ROOT)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM    = asap7
export DESIGN_NAME = jaleo_nr

RTL_FILES ?= $(PROJECT_ROOT)/rtl/jaleo_pkg.sv \
             $(filter-out %/jaleo_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_DIR)/jaleo_nr.sdc
export FUNC_SDC           = $(PROJECT_ROOT)/constraints/jaleo_nr_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The flow's own stage reports are not read, and cost half a minute each.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# Wire values fitted to the extraction of a routed layout
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram_256x64
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Synthesis maps at the slow corner. The SRAMs have a typical view only, which
# serves both corners and gets its own derate in the SDC.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The kit's adder map (FAx1, HAxp5) and the generic ABC pass give slow
# carry chains, so adders are left to the final ABC mapping at the period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nordff
export ABC_CLOCK_PERIOD_IN_PS = 889
export POST_SYNTH_TCL         = $(FLOW_DIR)/scan_swap.tcl

# Registers keep their RTL names and bits, so that sign-off pairs every one
# with the RTL: small register arrays stay flops rather than memories, no
# register moves into a ROM's read port (-nordff), and parallel pipelines
# with the same input are not merged stage by stage (synth_keep.tcl).
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export CORE_TARGET_UTILIZATION = 0.54
export CORE_TARGET_ASPECT      = 1.3
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL             = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export MAX_ROUTING_LAYER       = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# Slew is repaired to 80% of the Liberty limit on estimated wires: in R05 a
# BUFx10 placement buffer drove 108 loads at 347 ps on extracted wires (limit
# 320 ps) while the flow's estimate stood within the limit.
export SLEW_MARGIN   = 20

# Chains are stitched by location once the cells are placed.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Timing is repaired in the post-tree hook, after the SDC is read again with
# the tree built. SDC_FILE is unset by then, so the hook takes FLOW_SDC.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export FLOW_SDC               = $(SDC_FILE)

# The tree is built on the two clock ports' nets alone, and its sinks are
# the clock gates, each cloned at its registers by cts_prepare.tcl, and the
# free registers. A gate then drives its registers as a leaf buffer does,
# and the gated nets get no buffers of their own. On R17's placement, with
# the fitted wire values, R17's tree (two buffer levels under each gate)
# spread the registers from 346 to 426 ps and this one from 291 to 329 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -clk_nets {core_clk hclk}
export SKIP_CTS_REPAIR_TIMING = 1

# Clock gate clones (cts_prepare.tcl): at most CLOCK_GATE_GROUP registers
# within CLOCK_GATE_SPAN um (x plus y) for each clone; each gate then takes
# the smallest size whose slew at its registers stays within
# CLOCK_GATE_SLEW ps on estimated wires (cts_finish.tcl; empty: ICGx5),
# and a gate whose registers come more than CLOCK_GATE_LATE ps after the
# median register is taken a size up at a time. On R20's placement, sizes
# within 65 ps gave the tree's cells 5.07 mW at SS against 5.21 mW with
# every gate at ICGx5, and spread the registers over 293.6 to 334.4 ps
# against 288.4 to 329.4 ps (probe g1, run record R19, section 12).
export CLOCK_GATE_GROUP ?= 24
export CLOCK_GATE_SPAN  ?= 30
export CLOCK_GATE_SLEW  ?= 65
export CLOCK_GATE_LATE  ?= 12

# Sign-off reads hold one corner at a time on extracted wires, and the
# fakeram inputs ask for 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN      = 15

# Repair after global route keeps 30 ps of setup for the routed wires. In
# R15 it stopped at +0.006 ps, and extraction of the routed block read the
# host read return (u_weight_bus.host_channel_return_q to
# u_weight_loader.read_pipe_q) 15.7 ps worse than the global-route estimate:
# -12.6 ps at SS on three ends, where the route's OA211x2 drove 20.7 fF in
# place of 16.4 fF. R17 stopped at +15.2 ps with a margin of 20 and signed
# off at +25.0 ps, on the platform's wire values, whose resistance is 1.1
# to 1.6 times the extraction's. The fitted values of set_rc.tcl take that
# pessimism out of the estimate, so the margin grows by 10 ps.
# The floorplan's and the tree's repairs keep 0 ps (floorplan.tcl,
# cts_finish.tcl), since their estimates are no closer to the routed wires.
export SETUP_SLACK_MARGIN     = 30

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
