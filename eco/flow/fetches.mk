# Release 1.2: the line-fetch counters as an ECO on release 1.1's final database
#
# The patched RTL is synthesized again only to give equivalence its
# reference. The layout keeps every release cell and adds the ECO logic
# (eco/flow/fetches_logic.v, mapped on its own), then runs the release's own
# closing passes of the ECO stage over the whole design.

FETCHES_RESULTS := $(FLOW_WORK)/results/asap7/tmu/fetches
FETCHES_LOGS := $(FLOW_WORK)/logs/asap7/tmu/fetches
FETCHES_SRC := $(FLOW_ROOT)/build/eco/src
FETCHES_ORFS = $(ORFS) FLOW_VARIANT=fetches
FETCHES_ORFS_ROUTE = $(ORFS_THREADS)$(FLOW_ROUTE_THREADS) FLOW_VARIANT=fetches

FLOW_FETCHES_SYNTH_INPUTS := $(FLOW_SYNTH_INPUTS) $(FLOW_ROOT)/eco/rtl.patch
FLOW_FETCHES_EDIT_INPUTS := $(addprefix $(FLOW_ROOT)/eco/flow/,fetches_logic.v fetches_synth.tcl fetches_cells.py fetches_edit.tcl)
FLOW_FETCHES_ECO_INPUTS := $(FLOW_ECO_INPUTS)
FLOW_FETCHES_FINAL_INPUTS :=

.PHONY: fetches-synth fetches-edit fetches-eco fetches-final fetches-views fetches-own-checks

# Reference netlist of the patched RTL
fetches-synth: $(FLOW_STAMPS)/fetches_synth.done
$(FLOW_STAMPS)/fetches_synth.done: $(FLOW_STAMPS)/fetches_synth.hash
	$(MAKE) --no-print-directory eco-src
	rm -f $(FETCHES_RESULTS)/clock_period.txt
	files="$(FETCHES_SRC)/rtl/tmu_pkg.sv $$(ls $(FETCHES_SRC)/rtl/*.sv | grep -v /tmu_pkg.sv | tr '\n' ' ')"; \
	  $(FETCHES_ORFS) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys
	touch $@

# New cells, placed in the fill and routed incrementally; writes 5_3_split.odb
# of the variant, where the release's ECO passes pick it up
fetches-edit: $(FLOW_STAMPS)/fetches_edit.done
$(FLOW_STAMPS)/fetches_edit.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/fetches_synth.done $(FLOW_STAMPS)/fetches_edit.hash
	mkdir -p $(FETCHES_RESULTS) $(FETCHES_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(FETCHES_RESULTS)/7_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FETCHES_RESULTS)/7_0_start.sdc
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FETCHES_RESULTS)/5_1_grt.sdc
	cp $(FLOW_RESULTS)/5_4_eco_split_arrivals_check.txt $(FETCHES_RESULTS)/5_4_eco_split_arrivals_select.txt
	ECO_LOGIC=$(FLOW_ROOT)/eco/flow/fetches_logic.v ECO_NETLIST=$(FETCHES_RESULTS)/7_0_fetches_gates.v \
	  yosys -q -l $(FETCHES_LOGS)/7_0_fetches_gates.log -c $(FLOW_ROOT)/eco/flow/fetches_synth.tcl
	python3 $(FLOW_ROOT)/eco/flow/fetches_cells.py $(FETCHES_RESULTS)/7_0_fetches_gates.v \
	  $(FETCHES_RESULTS)/1_2_yosys.v $(FETCHES_RESULTS)/7_0_fetches_cells.tcl
	$(FETCHES_ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/flow/fetches_edit.tcl RUN_LOG_NAME_STEM=7_1_fetches_edit \
	  ECO_CELLS=$(FETCHES_RESULTS)/7_0_fetches_cells.tcl
	touch $@

# The release's closing passes over the whole design: register clock pins at
# TT (the arrivals are compared with release 1.1's), port registers at SS and
# FF, then the setup, hold and check swaps
fetches-eco: $(FLOW_STAMPS)/fetches_eco.done
$(FLOW_STAMPS)/fetches_eco.done: $(FLOW_STAMPS)/fetches_edit.done $(FLOW_STAMPS)/fetches_eco.hash
	$(FETCHES_ORFS) $(ECO_SPLIT) RUN_LOG_NAME_STEM=5_4_eco_split_check ECO_SPLIT_PASS=check
	$(FETCHES_ORFS) $(ECO_PORTS) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_ports_slow ECO_PORTS_CORNER=slow
	$(FETCHES_ORFS) $(ECO_PORTS) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_ports_fast ECO_PORTS_CORNER=fast
	$(FETCHES_ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_setup \
	  ECO_PASS=setup ECO_OUTPUT=5_4_eco_setup_swaps.tcl
	$(FETCHES_ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_PASS=hold ECO_INPUT=5_4_eco_setup_swaps.tcl ECO_OUTPUT=5_4_eco_hold_swaps.tcl
	$(FETCHES_ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check \
	  ECO_PASS=check ECO_INPUT=5_4_eco_hold_swaps.tcl ECO_SETUP_SWAPS=5_4_eco_setup_swaps.tcl \
	  ECO_OUTPUT=5_4_eco_swaps.tcl
	$(FETCHES_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	cp $(FETCHES_RESULTS)/5_1_grt.sdc $(FETCHES_RESULTS)/5_route.sdc
	touch $@

fetches-final: $(FLOW_STAMPS)/fetches_final.done
$(FLOW_STAMPS)/fetches_final.done: $(FLOW_STAMPS)/fetches_eco.done $(FLOW_STAMPS)/fetches_final.hash
	$(FETCHES_ORFS) do-finish do-gds
	touch $@

# Hand-off views and own checks of the ECO database
FETCHES_VIEWS := $(FLOW_ROOT)/build/views/fetches
fetches-views: $(FLOW_STAMPS)/fetches_final.done
	$(MAKE) --no-print-directory views FLOW_ARGS=FLOW_VARIANT=fetches VIEWS_DIR=$(FETCHES_VIEWS) \
	  VIEWS_ODB=$(FETCHES_RESULTS)/6_final.odb VIEWS_GDS=$(FETCHES_RESULTS)/6_final.gds

fetches-own-checks: $(FLOW_STAMPS)/fetches_final.done
	OWN_ODB=$(FETCHES_RESULTS)/6_final.odb OWN_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  OWN_OUT=$(FLOW_ROOT)/build/own/fetches OWN_VIEWS=$(FETCHES_VIEWS) OWN_DESIGN=$(FETCHES_SRC)/design.json \
	  bash $(FLOW_ROOT)/scripts/own_checks.sh
