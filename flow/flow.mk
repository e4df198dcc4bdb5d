# Physical flow targets

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Threads of each level's sessions
# Placement and routing repeat exactly only at the same thread count, so each level keeps the count of its
# recorded runs (engine-23 at 12, cluster-23 at 14).
ENGINE_THREADS ?= 12
CLUSTER_THREADS ?= 14
level_threads = $($(call upper,$(1))_THREADS)

# Sources and library choices
ENGINE_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
ENGINE_VT ?= LVT RVT SLVT
# The cluster reads the engine from its abstract, so the engine's own sources and SRAM wrappers stay out.
CLUSTER_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/spine/*.sv)) \
                   $(addprefix $(PROJECT_ROOT)/rtl/common/,bsd_clock_gate.sv bsd_clock_mux.sv bsd_ram_256x32.sv \
                     bsd_reset_sync.sv bsd_sync.sv) \
                   $(PROJECT_ROOT)/rtl/macros/thermal_sensor.sv
CLUSTER_VT ?= LVT RVT SLVT
ENGINE_VIEWS :=
ENGINE_BLOCK_VIEWS := $(BUILD)/engine/views/bsd_engine.lef $(BUILD)/engine/views/bsd_engine_ss.lib \
  $(BUILD)/engine/views/bsd_engine_tt.lib $(BUILD)/engine/views/bsd_engine_ff.lib
CLUSTER_VIEWS := $(ENGINE_BLOCK_VIEWS) $(wildcard $(PROJECT_ROOT)/views/thermal_sensor/*)

# The platform sets DONT_USE_CELLS itself, so the full list must come from the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(call level_threads,$(1)) \
  "DONT_USE_CELLS=$(SYNTH_DONT_USE)" \
  "ENGINE_VERILOG=$(ENGINE_VERILOG)" "ENGINE_VT=$(ENGINE_VT)" \
  "CLUSTER_VERILOG=$(CLUSTER_VERILOG)" "CLUSTER_VT=$(CLUSTER_VT)"
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Stage scripts, in flow order
# Ahead of its ECO, the cluster repairs hold at the fast corner alone, for the registers of its divided clock.
# After the threshold voltage stage, the cluster repairs slew on the ECO's extracted wires, where a register
# port output read 354 ps against the limit of 320 ps on cluster-22, and then on its own routes with the vias'
# resistance, by threshold voltage alone.
STAGES := floorplan macros pins pdn scan_replace place cts groute droute eco_hold eco vt drv slew finish
STAGES_engine := $(filter-out eco_hold drv slew,$(STAGES))
STAGES_cluster := $(STAGES)
previous_floorplan := 1_synth.v
previous_macros := floorplan.odb
previous_pins := macros.odb
previous_pdn := pins.odb
previous_scan_replace := pdn.odb
previous_place := scan_replace.odb
previous_cts := place.odb
previous_groute := cts.odb
previous_droute := groute.odb
previous_eco := droute.odb
previous_eco_cluster := eco_hold.odb
previous_eco_hold := droute.odb
previous_vt := eco.odb
previous_drv := vt.odb
previous_finish := vt.odb
previous_slew := drv.odb
previous_finish_cluster := slew.odb

# Script of each stage, where a level runs its own
# The cluster's ECO starts from its hold ECO and leaves the divided clock's hold to it.
stage_script = $(or $(script_$(2)_$(1)),$(2))
script_eco_cluster := eco_cluster

# Modes that the clock tree stage repairs after func, each in an openroad session of its own
# OpenSTA holds one set of constraints a session. capture comes first and stands for shift too. func@fast repairs
# hold with the fast corner alone, where the divided clock's latency is read right, and func is checked again last.
REPAIR_MODES_cluster := capture func@fast func
REPAIR_MODES_engine :=

# A stage reads the shared setup, its own script and the level's settings for that stage
# The cluster's stages also read the engine's views and its clock latency, so a new engine lays the cluster out again.
COMMON_INPUTS = $(PROJECT_ROOT)/flow/scripts/common.tcl $(PROJECT_ROOT)/flow/scripts/liberty.tcl \
  $(PROJECT_ROOT)/constraints/bsd_$(1).sdc $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/$(1)/settings.tcl \
  $(if $(filter cluster,$(1)),$(ENGINE_BLOCK_VIEWS) $(BUILD)/engine/views/bsd_engine_ss_latency.txt \
    $(BUILD)/engine/views/bsd_engine_ff_latency.txt)
STAGE_INPUTS = $(PROJECT_ROOT)/flow/scripts/$(call stage_script,$(1),$(2)).tcl $(wildcard $(PROJECT_ROOT)/flow/$(1)/$(2).tcl) \
  $(if $(filter scan_replace,$(2)),$(PROJECT_ROOT)/flow/$(1)/scan_chains.tcl $(PROJECT_ROOT)/flow/scripts/scan_rules.tcl) \
  $(if $(filter cts,$(2)),$(PROJECT_ROOT)/flow/scripts/clock_report.tcl $(PROJECT_ROOT)/flow/scripts/scan_rules.tcl \
    $(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl $(if $(filter cluster,$(1)),$(PROJECT_ROOT)/flow/scripts/clock_dividers.tcl)) \
  $(if $(filter droute,$(2)),$(PROJECT_ROOT)/flow/$(1)/groute.tcl) \
  $(if $(filter eco,$(2)),$(BUILD)/$(1)/droute.spef $(PROJECT_ROOT)/flow/$(1)/groute.tcl) \
  $(if $(filter eco_hold,$(2)),$(BUILD)/$(1)/droute.spef $(PROJECT_ROOT)/flow/$(1)/eco.tcl) \
  $(if $(filter vt,$(2)),$(BUILD)/$(1)/eco.spef $(PROJECT_ROOT)/flow/scripts/parasitics.tcl) \
  $(if $(filter drv,$(2)),$(BUILD)/$(1)/eco.spef $(PROJECT_ROOT)/flow/$(1)/groute.tcl $(PROJECT_ROOT)/flow/$(1)/eco.tcl) \
  $(if $(filter slew,$(2)),$(PROJECT_ROOT)/flow/scripts/parasitics.tcl $(PROJECT_ROOT)/flow/$(1)/eco.tcl) \
  $(if $(and $(filter cts,$(2)),$(REPAIR_MODES_$(1))),$(PROJECT_ROOT)/flow/scripts/modes.tcl)

# Write a stamp from the content of its inputs, and touch it only when that content changes
define write_stamp
	@mkdir -p $(@D)
	@( sha256sum $(sort $(filter-out FORCE,$^)) ; echo '$(1)' ) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

.PHONY: FORCE views-engine views-cluster handoff bumps layout-engine layout-cluster synth-engine synth-cluster place-engine place-cluster floorplan-cluster \
  check-floorplan-engine check-floorplan-cluster check-floorplan-fault flow-ci

# Synthesis
# The netlist is made in a make call of its own before the rest. The flow's Makefile gives the netlist and its SDC
# as two targets of one recipe, so under -j both run Yosys in the same folder at once, and even without -j the SDC
# target runs it a second time.
define synth_rules
$(BUILD)/$(1)/synth.sha: $$($(call upper,$(1))_VERILOG) $(PROJECT_ROOT)/flow/$(1)/config.mk \
  $(wildcard $(PROJECT_ROOT)/flow/$(1)/synth.tcl) $$($(call upper,$(1))_VIEWS) FORCE
	$$(call write_stamp,$$(SYNTH_DONT_USE) $$($(call upper,$(1))_VT))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sha
	@echo "flow: synthesizing $(1)"
	rm -rf $(BUILD)/$(1)/orfs
	$$(call ORFS,$(1)) $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	$$(call ORFS,$(1)) synth
	$$(call ORFS,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES \
	  print-PLATFORM_DIR print-TAP_CELL_NAME print-PLACE_SITE print-DESIGN_NAME \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$$$/set ::flow(\1) {\2}/p' > $(BUILD)/$(1)/flow_vars.tcl
	cp $(call ORFS_RESULTS,$(1))/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
	@tail -n 3 $(BUILD)/$(1)/synth_stat.txt

synth-$(1): $(BUILD)/$(1)/1_synth.v
endef
upper = $(if $(filter engine,$(1)),ENGINE,CLUSTER)

# Each stage reruns only when its own inputs or the database before it change
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(or $(previous_$(2)_$(1)),$(previous_$(2))) $(call STAGE_INPUTS,$(1),$(2)) \
  $(call COMMON_INPUTS,$(1)) FORCE
	$$(call write_stamp,$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "flow: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SCAN_EN_FREE=1 FLOW_HOME=$(FLOW_HOME) \
	  PREVIOUS_STAGE=$(basename $(or $(previous_$(2)_$(1)),$(previous_$(2)))) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	  -log $(BUILD)/$(1)/logs/$(2).log flow/scripts/$(call stage_script,$(1),$(2)).tcl
	$(if $(and $(filter cts,$(2)),$(REPAIR_MODES_$(1))),@for mode in $(REPAIR_MODES_$(1)); do \
	  echo "flow: $(1) $(2) in $$$$mode"; \
	  cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SCAN_EN_FREE=1 SIGNOFF_MODE=$$$$mode MODE_STAGE=$(2) \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	    -log $(BUILD)/$(1)/logs/$(2)_$$$$mode.log flow/scripts/modes.tcl \
	    || { rm -f $$@; exit 1; }; \
	done)
endef

# Parasitics of a routed database, extracted in a session of their own for the stage after it
define extract_rule
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(2).odb $(PROJECT_ROOT)/flow/scripts/extract.tcl
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) EXTRACT_STAGE=$(2) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1)) -log $(BUILD)/$(1)/logs/extract_$(2).log flow/scripts/extract.tcl
endef

$(foreach level,engine cluster,$(eval $(call synth_rules,$(level))))
$(foreach level,engine cluster,$(foreach stage,droute eco,$(eval $(call extract_rule,$(level),$(stage)))))
$(foreach level,engine cluster,$(foreach stage,$(STAGES_$(level)),$(eval $(call stage_rules,$(level),$(stage)))))

# Views of each level, one corner per session
# The cluster reads the views of the routed engine. CI, which stops the engine at placement, sets ENGINE_VIEW_STAGE
# to place.
ENGINE_VIEW_STAGE ?= finish
CLUSTER_VIEW_STAGE := finish
CORNERS := ss tt ff
VIEW_INPUTS = $(BUILD)/$(1)/$($(call upper,$(1))_VIEW_STAGE).odb $(PROJECT_ROOT)/constraints/bsd_$(1).sdc \
  $(PROJECT_ROOT)/flow/scripts/liberty.tcl $($(call upper,$(1))_VIEWS)

define view_rules
$(BUILD)/$(1)/views/views_$(2).sha: $(call VIEW_INPUTS,$(1)) $(PROJECT_ROOT)/flow/scripts/views.tcl \
  $(PROJECT_ROOT)/flow/scripts/abstract_notch.tcl $(PROJECT_ROOT)/flow/scripts/parasitics.tcl \
  $(PROJECT_ROOT)/flow/scripts/clock_report.tcl $(PROJECT_ROOT)/flow/scripts/liberty_clock_arcs.tcl FORCE
	$$(call write_stamp,views $(2))

$(BUILD)/$(1)/views/bsd_$(1)_$(2).lib: $(BUILD)/$(1)/views/views_$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_CORNER=$(2) VIEW_STAGE=$$($(call upper,$(1))_VIEW_STAGE) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	  -log $(BUILD)/$(1)/logs/views_$(2).log flow/scripts/views.tcl

$(BUILD)/$(1)/views/bsd_$(1)_$(2).spef: $(BUILD)/$(1)/views/bsd_$(1)_$(2).lib
endef
$(foreach level,engine cluster,$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,engine cluster,$(eval $(BUILD)/$(level)/views/bsd_$(level).lef: $(BUILD)/$(level)/views/bsd_$(level)_ss.lib))
$(foreach level,engine cluster,$(foreach corner,$(CORNERS),$(eval $(BUILD)/$(level)/views/bsd_$(level)_$(corner)_latency.txt: \
  $(BUILD)/$(level)/views/bsd_$(level)_$(corner).lib)))
$(foreach level,engine cluster,$(eval $(BUILD)/$(level)/views/bsd_$(level).v: $(BUILD)/$(level)/views/bsd_$(level)_ss.lib))
CLUSTER_BLOCK_VIEWS := $(subst engine,cluster,$(ENGINE_BLOCK_VIEWS))
views-engine: $(ENGINE_BLOCK_VIEWS)
views-cluster: $(CLUSTER_BLOCK_VIEWS)

# Constraints of each mode that the sign-off configuration lists, one session a mode
# The cluster's session also writes the engine's port budgets of that mode as the cluster sees them.
modes_of = $(shell awk '/^\[/ {mode = ($$0 == "[[mode]]")} mode && /^name *=/ {gsub(/^name *= *"|".*$$/, ""); print}' \
  $(PROJECT_ROOT)/signoff/bsd_$(1).toml)
ENGINE_MODES := $(call modes_of,engine)
CLUSTER_MODES := $(call modes_of,cluster)
BUDGET_MODES := $(filter $(ENGINE_MODES),$(CLUSTER_MODES))

define mode_rules
$(BUILD)/$(1)/views/sdc_$(2).sha: $(call VIEW_INPUTS,$(1)) $(PROJECT_ROOT)/flow/scripts/mode_sdc.tcl \
  $(PROJECT_ROOT)/flow/scripts/engine_budgets.tcl $(PROJECT_ROOT)/flow/scripts/parasitics.tcl $(3) FORCE
	$$(call write_stamp,sdc $(2))

$(BUILD)/$(1)/views/bsd_$(1)_$(2).sdc: $(BUILD)/$(1)/views/sdc_$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_STAGE=$$($(call upper,$(1))_VIEW_STAGE) SIGNOFF_MODE=$(2) \
	  $(if $(strip $(3)),ENGINE_SDC=$(strip $(3))) $(OPENROAD) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	  -log $(BUILD)/$(1)/logs/sdc_$(2).log flow/scripts/mode_sdc.tcl
endef
$(foreach mode,$(ENGINE_MODES),$(eval $(call mode_rules,engine,$(mode),)))
$(foreach mode,$(CLUSTER_MODES),$(eval $(call mode_rules,cluster,$(mode),\
  $(if $(filter $(mode),$(BUDGET_MODES)),$(BUILD)/engine/views/bsd_engine_$(mode).sdc))))
$(foreach mode,$(BUDGET_MODES),$(eval $(BUILD)/cluster/views/bsd_engine_budgets_$(mode).sdc \
  $(BUILD)/cluster/views/bsd_engine_budgets_$(mode).csv: $(BUILD)/cluster/views/bsd_cluster_$(mode).sdc))

# Supply bumps for the drop analysis, written from the cluster's grid into the sign-off configuration
# It reads whatever grid the cluster has, so it never starts the flow itself.
bumps:
	test -f $(BUILD)/cluster/pdn.odb
	cd $(PROJECT_ROOT) && BUMPS_OUT=signoff/bsd_cluster_bumps.toml BUMPS_DB=$(BUILD)/cluster/pdn.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/scripts/bumps.tcl

# GDS, from the finished database and the layouts of the hardened blocks inside
define gds_rule
$(BUILD)/$(1)/gds.sha: $(BUILD)/$(1)/finish.odb $(PROJECT_ROOT)/flow/scripts/gds.tcl $(PROJECT_ROOT)/flow/$(1)/settings.tcl \
  $(2) FORCE
	$$(call write_stamp,gds)

$(BUILD)/$(1)/final/bsd_$(1).gds: $(BUILD)/$(1)/gds.sha
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/$(1)/logs/gds.log flow/scripts/gds.tcl

$(BUILD)/$(1)/final/bsd_$(1).v: $(BUILD)/$(1)/finish.odb
endef
$(eval $(call gds_rule,engine,))
$(eval $(call gds_rule,cluster,$(BUILD)/engine/final/bsd_engine.gds $(BUILD)/engine/views/bsd_engine.lef \
  $(PROJECT_ROOT)/views/thermal_sensor/thermal_sensor.lef))

place-engine: $(BUILD)/engine/place.odb
layout-engine: $(BUILD)/engine/final/bsd_engine.gds
layout-cluster: $(BUILD)/cluster/final/bsd_cluster.gds
place-cluster: $(BUILD)/cluster/place.odb
floorplan-cluster: $(BUILD)/cluster/pdn.odb

# Floorplan and scan targets on the placed database
check-floorplan-engine: $(BUILD)/engine/place.odb
	cd $(PROJECT_ROOT) && LEVEL=engine BUILD_DIR=$(BUILD)/engine $(OPENROAD) -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl

check-floorplan-cluster: $(BUILD)/cluster/place.odb
	cd $(PROJECT_ROOT) && LEVEL=cluster BUILD_DIR=$(BUILD)/cluster $(OPENROAD) -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl

# The check must reject a macro turned R90 and a flow setting with the wrong top layer
check-floorplan-fault: $(BUILD)/engine/place.odb
	cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD)/engine scripts/check_floorplan_fault.sh

flow-ci: place-engine check-floorplan-engine check-floorplan-fault

include $(PROJECT_ROOT)/flow/handoff.mk
