# Hold ECO of the cluster at the fast corner alone

# With two corners loaded, a divided clock takes the slow corner's latency up to its divider at the fast corner
# too, so the ECO's own session misreads hold on the divided clock's registers and leaves them out. This session
# loads the fast corner only, repairs what is really short there, and places the buffers. The ECO that follows
# routes them with its own.
source flow/scripts/common.tcl
set ::clock_tree_built 1
source $platform_dir/liberty_suppressions.tcl
foreach lib $::flow(LIB_FILES) {
  read_view [fast_library $lib]
}
read_db $build_dir/droute.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/$level/eco.tcl
set reports $build_dir/reports
file mkdir $reports

# Annotate the routed wires
read_spef $build_dir/droute.spef
tee -file $reports/eco_hold_before.rpt {report_worst_slack -min}
tee -append -file $reports/eco_hold_before.rpt {report_checks -path_delay min -group_path_count 20 -format end}

# Record each cell's master before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Track every edit from here on, so that global routing takes up the new nets
global_route -start_incremental

# Drive far register clock pins from a buffer of their own
# Two leaf nets of the reg_clk tree reach about 100 um along the channel between the engines to nine register port
# registers each, and those clock pins read 128 ps of slew at TT against the sign-off's 60 ps. A buffer at the
# registers' centre now drives them, and the leaf buffer drives the wire to it. The next farthest leaves, at about
# 58 um, meet the slew limit.
set clock_reach [ord::microns_to_dbu 80]
set clock_near [ord::microns_to_dbu 40]
set clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [llength $registers] == 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $clock_near} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$farthest <= $clock_reach} continue
  set pins {}
  foreach iterm $far {
    lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell $clock_far_buffer -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
    -buffer_name clock_far_$clock_splits -net_name clock_far_net_$clock_splits
  incr clock_splits
  puts "flow: [$net getName] reached [ord::dbu_to_microns $farthest] um, [llength $far] registers now on a buffer at ($x, $y)"
}
foreach net [$block getNets] {
  if {[string match clock_far_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Tie each macro pin that takes a constant from a tie cell of its own beside it
# Synthesis drives a constant output of a unit, such as the table builder's tbl_addr[7], from one tie cell through a
# BUFx2, and that net runs to all four engines' pins (45 fF of pin load). It never switches, so the repair leaves
# it alone, but on cluster-14 the sign-off read 425.5 ps of slew at SS on the buffer's output against 320 ps. A tie
# cell beside each engine pin drives no long wire. The buffer and the old tie cell go when nothing else uses them.
proc tie_driver {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set inst [$output getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master]} {
    return $inst
  }
  if {[regexp {^BUF} $master]} {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      return [tie_driver_direct [$input getNet]]
    }
  }
  return ""
}
proc tie_driver_direct {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL" && [regexp {^TIE(HI|LO)} [[[$output getInst] getMaster] getName]]} {
    return [$output getInst]
  }
  return ""
}
set tie_splits 0
set tie_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set macro_loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  if {![llength $macro_loads]} continue
  set tie [tie_driver $net]
  if {$tie eq ""} continue
  lappend tie_nets [list $net $tie $macro_loads]
}
foreach entry $tie_nets {
  lassign $entry net tie macro_loads
  set tie_master [$tie getMaster]
  set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]
  set driver [[$net getFirstOutput] getInst]
  foreach iterm $macro_loads {
    lassign [$iterm getAvgXY] found x y
    set new_tie [odb::dbInst_create $block $tie_master tie_split_$tie_splits]
    set new_net [odb::dbNet_create $block tie_split_net_$tie_splits]
    $iterm disconnect
    $iterm connect $new_net
    [$new_tie findITerm $tie_pin] connect $new_net
    $new_tie setLocation [expr {int($x)}] [expr {int($y)}]
    $new_tie setPlacementStatus PLACED
    incr tie_splits
  }
  puts "flow: [$net getName] tied at [llength $macro_loads] macro pins by tie cells of their own"
  # Take away the buffer and the old tie cell once they drive nothing
  foreach inst [list $driver $tie] {
    if {[$inst isDoNotTouch]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set out_net [$output getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] > 1} continue
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "flow: $tie_splits macro pins tied by tie cells of their own"

# Repair hold
# Setup is not loaded here, so the margin stays below the ECO's, which repairs the core clock's hold with setup in
# view.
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

# Route the new nets globally, so that the ECO's detailed route has their guides
# A net without guides is left unrouted by the detailed router, which the ECO finds only an hour later.
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco_hold.rpt
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_hold: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}
save_stage eco_hold
