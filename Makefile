# Lapua-TMU: build, test and sign-off entry points

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/tmu.toml

.PHONY: all test ci model sim unit signoff views clean image

all: place

include flow/flow.mk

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

# Unit benches
unit:
	bash tests/unit/control/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/fetch1/run.sh
	bash tests/unit/fetch2/run.sh
	python3 model/test_tmu_model.py

clean: flow-clean
	rm -rf build/signoff build/bench build/protocol

# Layout picture for the README, from the placed database unless LAYOUT_ODB is given
LAYOUT_ODB ?= build/flow/results/asap7/tmu/base/3_place.odb
image:
	mkdir -p build/image
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_BOXES=build/image/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/image/boxes.txt doc/images/tmu_placed.png
