# Hand-off views of both levels and the sensor

HANDOFF := $(BUILD)/handoff

# Run names for the manifest
# A build that names no run, such as a plain make signoff, is listed as local.
ENGINE_RUN ?= local
CLUSTER_RUN ?= local

level_views = $(BUILD)/$(1)/final/bsd_$(1).gds $(BUILD)/$(1)/views/bsd_$(1).lef $(BUILD)/$(1)/views/bsd_$(1).v \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/bsd_$(1)_$(corner).lib) \
  $(foreach mode,$($(call upper,$(1))_MODES),$(BUILD)/$(1)/views/bsd_$(1)_$(mode).sdc)
level_parasitics = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/bsd_$(1)_$(corner).spef)
BUDGETS := $(foreach mode,$(BUDGET_MODES),$(BUILD)/cluster/views/bsd_engine_budgets_$(mode).sdc \
  $(BUILD)/cluster/views/bsd_engine_budgets_$(mode).csv)

# Copy one level's parasitics, once if every corner's extraction is the same
# The files differ only in their date line when one set of RC rules serves every corner.
define copy_parasitics
@first=$(firstword $(call level_parasitics,$(1))); \
sed '/^\*DATE/d' $$first > $(HANDOFF)/bsd_$(1)/extraction.tmp; \
same=1; \
for spef in $(call level_parasitics,$(1)); do \
  sed '/^\*DATE/d' $$spef | cmp -s - $(HANDOFF)/bsd_$(1)/extraction.tmp || same=0; \
done; \
rm $(HANDOFF)/bsd_$(1)/extraction.tmp; \
if [ $$same = 1 ]; then \
  echo "handoff: bsd_$(1) has one extraction for every corner"; \
  cp $$first $(HANDOFF)/bsd_$(1)/bsd_$(1).spef; \
else \
  echo "handoff: bsd_$(1) has an extraction for each corner"; \
  cp $(call level_parasitics,$(1)) $(HANDOFF)/bsd_$(1)/; \
fi
endef

handoff: $(call level_views,engine) $(call level_views,cluster) $(call level_parasitics,engine) \
  $(call level_parasitics,cluster) $(BUDGETS) flat-timing-reports
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bsd_engine $(HANDOFF)/bsd_cluster $(HANDOFF)/thermal_sensor $(HANDOFF)/flat_timing

# Copy the views of each level, the budgets and the sensor's own views
	cp $(call level_views,engine) $(BUDGETS) $(HANDOFF)/bsd_engine/
	cp $(call level_views,cluster) $(HANDOFF)/bsd_cluster/
	$(call copy_parasitics,engine)
	$(call copy_parasitics,cluster)
	cp $(PROJECT_ROOT)/views/thermal_sensor/* $(HANDOFF)/thermal_sensor/

# Copy the flat timing reports of both corners
	for corner in slow fast; do \
	  mkdir -p $(HANDOFF)/flat_timing/$$corner; \
	  cp $(CHECKS_OUT)/flat/$$corner/flat_timing.log $(CHECKS_OUT)/flat/$$corner/*_paths.rpt \
	    $(HANDOFF)/flat_timing/$$corner/ || exit 1; \
	done

# List every view with its size, checksum, commit and run
	@commit=$$(git -C $(PROJECT_ROOT) rev-parse HEAD); \
	if [ -n "$$(git -C $(PROJECT_ROOT) status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	cd $(HANDOFF) && find . -type f ! -name manifest.csv | sed 's|^\./||' | sort | while read view; do \
	  case $$view in \
	    bsd_engine/bsd_engine_budgets_*|flat_timing/*) run="$(ENGINE_RUN) $(CLUSTER_RUN)" ;; \
	    bsd_engine/*) run="$(ENGINE_RUN)" ;; \
	    bsd_cluster/*) run="$(CLUSTER_RUN)" ;; \
	    *) run=committed ;; \
	  esac; \
	  echo "$$view,$$(stat -c %s $$view),$$(sha256sum < $$view | cut -c1-64),$$commit,$$run"; \
	done | sed '1i view,bytes,sha256,commit,run' > manifest.csv; \
	echo "handoff: $$(($$(wc -l < manifest.csv) - 1)) views at $$commit in $(HANDOFF)"
	@awk -F, 'NR > 1 {printf "  %-48s %12d  %s\n", $$1, $$2, $$5}' $(HANDOFF)/manifest.csv

# Swap the two clock tree arcs of clk in a copy of a view
# The step's own check must pass the view as written and stop on the copy, where the maximum lies below the minimum.
.PHONY: liberty-arcs-fault
LIBERTY_ARCS_IN ?= $(BUILD)/engine/views/bsd_engine_ss.lib
define check_arcs
source $(PROJECT_ROOT)/flow/scripts/liberty_clock_arcs.tcl
check_clock_tree_arcs $$::env(LIBERTY_ARCS) clk
endef
liberty-arcs-fault:
	$(shell mkdir -p $(FAULT_OUT))$(file > $(FAULT_OUT)/check_arcs.tcl,$(check_arcs))
	LIBERTY_ARCS=$(LIBERTY_ARCS_IN) $(OPENROAD) -no_init -no_splash -exit $(FAULT_OUT)/check_arcs.tcl
	awk '/^ *pin\(/ {inside = /pin\("clk"\)/} \
	  inside && /min_clock_tree_path/ {sub(/min_/, "max_"); print; next} \
	  inside && /max_clock_tree_path/ {sub(/max_/, "min_")} {print}' $(LIBERTY_ARCS_IN) > $(FAULT_OUT)/swapped_arcs.lib
	! cmp -s $(LIBERTY_ARCS_IN) $(FAULT_OUT)/swapped_arcs.lib
	if LIBERTY_ARCS=$(FAULT_OUT)/swapped_arcs.lib $(OPENROAD) -no_init -no_splash -exit $(FAULT_OUT)/check_arcs.tcl \
	    > $(FAULT_OUT)/swapped_arcs.log 2>&1; then \
	  echo "liberty-arcs-fault: a maximum below the minimum was not caught"; exit 1; fi
	grep -E 'liberty_clock_arcs:' $(FAULT_OUT)/swapped_arcs.log | cut -c1-200
	grep -q 'max_clock_tree_path rise [0-9.]* ps is not above min_clock_tree_path' $(FAULT_OUT)/swapped_arcs.log
