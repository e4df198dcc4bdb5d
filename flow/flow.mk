# Physical flow targets

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OPENROAD ?= openroad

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
ENGINE_ABSTRACT := $(BUILD)/engine/abstract/bsd_engine.lef $(BUILD)/engine/abstract/bsd_engine_slow.lib \
  $(BUILD)/engine/abstract/bsd_engine_fast.lib
CLUSTER_VIEWS := $(ENGINE_ABSTRACT) $(wildcard $(PROJECT_ROOT)/views/thermal_sensor/*)

# The platform sets DONT_USE_CELLS itself, so the full list must come from the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(SYNTH_DONT_USE)" \
  "ENGINE_VERILOG=$(ENGINE_VERILOG)" "ENGINE_VT=$(ENGINE_VT)" \
  "CLUSTER_VERILOG=$(CLUSTER_VERILOG)" "CLUSTER_VT=$(CLUSTER_VT)"
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Stage scripts, in flow order
STAGES := floorplan macros pins pdn scan_replace place
previous_floorplan := 1_synth.v
previous_macros := floorplan.odb
previous_pins := macros.odb
previous_pdn := pins.odb
previous_scan_replace := pdn.odb
previous_place := scan_replace.odb

COMMON_INPUTS = $(PROJECT_ROOT)/flow/scripts/common.tcl $(PROJECT_ROOT)/constraints/bsd_$(1).sdc \
  $(PROJECT_ROOT)/flow/$(1)/config.mk $(wildcard $(PROJECT_ROOT)/flow/$(1)/*.tcl)

# Write a stamp from the content of its inputs, and touch it only when that content changes
define write_stamp
	@mkdir -p $(@D)
	@( sha256sum $(sort $(filter-out FORCE,$^)) ; echo '$(1)' ) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

.PHONY: FORCE abstract-engine synth-engine synth-cluster place-engine place-cluster floorplan-cluster \
  check-floorplan-engine check-floorplan-cluster check-floorplan-fault flow-ci

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.sha: $$($(call upper,$(1))_VERILOG) $(PROJECT_ROOT)/flow/$(1)/config.mk \
  $$($(call upper,$(1))_VIEWS) FORCE
	$$(call write_stamp,$$(SYNTH_DONT_USE) $$($(call upper,$(1))_VT))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sha
	@echo "flow: synthesizing $(1)"
	rm -rf $(BUILD)/$(1)/orfs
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
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(previous_$(2)) $(PROJECT_ROOT)/flow/scripts/$(2).tcl \
  $(call COMMON_INPUTS,$(1)) FORCE
	$$(call write_stamp,$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "flow: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	cd $(PROJECT_ROOT) && LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SCAN_EN_FREE=1 \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/$(1)/logs/$(2).log flow/scripts/$(2).tcl
endef

$(foreach level,engine cluster,$(eval $(call synth_rules,$(level))))
$(foreach level,engine cluster,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Engine abstract for the cluster, one corner per session
$(BUILD)/engine/abstract/bsd_engine_%.lib: $(BUILD)/engine/place.odb $(PROJECT_ROOT)/flow/scripts/abstract.tcl
	@mkdir -p $(BUILD)/engine/logs
	cd $(PROJECT_ROOT) && LEVEL=engine BUILD_DIR=$(BUILD)/engine ABSTRACT_CORNER=$* \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/engine/logs/abstract_$*.log flow/scripts/abstract.tcl
$(BUILD)/engine/abstract/bsd_engine.lef: $(BUILD)/engine/abstract/bsd_engine_slow.lib
abstract-engine: $(ENGINE_ABSTRACT)

place-engine: $(BUILD)/engine/place.odb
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
