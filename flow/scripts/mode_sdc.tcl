# Constraints of one mode as a plain SDC

set mode $::env(SIGNOFF_MODE)
set stage $::env(VIEW_STAGE)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $build_dir/flow_vars.tcl
source flow/scripts/liberty.tcl
set design $::flow(DESIGN_NAME)
set platform_dir $::flow(PLATFORM_DIR)
set out_dir $build_dir/views
file mkdir $out_dir

# Read the slow libraries and the layout
source $platform_dir/liberty_suppressions.tcl
foreach lib $::flow(LIB_FILES) {
  read_view $lib
}
read_db $build_dir/$stage.odb

# Take parasitics as the views do, so that the port budgets refer to the same register
source flow/scripts/parasitics.tcl
source $platform_dir/setRC.tcl
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  extract_and_annotate $platform_dir $out_dir/${design}_$mode.spef.tmp
  file delete $out_dir/${design}_$mode.spef.tmp
}

# Read the constraints of the mode with their drivers, and stop on any warning
set ::clock_tree_built [expr {$stage ne "place"}]
tee -variable sdc_text [list read_sdc constraints/bsd_$level.sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_text warning]} {
  error "bsd_$level.sdc in $mode mode: $warning"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc.tmp

# Name library cells by the cell alone
# write_sdc names the libraries of the slow corner, and a sensor derate would then match nothing at TT or FF.
set channel [open $out_dir/${design}_$mode.sdc.tmp]
set text [read $channel]
close $channel
set channel [open $out_dir/${design}_$mode.sdc.tmp w]
puts -nonewline $channel [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
close $channel

# Write the engine's port budgets of the mode as the cluster sees them
if {[info exists ::env(ENGINE_SDC)]} {
  source flow/scripts/engine_budgets.tcl
}

# Rename the constraints last, so that a failed budget step leaves no SDC newer than its stamp
file rename -force $out_dir/${design}_$mode.sdc.tmp $out_dir/${design}_$mode.sdc
puts "flow: wrote the $mode constraints of $design from $stage"
