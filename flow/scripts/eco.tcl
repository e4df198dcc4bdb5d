# Timing ECO on the routed database

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage droute corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/$level/groute.tcl
source flow/$level/eco.tcl
set reports $build_dir/reports
file mkdir $reports

# Annotate both corners with the routed wires' parasitics
# Each corner reads the SPEF on its own, since a single read leaves the fast corner on the slow corner's values.
read_spef -corner slow $build_dir/droute.spef
read_spef -corner fast $build_dir/droute.spef
tee -file $reports/eco_before.rpt {report_wns}
tee -append -file $reports/eco_before.rpt {report_tns}
tee -append -file $reports/eco_before.rpt {report_worst_slack -min}
tee -append -file $reports/eco_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Record each cell's master
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the cells that are new or resized since a record, with every other cell locked
proc legalize_changed {block masters_before} {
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
  return [dict size $moved]
}

# Record each cell's master and each net's pin count before the repair
set masters_before [cell_masters $block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Repair slew, then setup, then hold, with margins against the extracted wires
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5

# Legalize the new and resized cells alone
set moved [legalize_changed $block $masters_before]

# Route every signal net again, globally and in detail
# The detailed router, run incrementally on the routed engine, stopped on a pin without access point (DRT-1231)
# beside a new hold buffer, on a net that the repair had not touched. The incremental global router stopped on
# congestion (GRT-0232) with the engine's 480 hold buffers, where a full global route of the same cells ended
# without overflow in 3 minutes. Overflow is never left to the detailed router, which on the engine detoured
# about 20 nets of u_mtf to up to 5.8 times their capacitance (901 ps of slew and -162 ps of setup at SS).
set rerouted 0
set changed [expr {$moved > 0 || [dict size $nets_before] != [llength [$block getNets]]}]
foreach net [$block getNets] {
  if {!$changed} break
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "flow: $rerouted nets to reroute"

# Route, unless the repair changed nothing
if {$rerouted > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -congestion_iterations 50 -verbose -guide_file $build_dir/route.guide \
    -congestion_report_file $reports/route_congestion_eco.rpt

  # Repair the nets that the new global routes lengthen, as the global routing stage does
  # Around the new cells, the full global route detours nets that the repair above timed short. On engine-21,
  # extraction after the detailed route read 68 pins of u_mtf over the slew limit (551 ps at worst) and setup
  # -25.4 ps at SS. The changes of this repair are routed incrementally, which adds no detour to the other nets.
  estimate_parasitics -global_routing
  tee -file $reports/eco_global_route.rpt {report_wns}
  tee -append -file $reports/eco_global_route.rpt {report_tns}
  tee -append -file $reports/eco_global_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set masters_routed [cell_masters $block]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  legalize_changed $block $masters_routed
  global_route -end_incremental -guide_file $build_dir/route.guide \
    -congestion_report_file $reports/route_congestion_eco_repaired.rpt
  estimate_parasitics -global_routing
  tee -append -file $reports/eco_global_route.rpt {report_wns}
  tee -append -file $reports/eco_global_route.rpt {report_tns}
  tee -append -file $reports/eco_global_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  detailed_route -output_drc $reports/route_drc_eco.rpt -droute_end_iter $route_iterations -verbose 1
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Report against the global routes' parasitics, or against the SPEF read above where nothing was routed
# No extraction runs in this session: a database that has been extracted saved its wires with thousands of
# spacing, enclosure and area errors, so the sign-off run extracts the result instead.
report_stage eco

save_stage eco
