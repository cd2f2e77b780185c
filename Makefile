# =============================================================================
# Makefile
# Build targets of the Jaleo-NR block
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow

.PHONY: help
help:
	@echo "make synth | floorplan | global-place | place | cts | route | finish | place-timing | check-floorplan | layout-image | ci-flow | clean-flow"
	@echo "make scan-sim | lane-slack | vt-mix | clock-skew | own-checks | wire-rc-fit"
	@echo "make bump-sources | handoff | signoff"

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

FLOW_WORK  := $(BUILD)/flow
FLOW_CORES := 8

# The platform overwrites DONT_USE_CELLS from a design configuration, so the
# list is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The platform adds decaps of every Vt to the fill list. Placed after
# routing, they can break spacing to the wires, so rows get plain fillers,
# of every Vt in use, since the filler must match its neighbours' implant.
FLOW_FILL := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Checks run through pipes, so bash with pipefail keeps their exit status.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
         PROJECT_ROOT=$(PROJECT_ROOT) \
         WORK_HOME=$(FLOW_WORK) \
         NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)" \
         FILL_CELLS="$(FLOW_FILL)" \
         SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place global-place
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

# Scan stitching ends the placement, so each stage below starts stitched.
.PHONY: cts route finish
cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Timing after placement, at the slow corner with estimated parasitics
.PHONY: place-timing
place-timing: place
	$(call ORFS_RUN,flow/placed_timing.tcl,3_placed_timing)

# Floorplan and scan targets, on the global or the detailed placement
CHECK_ODB ?= 3_place.odb

.PHONY: check-floorplan check-final
check-floorplan:
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan) CHECK_ODB=$(CHECK_ODB)

check-final:
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_final) FLOW_VARIANT=$(FINAL_VARIANT) CHECK_ODB=6_final.odb

.PHONY: layout-image layout-image-final
layout-image: place
	$(call ORFS_RUN,flow/layout_image.tcl,layout_image) IMAGE_ODB=3_place.odb IMAGE_FILE=$(BUILD)/jaleo_nr_placed.png

# The routing picture of the flow's final report, scaled for the README
FINAL_REPORTS = $(FLOW_WORK)/reports/asap7/jaleo_nr/$(FINAL_VARIANT)

.PHONY: doc-image
doc-image:
	convert $(FINAL_REPORTS)/final_routing.webp.png -resize 800x800 -colors 64 $(PROJECT_ROOT)/doc/images/jaleo_nr_routed.png

layout-image-final:
	$(call ORFS_RUN,flow/layout_image.tcl,layout_image_final) FLOW_VARIANT=$(FINAL_VARIANT) \
	  IMAGE_ODB=6_final.odb IMAGE_FILE=$(BUILD)/jaleo_nr_final.png

# Probe for the run records: slew of the worst nets of the final layout as
# the base variant's placement and global routing estimated it and as
# extracted, in
# $(BUILD)/slew_estimates.txt
SLEW_NETS := $(BUILD)/slew_nets.txt

.PHONY: slew-estimates
slew-estimates:
	rm -f $(SLEW_NETS)
	for stage in final place grt; do \
	  variant=$$(test $$stage = final && echo $(FINAL_VARIANT) || echo base); \
	  $(call ORFS_RUN,runs/probes/slew_estimates.tcl,slew_$$stage) FLOW_VARIANT=$$variant \
	    SLEW_STAGE=$$stage SLEW_NETS=$(SLEW_NETS) > $(BUILD)/slew_$$stage.log || exit 1; \
	done
	grep -h '^slew_estimate' $(BUILD)/slew_final.log $(BUILD)/slew_place.log $(BUILD)/slew_grt.log \
	  > $(BUILD)/slew_estimates.txt
	cat $(BUILD)/slew_estimates.txt

# Probe for the run records: register clock arrivals by region on
# estimated wires, for the tree as the flow builds it and for the tree
# builder's stock settings without the balancing hook (variant stock, built
# from the base variant's placement), in $(BUILD)/clock_regions_*.txt
.PHONY: clock-regions
clock-regions:
	mkdir -p $(FLOW_WORK)/results/asap7/jaleo_nr/stock
	cp $(FLOW_WORK)/results/asap7/jaleo_nr/base/3_place.odb $(FLOW_WORK)/results/asap7/jaleo_nr/base/3_place.sdc \
	  $(FLOW_WORK)/results/asap7/jaleo_nr/stock/
	$(ORFS) FLOW_VARIANT=stock CTS_ARGS= POST_CTS_TCL= do-4_1_cts
	for variant in stock base; do \
	  $(call ORFS_RUN,runs/probes/clock_regions.tcl,clock_regions) FLOW_VARIANT=$$variant \
	    CLOCK_ODB=4_1_cts.odb CLOCK_SDC=4_cts.sdc > $(BUILD)/clock_regions_$$variant.log || exit 1; \
	  grep '^clock_region' $(BUILD)/clock_regions_$$variant.log > $(BUILD)/clock_regions_$$variant.txt; \
	  cat $(BUILD)/clock_regions_$$variant.txt; \
	done

# Probe for the run records: per-layer wire R and C of the final layout's
# extraction, fitted against the flow's set_rc.tcl (WIRE_RC_SET), with the clock paths
# to WIRE_RC_PINS traced, in $(BUILD)/wire_rc_fit.txt. A $ in a pin name is
# written $$, on the command line too.
WIRE_RC_PINS ?= u_sequencer.bank_enable[4]$$_SDFF_PN0_/CLK g_wbank[4].u_wbank.u_macro/clk
WIRE_RC_SET  ?= $(PROJECT_ROOT)/flow/set_rc.tcl

.PHONY: wire-rc-fit
wire-rc-fit:
	python3 $(PROJECT_ROOT)/scripts/wire_rc_fit.py $(FLOW_WORK)/results/asap7/jaleo_nr/$(FINAL_VARIANT) \
	  $(FLOW_HOME)/platforms/asap7 $(BUILD)/wire_rc_fit.txt --set-rc $(WIRE_RC_SET) \
	  $(foreach pin,$(WIRE_RC_PINS),--trace-pin '$(pin)')
	cat $(BUILD)/wire_rc_fit.txt

# CI: the flow through global placement in a variant of its own, then the
# constraint, macro, supply, floorplan and scan checks. Its placement is not
# timing driven, which alone takes 10 minutes at full size, and timing is
# read on the full flow. Supplies are checked on the floorplan, where every
# placed cell sits in a row.
CI     = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0
CI_RUN = $(CI) run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

CHECK_SDCS := constraints/jaleo_nr_func.sdc constraints/jaleo_nr_shift.sdc flow/jaleo_nr.sdc

.PHONY: ci-flow
ci-flow:
	$(CI) 3_3_place_gp
	$(foreach sdc,$(CHECK_SDCS),$(call CI_RUN,flow/check_flow.tcl,check_flow_$(basename $(notdir $(sdc)))) \
	  CHECK_ODB=2_floorplan.odb CHECK_SDC=$(PROJECT_ROOT)/$(sdc) CHECK_SHIFT=$(if $(findstring shift,$(sdc)),1,0) &&) true
	$(call CI_RUN,scripts/check_floorplan.tcl,check_floorplan) CHECK_ODB=3_3_place_gp.odb CHECK_STAGE=global

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# -----------------------------------------------------------------------------
# Supply feed points and hand-off views
# -----------------------------------------------------------------------------

# Feed points of the bump array for the [power] table of the sign-off
# configuration, from the grid as built
BUMP_ODB ?= 6_final.odb

.PHONY: bump-sources
bump-sources:
	$(call ORFS_RUN,flow/bump_sources.tcl,bump_sources) BUMP_ODB=$(BUMP_ODB)

# FINAL_VARIANT=eco takes the views from the ECO's results.
FINAL_VARIANT ?= base
FINAL   := $(FLOW_WORK)/results/asap7/jaleo_nr/$(FINAL_VARIANT)
HANDOFF := $(BUILD)/handoff
VIEW    = $(call ORFS_RUN,flow/handoff_views.tcl,handoff_$(1)) FLOW_VARIANT=$(FINAL_VARIANT) \
            HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$(1)

# The views are written from the final results as they stand, so that a
# changed script or setting never starts the flow again here. One SPEF
# serves every corner, because ASAP7 has one set of extraction rules.
.PHONY: handoff
handoff:
	test -f $(FINAL)/6_final.odb -a -f $(FINAL)/6_final.gds -a -f $(FINAL)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.gds $(HANDOFF)/jaleo_nr.gds
	cp $(FINAL)/6_final.v $(HANDOFF)/jaleo_nr.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/jaleo_nr.spef
	$(call VIEW,lef)
	$(call VIEW,lib) CORNERS=slow
	$(call VIEW,lib) CORNERS=fast
	$(call VIEW,sdc) HANDOFF_MODE=func
	$(call VIEW,sdc) HANDOFF_MODE=shift
	cd $(HANDOFF) && { \
	  echo "commit    $$(git -C $(PROJECT_ROOT) describe --always --dirty --abbrev=7)"; \
	  echo "flow      $(FLOW_WORK)"; \
	  echo "variant   $(FINAL_VARIANT)"; \
	  echo "database  $$(date -r $(FINAL)/6_final.odb '+%Y-%m-%d %H:%M:%S')"; \
	  echo; \
	  printf '%-26s %-7s %12s  %s\n' view scope bytes sha256; \
	  for entry in jaleo_nr.gds:all jaleo_nr.lef:all jaleo_nr.v:all jaleo_nr.spef:all \
	               jaleo_nr_slow.lib:slow jaleo_nr_fast.lib:fast \
	               jaleo_nr_slow_clocks.txt:slow jaleo_nr_fast_clocks.txt:fast \
	               jaleo_nr_func.sdc:func jaleo_nr_shift.sdc:shift; do \
	    file=$${entry%%:*}; \
	    test -s $$file || { echo "handoff: $$file missing" >&2; exit 1; }; \
	    printf '%-26s %-7s %12d  %s\n' $$file $${entry#*:} $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; \
	} > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	cat $(HANDOFF)/MANIFEST

# The views in a test top: pins, placement and port budgets at both corners
.PHONY: view-readback
view-readback:
	HANDOFF_DIR=$(HANDOFF) READBACK_DIR=$(BUILD)/readback FLOW_HOME=$(FLOW_HOME) \
	  timeout 1800 openroad -threads 2 -exit -no_splash $(PROJECT_ROOT)/scripts/view_readback.tcl

# -----------------------------------------------------------------------------
# ECO on the routed block
# -----------------------------------------------------------------------------

# Slew and hold repair on the base variant's routed database before fill, in
# a variant of its own, then the flow's fill, final report and GDS. The
# session reads the base variant's final SPEF for the routed wires, so it
# needs no earlier sign-off run. make signoff-run SIGNOFF_VARIANT=eco judges
# it.
# It loads the flow's own SDC: loaded with the written SDC, whose input
# delays name reference pins, the timer stopped (signal 11) when eco.tcl read
# the SDC again (R09).
FLOW_SDC_FILE   := $(PROJECT_ROOT)/flow/jaleo_nr.sdc
ECO_FROM        := $(FLOW_WORK)/results/asap7/jaleo_nr/base
ECO_RESULTS     := $(FLOW_WORK)/results/asap7/jaleo_nr/eco
# Hold margin of the ECO's swaps: release 1.2 asks for +6.4 ps at FF at
# sign-off, and with 5 ps R20 signed off at +5.5 ps (R21's flow report
# read +3.7 ps on its ECO variant).
ECO_HOLD_MARGIN ?= 10
# Setup margin of the ECO's swaps: release 1.2 asks for +25 ps at SS. On
# R21's routed base (setup -26.5 ps, hold +3.7 ps at FF in the flow's
# report) margins of 25 and 10 took 70 swaps and 87 s, and ended at +25.0 ps
# and +8.7 ps in the ECO's session, with no route.
ECO_SETUP_MARGIN ?= 25
ECO              = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROM)/5_2_route.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_FROM)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	cp $(FLOW_SDC_FILE) $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_FROM)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/3_scan_chains.txt $(ECO_RESULTS)/
	$(ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# -----------------------------------------------------------------------------
# Full sign-off run
# -----------------------------------------------------------------------------

# From a clean flow folder to GDS, the ECO stage on the routed database,
# then the sign-off command, the own checks and the hand-off views on the
# ECO's variant. Every step runs, and the last line counts the failures.
# SIGNOFF_FINAL=base leaves the ECO out.
SIGNOFF_STEPS := signoff-run check-final xsim own-checks handoff view-readback
SIGNOFF_FINAL ?= eco
FINAL_FLAGS    = SIGNOFF_VARIANT=$(SIGNOFF_FINAL) OWN_VARIANT=$(SIGNOFF_FINAL) FINAL_VARIANT=$(SIGNOFF_FINAL)

.PHONY: signoff signoff-run
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory finish
	$(if $(filter eco,$(SIGNOFF_FINAL)),$(MAKE) --no-print-directory eco)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_FLAGS) || { failed=$$((failed + 1)); echo "signoff: step $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The configuration's flow folder is build/flow; another FLOW_WORK is passed on.
# A checkout without runs/signoff.csv records the run's figures, to be committed;
# later runs are held to them. SIGNOFF_FLAGS=--record renews them.
SIGNOFF_FLAGS ?= $(if $(wildcard $(PROJECT_ROOT)/runs/signoff.csv),,--record)

SIGNOFF_VARIANT ?= base

signoff-run:
	$(SIGNOFF) -D flow=$(FLOW_WORK) -D variant=$(SIGNOFF_VARIANT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full

# -----------------------------------------------------------------------------
# Model, vectors and own simulations
# -----------------------------------------------------------------------------

.PHONY: model-test cases xsim
model-test cases:
	$(MAKE) -C $(PROJECT_ROOT)/model $@

xsim:
	$(PROJECT_ROOT)/scripts/reset_xsim.sh

# -----------------------------------------------------------------------------
# Own sign-off scripts
# -----------------------------------------------------------------------------

# The final layout by default, or a trial one by its flow folder and variant:
# make own-checks OWN_FLOW=build/backend/work OWN_VARIANT=grouped
OWN_FLOW    ?= $(FLOW_WORK)
OWN_VARIANT ?= base
OWN_CHECKS  := scan-sim lane-slack vt-mix clock-skew

OWN_TCL = OWN_FLOW=$(abspath $(OWN_FLOW)) OWN_VARIANT=$(OWN_VARIANT) SIGNOFF_RUN=$(SIGNOFF_OUT)/full \
          FLOW_HOME=$(FLOW_HOME) timeout 1800 openroad -threads 4 -exit -no_splash $(PROJECT_ROOT)/scripts/$(1)

.PHONY: scan-sim lane-slack vt-mix clock-skew own-checks
scan-sim:
	FLOW_HOME=$(FLOW_HOME) $(PROJECT_ROOT)/scripts/scan_shift_sim.sh $(abspath $(OWN_FLOW)) $(OWN_VARIANT)

lane-slack:
	$(call OWN_TCL,lane_slack.tcl)

vt-mix:
	$(call OWN_TCL,vt_mix.tcl)

clock-skew:
	$(call OWN_TCL,clock_skew.tcl)

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; }; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF        = signoff run $(PROJECT_ROOT)/signoff/jaleo_nr.toml
SIGNOFF_OUT    = $(BUILD)/signoff
CI_PLACED      = $(FLOW_WORK)/results/asap7/jaleo_nr/ci/3_3_place_gp.odb

.PHONY: bench mutants early
# Goals are judged in the whole run, since the die-area goal needs a layout.
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out $(SIGNOFF_OUT)/mutants

# The bench runs again with the h8' order check bound into the design. The
# sign-off bench may not reach inside the design, so the check runs here.
.PHONY: h8-order
h8-order:
	$(PROJECT_ROOT)/tb/h8_order.sh $(BUILD)/h8_order

early:
	$(SIGNOFF) --early $(CI_PLACED) --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each step runs whatever the earlier ones gave; the last line counts them.
CI_STEPS := model-test xsim bench h8-order mutants ci-flow early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: step $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
