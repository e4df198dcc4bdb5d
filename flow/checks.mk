# Flat timing, clock skew and layout targets

STA ?= sta
OPENROAD ?= openroad
CHECK_THREADS ?= 3
CHECKS_OUT ?= $(BUILD)/checks
FLAT_SOURCE ?= flow
FAULT_OUT = $(CHECKS_OUT)/fault
CELL_LISTS ?= $(CHECKS_OUT)/cells

# Each session reads one corner, so every target runs twice and fails if either corner fails
FLAT_ENV = BUILD_DIR=$(BUILD) FLAT_SOURCE=$(FLAT_SOURCE)
STA_RUN = $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: flat-timing clock-skew check-layout grid-drop flat-timing-fault clock-skew-fault check-layout-fault \
  grid-drop-fault flat-timing-reports parasitics-fault power-split power-split-fault

flat-timing:
	@mkdir -p $(CHECKS_OUT)
	cd $(PROJECT_ROOT) && status=0; for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_REPORTS=$(CHECKS_OUT)/flat/$$corner \
	    $(STA_RUN) scripts/flat_timing.tcl || status=1; \
	done; exit $$status

# Clock arrivals at both corners, then the hold buffers, clock tree cells and threshold voltages of each level
clock-skew:
	@mkdir -p $(CHECKS_OUT)
	cd $(PROJECT_ROOT) && status=0; for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_REPORTS=$(CHECKS_OUT)/skew/$$corner $(STA_RUN) scripts/clock_skew.tcl || status=1; \
	done; \
	BUILD_DIR=$(BUILD) CELL_LISTS=$(CELL_LISTS) $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  scripts/cell_counts.tcl || status=1; \
	exit $$status

check-layout:
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  scripts/check_layout.tcl

# Flat timing reports of the flow's layouts, kept for the hand-off
# A report is kept whatever its verdict, and only a session that ends without one fails.
FLAT_INPUTS := $(PROJECT_ROOT)/scripts/flat_timing.tcl $(PROJECT_ROOT)/scripts/stitch_spef.tcl \
  $(PROJECT_ROOT)/flow/scripts/liberty.tcl \
  $(PROJECT_ROOT)/constraints/bsd_cluster.sdc $(BUILD)/engine/final/bsd_engine.v $(BUILD)/cluster/final/bsd_cluster.v \
  $(wildcard $(PROJECT_ROOT)/views/thermal_sensor/*)
define flat_report_rules
$(CHECKS_OUT)/flat/$(1)/flat.sha: $(FLAT_INPUTS) $(BUILD)/engine/views/bsd_engine_$(2).spef \
  $(BUILD)/cluster/views/bsd_cluster_$(2).spef FORCE
	$$(call write_stamp,flat $(1))

$(CHECKS_OUT)/flat/$(1)/flat_timing.log: $(CHECKS_OUT)/flat/$(1)/flat.sha
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD) FLAT_SOURCE=flow FLAT_CORNER=$(1) FLAT_REPORTS=$(CHECKS_OUT)/flat/$(1) \
	  $(STA_RUN) scripts/flat_timing.tcl 2>&1 | tee $$@.new
	@grep -Eq '^FLAT TIMING (PASS|FAIL)$$$$' $$@.new || { echo "flat timing at $(1) ended without a verdict"; exit 1; }
	@mv -f $$@.new $$@
endef
$(eval $(call flat_report_rules,slow,ss))
$(eval $(call flat_report_rules,fast,ff))
flat-timing-reports: $(CHECKS_OUT)/flat/slow/flat_timing.log $(CHECKS_OUT)/flat/fast/flat_timing.log

# Power of each level by kind, from the sign-off's own power reports on the workload at TT
# The clock network is the list of clock tree cells that make clock-skew writes. POWER_ROOT is the project root
# whose sign-off configurations made the reports, for the power that they add to each macro.
POWER_ENGINE ?= $(BUILD)/signoff/bsd_engine
POWER_CLUSTER ?= $(BUILD)/signoff/bsd_cluster
POWER_ROOT ?= $(PROJECT_ROOT)
PYTHON ?= python3
POWER_SPLIT = $(PYTHON) scripts/power_split.py --cells $(CELL_LISTS) --config-root $(POWER_ROOT)
power-split:
	cd $(PROJECT_ROOT) && $(POWER_SPLIT) engine=$(POWER_ENGINE) cluster=$(POWER_CLUSTER)

# Static drop of the cluster grid before routing, fed at the bumps of the sign-off configuration
GRID_DB ?= $(BUILD)/cluster/place.odb
GRID_RUN = BUILD_DIR=$(BUILD) GRID_DB=$(GRID_DB) $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
grid-drop:
	@mkdir -p $(CHECKS_OUT)/grid
	cd $(PROJECT_ROOT) && GRID_OUT=$(CHECKS_OUT)/grid $(GRID_RUN) scripts/grid_power.tcl
	cd $(PROJECT_ROOT) && GRID_OUT=$(CHECKS_OUT)/grid $(GRID_RUN) scripts/grid_drop.tcl

# Planted faults
# Each target plants one fault in a copy under $(FAULT_OUT), runs the script on it and passes only if the
# script fails and names the fault.

# Cut the core clock to 500 ps in a copy of the cluster constraints
# The layouts can miss setup at slow by a few tens of ps without the fault, so the fault must show as a setup
# miss of at least 300 ps, not just as a failed run.
flat-timing-fault:
	@mkdir -p $(FAULT_OUT)
	sed 's/^  set core_period 1111.0$$/  set core_period 500.0/' $(PROJECT_ROOT)/constraints/bsd_cluster.sdc \
	  > $(FAULT_OUT)/bsd_cluster_500ps.sdc
	grep -q 'core_period 500.0' $(FAULT_OUT)/bsd_cluster_500ps.sdc
	cd $(PROJECT_ROOT) && if $(FLAT_ENV) FLAT_CORNER=slow FLAT_SDC=$(FAULT_OUT)/bsd_cluster_500ps.sdc \
	    FLAT_REPORTS=$(FAULT_OUT)/flat_500ps $(STA_RUN) scripts/flat_timing.tcl > $(FAULT_OUT)/flat_timing.log 2>&1; then \
	  echo "flat-timing-fault: a 500 ps clock was not caught"; exit 1; fi
	grep -E '^flat_timing: setup at|^FLAT TIMING' $(FAULT_OUT)/flat_timing.log
	grep -q '^FLAT TIMING FAIL' $(FAULT_OUT)/flat_timing.log
	awk '/^flat_timing: setup at slow: WNS -?[0-9.]+ ps/ {found = 1; missed = ($$6 + 0 <= -300)} \
	  END {exit !(found && missed)}' $(FAULT_OUT)/flat_timing.log || \
	  { echo "flat-timing-fault: the 500 ps clock did not show as a setup miss of 300 ps or more"; exit 1; }

# Leave the clock pin of u_engine2 open in a copy of the cluster netlist
ifeq ($(FLAT_SOURCE),signoff)
CLUSTER_NETLIST_IN ?= $(BUILD)/signoff/bsd_cluster/layout/final.v
else
CLUSTER_NETLIST_IN ?= $(BUILD)/cluster/final/bsd_cluster.v
endif
clock-skew-fault:
	@mkdir -p $(FAULT_OUT)
	awk '/bsd_engine u_engine2 \(/ {inside = 1} inside && /\.clk\(/ {sub(/\.clk\([^)]*\)/, ".clk()")} \
	  inside && /\);/ {inside = 0} {print}' $(CLUSTER_NETLIST_IN) > $(FAULT_OUT)/bsd_cluster_open_clock.v
	grep -q '\.clk()' $(FAULT_OUT)/bsd_cluster_open_clock.v
	cd $(PROJECT_ROOT) && if $(FLAT_ENV) FLAT_CORNER=slow FLAT_REPORTS=$(FAULT_OUT)/skew CLUSTER_NETLIST=$(FAULT_OUT)/bsd_cluster_open_clock.v \
	    $(STA_RUN) scripts/clock_skew.tcl > $(FAULT_OUT)/clock_skew.log 2>&1; then \
	  echo "clock-skew-fault: an open engine clock was not caught"; exit 1; fi
	grep -E '^clock_skew: .*(no clock|no registers)|^CLOCK SKEW' $(FAULT_OUT)/clock_skew.log
	grep -q '^CLOCK SKEW FAIL' $(FAULT_OUT)/clock_skew.log

# Draw one M3 wire across the sensor in a copy of the cluster database
CLUSTER_DB_IN ?= $(BUILD)/cluster/final/bsd_cluster.odb
define plant_m3
set db [odb::dbDatabase_create]
odb::read_db $$db $(CLUSTER_DB_IN)
set block [[$$db getChip] getBlock]
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] getName] eq "thermal_sensor"} {
    set body [$$inst getBBox]
  }
}
set x [expr {([$$body xMin] + [$$body xMax]) / 2}]
set wire [odb::dbWire_create [odb::dbNet_create $$block planted_m3]]
set encoder [odb::dbWireEncoder]
$$encoder begin $$wire
$$encoder newPath [[$$db getTech] findLayer M3] ROUTED
$$encoder addPoint $$x [expr {[$$body yMin] - 1000}]
$$encoder addPoint $$x [expr {[$$body yMax] + 1000}]
$$encoder end
odb::write_db $$db $(FAULT_OUT)/bsd_cluster_m3.odb
endef
check-layout-fault:
	$(shell mkdir -p $(FAULT_OUT))$(file > $(FAULT_OUT)/plant_m3.tcl,$(plant_m3))
	$(OPENROAD) -no_init -no_splash -exit $(FAULT_OUT)/plant_m3.tcl > $(FAULT_OUT)/plant_m3.log 2>&1
	cd $(PROJECT_ROOT) && if BUILD_DIR=$(BUILD) CLUSTER_DB=$(FAULT_OUT)/bsd_cluster_m3.odb $(OPENROAD) -no_init \
	    -no_splash -exit -threads $(CHECK_THREADS) scripts/check_layout.tcl > $(FAULT_OUT)/check_layout.log 2>&1; then \
	  echo "check-layout-fault: an M3 wire over the sensor was not caught"; exit 1; fi
	grep -E 'MISS|FAIL' $(FAULT_OUT)/check_layout.log
	grep -q 'MISS  no M1 to M4 wire or via over the sensor body.*planted_m3 on M3' $(FAULT_OUT)/check_layout.log

# Feed each net from one strap of one bump, in a copy of the bump map
grid-drop-fault:
	@mkdir -p $(FAULT_OUT)/grid
	awk '/^(VDD|VSS) = \[/ {kept = 0; print; next} /^ *\["M9"/ {if (++kept > 9) next} {print}' \
	  $(PROJECT_ROOT)/signoff/bsd_cluster_bumps.toml > $(FAULT_OUT)/one_bump.toml
	test $$(grep -c '"M9"' $(FAULT_OUT)/one_bump.toml) -eq 18
	cd $(PROJECT_ROOT) && GRID_OUT=$(FAULT_OUT)/grid $(GRID_RUN) scripts/grid_power.tcl > $(FAULT_OUT)/grid_power.log 2>&1
	cd $(PROJECT_ROOT) && if GRID_OUT=$(FAULT_OUT)/grid GRID_BUMPS=$(FAULT_OUT)/one_bump.toml $(GRID_RUN) \
	    scripts/grid_drop.tcl > $(FAULT_OUT)/grid_drop.log 2>&1; then \
	  echo "grid-drop-fault: a grid fed from one bump of each net was not caught"; exit 1; fi
	grep -E '^grid_drop: (MISS|FAIL)' $(FAULT_OUT)/grid_drop.log
	grep -q '^grid_drop: MISS  VDD 9 feed points' $(FAULT_OUT)/grid_drop.log

# Time the routed engine with its extraction alone, which annotates no net, as every view did before the read-back
# parasitics.tcl must stop on it and name the drivers without parasitics.
PARASITICS_DB_IN ?= $(BUILD)/engine/final/bsd_engine.odb
define extraction_only
source $(BUILD)/engine/flow_vars.tcl
source $(PROJECT_ROOT)/flow/scripts/liberty.tcl
source $(PROJECT_ROOT)/flow/scripts/parasitics.tcl
source $$::flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $$::flow(LIB_FILES) {
  read_view $$lib
}
read_db $(PARASITICS_DB_IN)
source $$::flow(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $$::flow(PLATFORM_DIR)/rcx_patterns.rules
check_annotation
endef
parasitics-fault:
	$(shell mkdir -p $(FAULT_OUT))$(file > $(FAULT_OUT)/extraction_only.tcl,$(extraction_only))
	if $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) $(FAULT_OUT)/extraction_only.tcl \
	    > $(FAULT_OUT)/extraction_only.log 2>&1; then \
	  echo "parasitics-fault: a session timed without parasitics was not caught"; exit 1; fi
	grep -E '^(\[ERROR|Error).*parasitics:' $(FAULT_OUT)/extraction_only.log | cut -c1-160
	grep -Eq 'parasitics: [0-9]+ drivers with loads have no parasitics' $(FAULT_OUT)/extraction_only.log

# Drop the engine's largest instance from a copy of its power report
# The parts must then miss the reported total, and a line that does not parse must stop the split.
power-split-fault:
	@mkdir -p $(FAULT_OUT)/power_dropped/power $(FAULT_OUT)/power_garbled/power
	cp $(POWER_ENGINE)/report.json $(FAULT_OUT)/power_dropped/report.json
	cp $(POWER_ENGINE)/report.json $(FAULT_OUT)/power_garbled/report.json
	sort -t "$$(printf '\t')" -k6,6 -g -r $(POWER_ENGINE)/power/instances.tsv | grep -v '^instance' | head -n 1 \
	  > $(FAULT_OUT)/power_dropped/largest.tsv
	grep -v -F -x -f $(FAULT_OUT)/power_dropped/largest.tsv $(POWER_ENGINE)/power/instances.tsv \
	  > $(FAULT_OUT)/power_dropped/power/instances.tsv
	test $$(wc -l < $(FAULT_OUT)/power_dropped/power/instances.tsv) -eq $$(($$(wc -l < $(POWER_ENGINE)/power/instances.tsv) - 1))
	sed '2s/\t[^\t]*$$/\tnone/' $(POWER_ENGINE)/power/instances.tsv > $(FAULT_OUT)/power_garbled/power/instances.tsv
	cd $(PROJECT_ROOT) && for fault in dropped garbled; do \
	  if $(POWER_SPLIT) engine=$(FAULT_OUT)/power_$$fault > $(FAULT_OUT)/power_$$fault.log 2>&1; then \
	    echo "power-split-fault: a $$fault line was not caught"; exit 1; fi; \
	  grep -E 'MISS|^POWER SPLIT' $(FAULT_OUT)/power_$$fault.log; \
	done
	grep -q 'MISS  engine sum of the parts' $(FAULT_OUT)/power_dropped.log
	grep -q 'line 2 does not parse' $(FAULT_OUT)/power_garbled.log
