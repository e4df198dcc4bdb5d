# Global routing stage

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage cts corners
set block [ord::get_db_block]

# Destroy the cells that the clock tree stage took off every net, and the nets that they leave empty
# That stage disconnects them, from the divided clock's tree and from the scan chains' old hops, and leaves the
# destroying to a session that has not built a tree.
set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set signal_pins 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal_pins && !$connected} {
    odb::dbInst_destroy $inst
    incr floating
  }
}
set empty 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "flow: $floating cells without a connection and $empty empty nets destroyed"
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source flow/$level/groute.tcl
set reports $build_dir/reports

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/route_congestion.rpt

# Repair against the global routes
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
global_route -end_incremental -guide_file $build_dir/route.guide \
  -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route

save_stage groute
