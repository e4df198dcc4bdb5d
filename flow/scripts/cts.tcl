# Clock tree stage

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/scan_rules.tcl
source flow/scripts/scan_reorder.tcl
load_stage place corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
source flow/$level/cts.tcl

# Take the SRAM and hardened block clock pins off the clock nets
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers. Each is fed
# after the tree is built, from the point of the register tree that suits its own internal latency.
set held_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set master_name [$master getName]
  if {$master_name in $hard_blocks} {
    set latency $block_latency
  } elseif {[string match $sram_pattern $master_name] || $master_name in $clocked_macros} {
    set latency 0
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] ni $macro_clock_pin_names} continue
    set held_clock [expr {[dict exists $macro_clocks $master_name] ? [dict get $macro_clocks $master_name] : "clk"}]
    if {$master_name in $hard_blocks} {
      lappend block_pins [list $iterm [$net getName]]
    } else {
      lappend held_pins [list $iterm [$net getName] $latency $held_clock]
    }
    $iterm disconnect
  }
}
puts "flow: [llength $held_pins] macro and [llength $block_pins] block clock pins held off the tree"

# Take the test clock gate of each divided clock off the tree
# It is clocked from the divider's own feed once the tree is built, so that the divided clock's registers line up
# with the core registers in the test modes as they do in func.
foreach {divider_pattern divided_clock gate_name} $clock_dividers {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no test clock gate $gate_name beside $divider_pattern"
  }
  [$gate findITerm CLK] disconnect
}

# Build the register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# Find the nets of a tree that its buffers reach without passing a clock gate
proc ungated_tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] || [string match block_clock_* [$inst getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Find the tree net whose arrival comes nearest a target, with a cost on the distance to its driver
proc nearest_tree_net {iterm root_net target clock_name} {
  global block dbu macro_distance_cost
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e12
  # The root net itself is left out, so that no feed loads the clock's source ahead of the tree's first buffer
  foreach net [lrange [ungated_tree_nets [$block findNet $root_net]] 1 end] {
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} continue
    set driver [$driver_term getInst]
    set arrival [clock_arrival_at [get_pins [$driver getName]/[[$driver_term getMTerm] getName]] $clock_name]
    if {$arrival eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $macro_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no tree net can feed [[$iterm getInst] getName]"
  }
  return $best
}

# Feed a clock pin through a buffer of its own beside the pin, from the tree net nearest the target
# The feed's own delay is measured once the buffer is in, and the net is chosen again by what it missed.
set feed_index 0
proc feed_pin {iterm root_net target clock_name} {
  global block dbu macro_clock_buffer macro_buffer_delay macro_feed_tolerance feed_index
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [nearest_tree_net $iterm $root_net [expr {$target - $macro_buffer_delay}] $clock_name] net arrival distance
  set index $feed_index
  incr feed_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
  set buffered_net [odb::dbNet_create $block clknet_macro_$index]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  $iterm disconnect
  $iterm connect $buffered_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set pin_arrival [clock_arrival_at [get_pins $pin_name] $clock_name]
  set best [list $net $arrival $distance $pin_arrival]

  # Choose again by the measured delay, up to twice, and keep the feed that comes nearest
  for {set retry 0} {$retry < 2 && abs($pin_arrival - $target) > $macro_feed_tolerance} {incr retry} {
    set feed_delay [expr {$pin_arrival - $arrival}]
    lassign [nearest_tree_net $iterm $root_net [expr {$target - $feed_delay}] $clock_name] net arrival distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set pin_arrival [clock_arrival_at [get_pins $pin_name] $clock_name]
    if {abs($pin_arrival - $target) < abs([lindex $best 3] - $target)} {
      set best [list $net $arrival $distance $pin_arrival]
    }
  }
  lassign $best net arrival distance pin_arrival
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
  }
  puts "flow: $pin_name fed from [$net getName] at [format %.1f $arrival] ps, [format %.1f $distance] um away,\
    and clocked at [format %.1f $pin_arrival] ps for [format %.1f $target] ps"
}

# Add a clock buffer at a point in um, driven from a net, and return the net that it drives
proc add_clock_buffer {name master_name x y input_net} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# Time the built tree
# at_mean_arrival turns into a reference to the registers' mean clock arrival once the tree is built. Arrivals
# below are late ones at SS, with the derates, as the block's latency is.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [late_mean_arrival clk]
puts "flow: registers' mean clock arrival [format %.1f $register_latency] ps"

# Give each hardened block's clock pin a branch of its own from a common point of the tree
# The blocks' pins mirror each other about the spine's centre line. A trunk runs up from the port to a centre
# buffer between the pins, and the spine's tree is moved onto that buffer's output, so the trunk is a clock path
# that the spine and the blocks share. From the centre one buffer in each side channel, halfway between the pins
# there, drives one buffer beside each pin. The four branches are then the same length.
if {[llength $block_pins]} {
  set clock_port_net [[$block findBTerm clk] getNet]
  set points {}
  foreach entry $block_pins {
    lassign [[lindex $entry 0] getAvgXY] found x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set west_x [tcl::mathfunc::min {*}$xs]
  set east_x [tcl::mathfunc::max {*}$xs]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set centre_x [expr {($west_x + $east_x) / 2}]

  # Keep the centre buffer south of any placement blockage over the centre, such as the sensor's keep-out
  set centre_y $middle_y
  set centre_dbu [list [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[lindex $centre_dbu 0] > [$box xMin] && [lindex $centre_dbu 0] < [$box xMax] &&
        [lindex $centre_dbu 1] > [$box yMin] && [lindex $centre_dbu 1] < [$box yMax]} {
      set centre_y [expr {[$box yMin] / double($dbu) - $block_branch_clearance}]
    }
  }

  # Lay the trunk from the port to the centre, with a repeater every step
  set spine_roots {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend spine_roots $iterm
    }
  }
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + $block_branch_clearance}]
  set trunk_length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
  set repeaters [expr {max(1, int(ceil($trunk_length / $block_branch_step)))}]
  set net $clock_port_net
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set net [add_clock_buffer clock_trunk_$index $block_branch_buffer \
      [expr {$port_x + $fraction * ($centre_x - $port_x)}] [expr {$port_y + $fraction * ($centre_y - $port_y)}] $net]
  }
  set centre_net [add_clock_buffer clock_centre $block_branch_buffer $centre_x $centre_y $net]

  # Move the spine's tree onto the centre
  foreach iterm $spine_roots {
    $iterm disconnect
    $iterm connect $centre_net
  }
  puts "flow: the spine's tree ([llength $spine_roots] root pins) moved from the port to the centre buffer"

  # Split at the centre into the two side channels, then into one leaf buffer beside each pin
  # The leaf buffer keeps the pin's edge sharp, since a block's clock pin carries its whole tree's root load.
  set side_feet {}
  foreach side {west east} side_x [list [expr {$west_x + $block_branch_clearance}] [expr {$east_x - $block_branch_clearance}]] {
    set side_net [add_clock_buffer block_clock_$side $block_side_buffer $side_x $middle_y $centre_net]
    lappend side_feet [[$block findInst block_clock_$side] findITerm A]
    foreach entry $block_pins point $points {
      lassign $entry iterm
      lassign $point x y
      if {abs($x - ($side eq "west" ? $west_x : $east_x)) > 1.0} continue
      set inst_name [[$iterm getInst] getName]
      $iterm connect [add_clock_buffer block_clock_leaf_$inst_name $block_leaf_buffer $side_x $y $side_net]
      puts [format "flow: %s clock pin at (%.1f, %.1f) fed from the %s side" $inst_name $x $y $side]
    }
  }

  # Legalize the branch buffers and buffer any wire that is too long, before the branches are timed
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement

  # Line the blocks' registers up with the spine's
  # A block's registers come its own latency after its clock pin. Where they come early, a delay buffer goes in
  # between the centre and the side buffers; where they come late, one goes in between the centre and the spine's
  # tree, which moves every spine register later by the same amount. Both stand beside the centre buffer.
  set block_feet $side_feet
  set spine_feet $spine_roots
  for {set trim 0} {1} {incr trim} {
    set register_latency [late_mean_arrival clk]
    set block_means {}
    foreach entry $block_pins {
      set pin_name [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
      lappend block_means [expr {[clock_arrival_at [get_pins $pin_name] clk] + $block_latency}]
    }
    set block_mean [expr {[tcl::mathop::+ {*}$block_means] / double([llength $block_means])}]
    set offset [expr {$block_mean - $register_latency}]
    puts [format "flow: blocks' registers at %s ps, %.1f ps from the spine's mean of %.1f ps" \
      [join [lmap value $block_means {format %.1f $value}] ", "] $offset $register_latency]

    # Stop within the tolerance, or once a delay buffer has carried the offset across zero
    if {abs($offset) <= $block_trim_tolerance || ($trim > 0 && $offset * $last_offset < 0)} break
    set last_offset $offset
    if {$trim == $block_trim_limit} {
      error "cts: the blocks' registers are still $offset ps from the spine's after $trim delay buffers"
    }
    set moved [expr {$offset < 0 ? $block_feet : $spine_feet}]
    set name [expr {$offset < 0 ? "block_clock_delay_$trim" : "spine_clock_delay_$trim"}]
    set delayed_net [add_clock_buffer $name $block_trim_buffer $centre_x $centre_y $centre_net]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    if {$offset < 0} {
      set block_feet [list [[$block findInst $name] findITerm A]]
    } else {
      set spine_feet [list [[$block findInst $name] findITerm A]]
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Report the same offset at the fast corner, where hold is checked
  set fast_means {}
  foreach entry $block_pins {
    set pin_name [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
    lappend fast_means [expr {[clock_arrival_at [get_pins $pin_name] clk fast] + $block_latency_fast}]
  }
  set fast_register_latency [late_mean_arrival clk fast]
  puts [format "flow: at the fast corner the blocks' registers are at %s ps, the spine's mean at %.1f ps" \
    [join [lmap value $fast_means {format %.1f $value}] ", "] $fast_register_latency]
}

# Clock each divider, and cut its divided clock's tree short
if {[llength $clock_dividers]} {
  source flow/scripts/clock_dividers.tcl
}

# Feed each held pin at the registers' mean arrival of its own clock, less the macro's own latency
foreach entry $held_pins {
  lassign $entry iterm net_name latency held_clock
  set clock_latency [late_mean_arrival $held_clock]
  feed_pin $iterm $net_name [expr {$clock_latency - $latency}] $held_clock
}

# Buffer the long wires from the tree to the new macro buffers, then legalize them
# The estimate must be taken again after the edits, or the repair stops on a stale parasitics state.
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Time the ports against the completed tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Stitch the scan chains again in the order of the tree, now that it is built
if {[llength $scan_reorder_groups]} {
  reorder_scan_chains $scan_reorder_groups $scan_reorder_clocks $scan_late_hop fast
  estimate_parasitics -placement
}

# Repair setup, then hold at the fast corner
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

# Hold SLVT within its share again, then report
limit_slvt $slvt_share -placement
detailed_placement
estimate_parasitics -placement
report_stage cts

# Report the arrivals of the built tree at both corners
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    report_clock_arrivals [get_name $clock] $corner
  }
  report_macro_arrivals $macro_clock_pin_names $corner
  report_register_spread clk [lmap {pattern divided gate} $clock_dividers {set divided}] $corner
}

save_stage cts
