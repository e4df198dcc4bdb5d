# Timing and abstract views of a level

# Write one Liberty view in each session, so that no view mixes corners
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $build_dir/flow_vars.tcl
source flow/scripts/liberty.tcl
set design $::flow(DESIGN_NAME)
set platform_dir $::flow(PLATFORM_DIR)
set out_dir $build_dir/views
file mkdir $out_dir

# Read the libraries of the corner
# The SRAM views are typical only and serve every corner.
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib $::flow(LIB_FILES) {
  read_view [string map [list _SS_ $corner_tag _ss.lib _$corner.lib] $lib]
}
read_db $build_dir/$stage.odb

# Take parasitics from the placement estimate before routing, or from extraction of the routed layout
# Extraction alone annotates no net for the timer, so the SPEF is read back (parasitics.tcl).
source flow/scripts/parasitics.tcl
source $platform_dir/setRC.tcl
set routed [expr {$stage ni {place cts}}]
if {!$routed} {
  estimate_parasitics -placement
} else {
  extract_and_annotate $platform_dir $out_dir/${design}_$corner.spef
}

# Read the constraints without port drivers, which write_timing_model would fold into every arc
# The port budgets then refer to the registers' mean clock arrival on the extracted tree.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built [expr {$stage ne "place"}]

# Leave out the port loads
# The constraints load each port with 10 fF for the wire outside the level. write_timing_model adds that load to
# the input pin's capacitance, and set_load 0 afterwards does not take it back, so every engine pin carried 10 fF
# too much in the cluster (10.8 fF against 0.8 fF at ctl_abort[1]). At an output it stays in the arrival that each
# clock-to-output arc starts from, under the load that the level above adds, which made out_data[48] 28 ps long at
# FF. The level above has its own wires, so this session reads a copy of the constraints without those lines.
set sdc_channel [open constraints/bsd_$level.sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
foreach ports {all_inputs all_outputs} {
  if {[regsub -all -line "^set_load \\S+ \\\[$ports\\\]\$" $sdc_text {} sdc_text] != 1} {
    error "views: constraints/bsd_$level.sdc has no single $ports load line to leave out"
  }
}
set sdc_channel [file tempfile view_sdc bsd_${level}_view.sdc]
puts -nonewline $sdc_channel $sdc_text
close $sdc_channel
try {
  read_sdc $view_sdc
} finally {
  file delete $view_sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Record the registers' mean late clock arrival, which the cluster's tree takes up ahead of the block
# Before the tree is built the clock is ideal and the latency is 0.
source flow/scripts/clock_report.tcl
set latency_file [open $out_dir/${design}_${corner}_latency.txt w]
puts $latency_file [format %.1f [expr {$::clock_tree_built ? [late_mean_arrival clk] : 0.0}]]
close $latency_file

# Write the Liberty view
# The constraints of each mode are written by mode_sdc.tcl, from a session with the port drivers.
set view_lib $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_lib

# Replace the clock tree arcs of clk with the earliest and latest arrival at its sinks
# write_timing_model leaves the derates out of these arcs, and at the cluster it gave a maximum below the minimum.
# A view that fails the check is deleted, because make would otherwise take it as up to date.
# A view from before the tree keeps write_timing_model's arcs, since no tree exists to measure.
source flow/scripts/liberty_clock_arcs.tcl
if {$::clock_tree_built} {
  try {
    write_clock_tree_arcs $view_lib clk $corner $stage
    check_clock_tree_arcs $view_lib clk
  } on error {message} {
    file delete $view_lib
    error $message
  }
}

# Move the fast view's clock-to-output arcs to the earliest arrival
# That view serves hold above this level. The step clears the derates and output loads, so it comes last.
if {$corner eq "ff"} {
  try {
    write_early_output_arcs $view_lib
  } on error {message} {
    file delete $view_lib
    error $message
  }
}

# Write the abstract and the netlist with the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  source flow/scripts/abstract_notch.tcl
  write_verilog $out_dir/$design.v
}
puts "flow: wrote the $corner views of $design from $stage"
