# Lapua-TMU: build, test and sign-off entry points

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/tmu.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test ci model sim unit signoff signoff-fetches own-checks hold-report views clean image

all: place

include flow/flow.mk
include eco/eco.mk
include eco/flow/fetches.mk

# Continuous integration: function checks, flow through global placement,
# constraints at placement, floorplan and scan targets
test ci:
	bash scripts/ci.sh

# Protocol models of both caches (rumur); not part of CI
model:
	$(MAKE) -C protocol model

# Top-level bench on the RTL, every run
sim:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/sim

# Unit benches, the top-level reset run and the reference model
unit:
	bash tests/unit/control/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/fetch1/run.sh
	bash tests/unit/fetch2/run.sh
	bash tests/unit/top/run.sh
	python3 model/test_tmu_model.py

# Whole sign-off of the level: the flow to GDS, the sign-off command in every
# check and mode, the hand-off views and the project's own checks. Every part
# runs, and a failure of any fails the target. The release 1.2 ECO targets
# (signoff-fetches and the fetches-* stages) are not part of it.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tmu $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) views || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

SIGNOFF_ECO_CONFIG := signoff/tmu_eco.toml
signoff-fetches: fetches-final
	status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/tmu_eco $(SIGNOFF_ECO_ARGS) || status=1; \
	$(MAKE) fetches-views || status=1; \
	$(MAKE) fetches-own-checks || status=1; \
	exit $$status

# Hand-off views for chip integration, from the final database unless
# VIEWS_ODB is given. A database without wires, such as the clock-tree one,
# needs VIEWS_PARASITICS=placement and gives no SPEF.
VIEWS_DIR ?= $(ROOT)/build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_RUN = $(ORFS) NUM_CORES=4 run VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS)
views: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(VIEWS_ODB)),$(FLOW_STAMPS)/final.done)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/tmu.gds
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/views.tcl RUN_LOG_NAME_STEM=views_layout
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/views_liberty.tcl RUN_LOG_NAME_STEM=views_slow VIEWS_CORNER=slow
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/views_liberty.tcl RUN_LOG_NAME_STEM=views_fast VIEWS_CORNER=fast
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) bash $(ROOT)/scripts/views_check.sh $(VIEWS_DIR) $(VIEWS_ODB)

# Own checks alone, on the final database unless OWN_ODB is given
own-checks:
	bash scripts/own_checks.sh

# Hold buffers of the final database by endpoint class and clock branch
# (about 0.75 s a buffer), unless HOLD_ODB names another database
HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
hold-report:
	HOLD_CLASSES=1 bash scripts/hold_buffers.sh $(HOLD_ODB)

clean: flow-clean
	rm -rf build/signoff build/bench build/protocol

# Layout picture for the README, from the placed database unless LAYOUT_ODB is given
LAYOUT_ODB ?= build/flow/results/asap7/tmu/base/3_place.odb
image:
	mkdir -p build/image
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_BOXES=build/image/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/image/boxes.txt doc/images/tmu_placed.png
