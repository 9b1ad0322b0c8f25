# Implementation stages of tmu through OpenROAD-flow-scripts

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tmu/base
FLOW_THREADS ?= 8
# Detailed routing has its own count. Runs repeat exactly only at fixed counts.
FLOW_ROUTE_THREADS ?= 14

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_THREADS = MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_ARGS) NUM_CORES=
ORFS = $(ORFS_THREADS)$(FLOW_THREADS)

# Inputs by stage
FLOW_RTL := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth.tcl
FLOW_SDC_INPUTS := $(FLOW_ROOT)/constraints/tmu.sdc
FLOW_FLOORPLAN_INPUTS := $(FLOW_ROOT)/flow/layout.mk $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/macro_place.tcl \
  $(FLOW_ROOT)/flow/pdn.tcl $(FLOW_ROOT)/flow/set_rc.tcl
FLOW_PLACE_INPUTS := $(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl
FLOW_CTS_INPUTS := $(FLOW_ROOT)/flow/pre_cts.tcl $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/flow/scan_enable.tcl $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/flow/port_clock.tcl
FLOW_GROUTE_INPUTS :=
FLOW_ROUTE_INPUTS :=
FLOW_ECO_INPUTS := $(FLOW_ROOT)/flow/port_clock.tcl $(FLOW_ROOT)/flow/eco_split.tcl $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_apply.tcl
FLOW_FINAL_INPUTS :=

.PHONY: synth floorplan place gplace cts groute route eco final outline floorplan-check flow-clean flow-hash-force

# Content stamps
# A stage reruns when the content of its inputs changes, or when an earlier
# stage reran; dates of the sources are not looked at. Each stamp holds a hash
# of its stage's inputs and is rewritten only when that hash changes.
$(FLOW_STAMPS)/%.hash: flow-hash-force
	@mkdir -p $(FLOW_STAMPS)
	@cat /dev/null $(FLOW_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

flow-hash-force:

# Stages
# The netlist does not depend on the SDC, so a change of constraints redoes
# only the step that joins them to the netlist, and the stages after it.
synth: $(FLOW_STAMPS)/sdc.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(FLOW_STAMPS)/sdc.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/sdc.hash
	cp $(FLOW_ROOT)/constraints/tmu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/sdc.done $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

# Global placement only, as far as CI takes the flow
gplace: $(FLOW_STAMPS)/gplace.done
$(FLOW_STAMPS)/gplace.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(FLOW_STAMPS)/place.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

cts: $(FLOW_STAMPS)/cts.done
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.hash
	$(ORFS) do-cts
	touch $@

# Global route with the flow's repair at global-route parasitics
groute: $(FLOW_STAMPS)/groute.done
$(FLOW_STAMPS)/groute.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/groute.hash
	$(ORFS) do-5_1_grt
	touch $@

route: $(FLOW_STAMPS)/route.done
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/groute.done $(FLOW_STAMPS)/route.hash
	$(ORFS_THREADS)$(FLOW_ROUTE_THREADS) do-5_2_route do-5_3_fillcell
	touch $@

# Last repairs on the routed database; writes the flow's 5_route.odb
# First the leaf clock nets over the slew limit are split (flow/eco_split.tcl:
# list at TT, split and route, check at TT), then threshold-voltage swaps
# repair setup and hold on the split database.
ECO_SPLIT = CORNERS= CORNER=TC run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_split.tcl
# Then every port register is checked at SS and at FF against the window
# around the mean clock arrival, with 5 ps to spare (flow/eco_split.tcl).
ECO_PORTS = run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_split.tcl ECO_SPLIT_PASS=ports
eco: $(FLOW_STAMPS)/eco.done
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/eco.hash
	$(ORFS) $(ECO_SPLIT) RUN_LOG_NAME_STEM=5_4_eco_split_select ECO_SPLIT_PASS=select
	$(ORFS_THREADS)$(FLOW_ROUTE_THREADS) $(ECO_SPLIT) RUN_LOG_NAME_STEM=5_4_eco_split ECO_SPLIT_PASS=split
	$(ORFS) $(ECO_SPLIT) RUN_LOG_NAME_STEM=5_4_eco_split_check ECO_SPLIT_PASS=check
	$(ORFS) $(ECO_PORTS) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_ports_slow ECO_PORTS_CORNER=slow
	$(ORFS) $(ECO_PORTS) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_ports_fast ECO_PORTS_CORNER=fast
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_setup \
	  ECO_PASS=setup ECO_OUTPUT=5_4_eco_setup_swaps.tcl
	$(ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_PASS=hold ECO_INPUT=5_4_eco_setup_swaps.tcl ECO_OUTPUT=5_4_eco_hold_swaps.tcl
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check \
	  ECO_PASS=check ECO_INPUT=5_4_eco_hold_swaps.tcl ECO_SETUP_SWAPS=5_4_eco_setup_swaps.tcl \
	  ECO_OUTPUT=5_4_eco_swaps.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@

final: $(FLOW_STAMPS)/final.done
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/final.hash
	$(ORFS) do-finish do-gds
	touch $@

# Outline from the synthesized netlist
outline: $(FLOW_STAMPS)/sdc.done
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

# Floorplan and scan targets, on the placed database or on another one
# (FLOORPLAN_CHECK_DB, such as the global placement that CI stops at)
FLOORPLAN_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
floorplan-check: $(FLOW_STAMPS)/$(if $(filter %/3_place.odb,$(FLOORPLAN_CHECK_DB)),place,gplace).done
	CHECK_ODB=$(FLOORPLAN_CHECK_DB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)
