# Release 1.2: line-fetch counters. The patches here are applied to a copy of
# the release 1.1 sources, which stay as they are.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_CONFIG := signoff/tmu_eco.toml
ECO_JOBS ?= 4

.PHONY: eco-src eco-sim eco-unit

# Patched copy. Its design.json names the copy's files, from the project root,
# and keeps the project's specification and flow.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model sim design.json $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/__pycache__ $(ECO_SRC)/model/__pycache__
	for file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; \
	done
	sed -i -E 's#"(rtl|tb|tests|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json

# Top-level bench on the patched RTL, every run
eco-sim: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j $(ECO_JOBS) --out build/signoff/eco-sim

# Unit benches of the changed units, the top-level reset run and the reference
# model, patched
eco-unit: eco-src
	BUILD=$(ROOT)/build/eco/unit bash $(ECO_SRC)/tests/unit/control/run.sh tb_csr tb_l2
	BUILD=$(ROOT)/build/eco/top DESIGN_JSON=$(ECO_SRC)/design.json bash tests/unit/top/run.sh
	python3 $(ECO_SRC)/model/test_tmu_model.py
