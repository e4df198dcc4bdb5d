# Engine abstract views

# Write one Liberty view in each session, so that no view mixes corners
set corner $::env(ABSTRACT_CORNER)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $build_dir/flow_vars.tcl
set design $::flow(DESIGN_NAME)
set out_dir $build_dir/abstract
file mkdir $out_dir

# Read the libraries of the corner
# The fast views are the slow ones with FF for SS in the name; the SRAM views are typical only and serve both.
source $::flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::flow(LIB_FILES) {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $build_dir/place.odb

# Read the constraints without port drivers, which write_timing_model would fold into every arc
set ::env(SDC_NO_DRIVERS) 1
read_sdc constraints/bsd_$level.sdc
source $::flow(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "flow: wrote the $corner abstract of $design"
