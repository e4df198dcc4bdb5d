# Slew, capacitance and fanout repair on the extracted wires

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage $::env(PREVIOUS_STAGE) corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/$level/groute.tcl
source flow/$level/eco.tcl
set reports $build_dir/reports
file mkdir $reports

# Annotate both corners with the ECO's parasitics
# The threshold voltage stage changes masters alone, so the ECO's wires and their extraction still hold.
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
tee -file $reports/drv_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations_before [sta::max_slew_violation_count]
puts "flow: $violations_before pins over their slew limit on the extracted wires"

# Record each cell's master and each net's pins
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair slew with the ECO's margin, and route the changes incrementally
# A long net from a register to a port buffer can read over the limit only once it is extracted, because the
# ECO repaired it against its global route.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Repair hold on the extracted wires with the ECO's margin
# With both corners loaded, sns_clk takes the slow latency up to its divider at the fast corner too, so hold into
# its registers is left out here, as in the ECO stage. The hold ECO repaired it at the fast corner alone.
set_false_path -hold -to [get_clocks sns_clk]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5

# Legalize the new and resized cells alone
set locked {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moved
  }
}
puts "flow: $moved new or resized cells"
if {$moved > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $masters_before $inst_name] ||
        [dict get $masters_before $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "flow: $rerouted nets to route again"
global_route -end_incremental -guide_file $build_dir/route.guide \
  -congestion_report_file $reports/route_congestion_drv.rpt

# Route every signal net again along its global route, unless the repair changed nothing
# With the other nets' wires kept, the detailed router stopped in its third pass on cluster-22 on two pins
# without access point (DRT-1231) on nets that the repair had not touched, as the ECO's once did.
if {$rerouted > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/route_drc_drv.rpt -droute_end_iter $route_iterations -verbose 1
}
if {![design_is_routed]} {
  error "drv: nets are left unrouted"
}

# Report against the parasitics read above, with the new nets unannotated
report_stage drv

save_stage drv
