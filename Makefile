# Macroom-BSD block-sort decoder cluster

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
OUT := build/signoff

# CI takes the engine only through placement, so the cluster reads the placed engine's views. The stage must be
# known before the flow's rules are read, since it names a prerequisite.
ifneq ($(filter test ci,$(MAKECMDGOALS)),)
ENGINE_VIEW_STAGE := place
endif

include flow/flow.mk
include flow/checks.mk
include scripts/scan/scan.mk

.PHONY: all picture test test-model tables-check engine-check cases check-cases bench-engine bench-cluster bench-build \
  bench-bytes-fault early-engine early-cluster fourstate capture-check capture-check-fault ci signoff views clean

all: place-engine

# Model and generated cases
test-model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

# Decode every case again and compare it with its files
check-cases:
	@status=0; \
	for folder in tests/cases/*/; do \
	  $(PYTHON) model/bsd_model.py check $${folder%/} || status=1; \
	done; \
	exit $$status

# Function at both levels: lock, design, bench, mutants and coverage
bench-engine:
	$(SIGNOFF) run signoff/bsd_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(OUT)/ci_engine

bench-cluster:
	$(SIGNOFF) run signoff/bsd_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(OUT)/ci_cluster

# Cluster bench for single runs and the planted wrong byte
BENCH_SOURCES := sim/macros/thermal_sensor_pkg.sv $(sort $(wildcard sim/macros/*.v)) sim/macros/thermal_sensor_model.sv \
  $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*/*.sv))) tb/bsd_cluster_tb.sv
BENCH_JOBS ?= 2

$(BUILD)/bench/obj/Vbsd_cluster_tb: $(BENCH_SOURCES)
	@mkdir -p $(BUILD)/bench
	@echo "bench: building the cluster bench, log in $(BUILD)/bench/build.log"
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top bsd_cluster_tb -Mdir $(BUILD)/bench/obj \
	  $(BENCH_SOURCES) > $(BUILD)/bench/build.log 2>&1 || { tail -n 20 $(BUILD)/bench/build.log; exit 1; }

bench-build: $(BUILD)/bench/obj/Vbsd_cluster_tb

# A wrong byte planted in a copy of one case must fail the bench
bench-bytes-fault: $(BUILD)/bench/obj/Vbsd_cluster_tb
	BENCH=$(BUILD)/bench/obj/Vbsd_cluster_tb scripts/bench_bytes_fault.sh

# Constraints and taps before routing
early-engine: $(BUILD)/engine/place.odb
	$(SIGNOFF) run signoff/bsd_engine.toml -j $(SIGNOFF_CORES) --early $(BUILD)/engine/place.odb --out $(OUT)/early_engine

early-cluster: $(BUILD)/cluster/1_synth.v
	$(SIGNOFF) run signoff/bsd_cluster.toml -j $(SIGNOFF_CORES) --early $(BUILD)/cluster/1_synth.v --out $(OUT)/early_cluster

# Engine unit check, both shadow counts and the committed cases on the ports alone
engine-check:
	bash tests/engine/run_engine_check.sh

# Table builder unit check, which also measures the maximal header
tables-check:
	bash tests/tables/run_tables_check.sh

# The scan shift simulation of CI runs on the placed engine
scan-shift-engine: $(BUILD)/engine/place.odb

# Four-state reset simulation in Icarus
fourstate:
	$(MAKE) -C tests/fourstate

# Sensor domain through scan capture in Icarus, and the same bench on each planted fault
capture-check:
	$(MAKE) -C tests/capture

capture-check-fault:
	$(MAKE) -C tests/capture fault

# Everything that CI runs
test ci: test-model tables-check engine-check bench-engine bench-cluster flow-ci early-engine early-cluster fourstate capture-check \
  scan-shift-engine

# Every level to GDS, then the sign-off command on each and the project's own checks
# Each part writes its exit status and only the last step fails, so one miss does not stop the rest. The engine's
# sign-off needs the engine alone, so make -j2 signoff runs it while the cluster is laid out, and the checks run
# beside the cluster's sign-off. Flat timing is read from the reports that the hand-off keeps. The layout check
# reads both sign-off reports for the drop of both levels, and a sign-off run empties its folder first, so that
# check waits for both runs.
SIGNOFF_STATUS = $(BUILD)/signoff_status
.PHONY: signoff-engine signoff-cluster signoff-checks signoff-layout
signoff-engine: $(BUILD)/engine/final/bsd_engine.gds
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/bsd_engine.toml -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS)/engine

signoff-cluster: handoff
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/bsd_cluster.toml -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS)/cluster

signoff-checks: handoff
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; \
	for corner in slow fast; do \
	  grep -H '^FLAT TIMING' $(CHECKS_OUT)/flat/$$corner/flat_timing.log; \
	  grep -q '^FLAT TIMING PASS$$' $(CHECKS_OUT)/flat/$$corner/flat_timing.log || status=1; \
	done; \
	$(MAKE) --no-print-directory clock-skew || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ENGINE_DB=$(BUILD)/engine/final/bsd_engine.odb \
	  SCAN_CLUSTER_DB=$(BUILD)/cluster/final/bsd_cluster.odb || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/checks

signoff-layout: signoff-engine signoff-cluster
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory check-layout; echo $$? > $(SIGNOFF_STATUS)/layout

signoff: signoff-engine signoff-cluster signoff-checks signoff-layout
	@status=0; \
	for part in engine cluster checks layout; do \
	  echo "signoff: $$part exit status $$(cat $(SIGNOFF_STATUS)/$$part)"; \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$part)" = 0 ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*

# Layout pictures for the README, drawn from whatever routed layout the build holds (needs xvfb-run)
PICTURE_THREADS ?= 2
define picture_rule
runs/$(1)_layout.png: $(BUILD)/$(1)/final/bsd_$(1).odb scripts/layout_picture.tcl FORCE
	DATABASE=$(BUILD)/$(1)/final/bsd_$(1).odb PICTURE=$$@ PICTURE_WORK=$(BUILD)/$(1)/picture \
	  xvfb-run -a $(OPENROAD) -no_splash -exit -threads $(PICTURE_THREADS) scripts/layout_picture.tcl
endef
$(eval $(call picture_rule,engine))
$(eval $(call picture_rule,cluster))

picture: runs/engine_layout.png runs/cluster_layout.png
