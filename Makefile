# Macroom-BSD block-sort decoder cluster

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
OUT := build/signoff

include flow/flow.mk

.PHONY: all picture test test-model cases check-cases bench-engine bench-cluster early-engine early-cluster \
  fourstate ci signoff views clean

all: place-engine

# Model and generated cases
test-model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

# Function at both levels: lock, design, bench and mutants
bench-engine:
	$(SIGNOFF) run signoff/bsd_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(OUT)/ci_engine

bench-cluster:
	$(SIGNOFF) run signoff/bsd_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(OUT)/ci_cluster

# Constraints and taps before routing
early-engine: $(BUILD)/engine/place.odb
	$(SIGNOFF) run signoff/bsd_engine.toml -j $(SIGNOFF_CORES) --early $(BUILD)/engine/place.odb

early-cluster: $(BUILD)/cluster/1_synth.v
	$(SIGNOFF) run signoff/bsd_cluster.toml -j $(SIGNOFF_CORES) --early $(BUILD)/cluster/1_synth.v

# Four-state reset simulation in Icarus
fourstate:
	$(MAKE) -C tests/fourstate

# Everything that CI runs
test ci: test-model bench-engine bench-cluster flow-ci early-engine early-cluster fourstate

clean:
	rm -rf build/*

# Layout picture of the placed engine, for the README (needs xvfb-run)
runs/engine_place.png: $(BUILD)/engine/place.odb scripts/layout_picture.tcl
	DATABASE=$(BUILD)/engine/place.odb PICTURE=$(BUILD)/engine/picture.png \
	  xvfb-run -a $(OPENROAD) -no_splash scripts/layout_picture.tcl
	convert $(BUILD)/engine/picture.png -resize 360x360 $@

picture: runs/engine_place.png
