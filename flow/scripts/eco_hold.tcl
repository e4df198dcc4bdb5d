# Hold ECO at the fast corner alone

# With two corners loaded, a divided clock takes the slow corner's latency up to its divider at the fast corner
# too, so the ECO's own session misreads hold on the divided clock's registers and leaves them out. This session
# loads the fast corner only and repairs what is really short there.
source flow/scripts/common.tcl
set ::clock_tree_built 1
source $platform_dir/liberty_suppressions.tcl
foreach lib $::flow(LIB_FILES) {
  read_view [fast_library $lib]
}
read_db $build_dir/eco.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/$level/eco.tcl
source flow/scripts/eco_route.tcl
set reports $build_dir/reports
file mkdir $reports

# Annotate the routed wires of the ECO
read_spef $build_dir/eco.spef
tee -file $reports/eco_hold_before.rpt {report_worst_slack -min}
tee -append -file $reports/eco_hold_before.rpt {report_checks -path_delay min -group_path_count 20 -format end}

# Record each cell's master and each net's pin count before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Repair hold
# Setup is not loaded here, so the margin stays below the ECO's, which keeps buffers off the core clock's paths
# that the ECO's route moved by a few ps.
global_route -start_incremental
repair_timing -hold -hold_margin $fast_hold_margin -max_buffer_percent 1

# Lock every cell that the repair left alone, so that legalization moves only new cells
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set moved $name 1
  }
}
puts "flow: [dict size $moved] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets and their neighbours again
route_eco_changes $moved $nets_before eco_hold
save_stage eco_hold
