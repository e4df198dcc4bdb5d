# Clock dividers at the clock tree stage

# Sourced by the clock tree stage once the tree is built and trimmed, where the level has clock dividers.
# Reads clock_dividers, divider_master and divided_clock_vt from the level's cts.tcl.

# The cells that a clock passes from a register's output to a pin, found backwards through combinational cells
proc clock_path_cells {register pin_name} {
  set path {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$inst eq $register} {
      return $path
    }
    set path [linsert $path 0 $inst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[clock_path_reaches [$driver getInst] $register 8]} {
        set next [$driver getInst]
      }
    }
    if {$next eq ""} break
    set inst $next
  }
  error "cts: no path from [$register getName] to $pin_name"
}

proc clock_path_reaches {inst register depth} {
  if {$inst eq $register} {
    return 1
  }
  if {$depth == 0 || [string match {SDF*} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [clock_path_reaches [$driver getInst] $register [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Put every sink of a buffer's tree on the buffer itself, and take the tree's other buffers and load cells off
proc flatten_clock_tree {root_buffer} {
  global block
  set root_net [[$root_buffer findITerm Y] getNet]
  set sinks {}
  set removed {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend removed $inst
      } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend removed $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    $iterm disconnect
    $iterm connect $root_net
  }
  # Take the removed cells off every net
  # They are destroyed in the next session: destroying clock cells that the tree builder made in this session
  # left the timer holding a stale pin, and repair_design stopped on it (ORD-2018).
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
  }
  $root_buffer setLocation [expr {int($x / [llength $sinks])}] [expr {int($y / [llength $sinks])}]
  $root_buffer setPlacementStatus PLACED
  return [list [llength $sinks] [llength $removed]]
}

# Clock each divider so that it and its divided clock's registers lie evenly about the spine's registers
# The divided clock's registers come after the divider by its clock-to-output, the cells up to the test mux and
# their own tree: about 220 ps at SS as the tree builder makes it, more than the spread that the spine's
# registers on clk are allowed, counting both. So the divided clock's tree is cut to its root buffer, which
# moves to the middle of its registers, its load cells go, and the clock path from the divider through that
# buffer takes the settings' faster cells, which threshold recovery and the SLVT limit leave as they are. The
# divider is then fed from the tree on a buffer of its own, early by half of what its registers come after it,
# beyond the spine's middle. The test gate, held off the tree while it was built, joins the divider's clock
# net, so in the test modes the divided clock's registers come as late as in func.
foreach {divider_pattern divided_clock gate_name} $clock_dividers {
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $divider_pattern]
  if {[llength $found] != 1} {
    error "cts: [llength $found] instances match the divider $divider_pattern"
  }
  set divider [$block findInst [lindex $found 0]]
  set divider_pin [get_pins [$divider getName]/CLK]
  set source [lindex [get_property [get_clocks $divided_clock] sources] 0]
  set source_net [[sta::sta_to_db_pin $source] getNet]
  set roots {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match {BUF*} [[[lindex $roots 0] getMaster] getName]]} {
    error "cts: $divided_clock's source drives [llength $roots] cells, not one tree buffer"
  }
  set root_buffer [lindex $roots 0]
  lassign [flatten_clock_tree $root_buffer] sink_count removed_count
  puts "flow: $divided_clock's tree cut to [$root_buffer getName], $sink_count sinks, $removed_count buffers and load cells taken off"

  # The faster clock path
  set path [concat [list $divider] [clock_path_cells $divider [get_full_name $source]] [list $root_buffer]]
  foreach inst $path {
    set master_name [[$inst getMaster] getName]
    if {$inst eq $divider} {
      set faster $divider_master
    } else {
      set faster [regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$divided_clock_vt]
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    # The path's nets are marked as clock nets, which threshold recovery and the SLVT limit leave alone
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "flow: [$inst getName] $master_name -> $faster"
  }
  detailed_placement
  estimate_parasitics -placement

  # Measure the divided clock's delay after the divider, then feed the divider
  set divided [lmap pin [own_register_pins $divided_clock] {clock_arrival_at $pin $divided_clock}]
  set divided_mean [expr {[tcl::mathop::+ {*}$divided] / double([llength $divided])}]
  set divided_delay [expr {$divided_mean - [clock_arrival_at $divider_pin clk]}]
  set spine {}
  foreach pin [own_register_pins clk] {
    if {[get_full_name $pin] ne [get_full_name $divider_pin]} {
      lappend spine [clock_arrival_at $pin clk]
    }
  }
  set spine_low [tcl::mathfunc::min {*}$spine]
  set spine_high [tcl::mathfunc::max {*}$spine]
  set target [expr {($spine_low + $spine_high - $divided_delay) / 2}]
  puts [format "flow: %s comes %.1f ps after the divider; the spine's registers from %.1f to %.1f ps" \
    $divided_clock $divided_delay $spine_low $spine_high]
  feed_pin [$divider findITerm CLK] [[[$block findBTerm clk] getNet] getName] $target clk
  estimate_parasitics -placement

  set divider_net [[$divider findITerm CLK] getNet]
  [[$block findInst $gate_name] findITerm CLK] connect $divider_net
  puts "flow: $gate_name clocked from [$divider_net getName] beside the divider"
}
detailed_placement
estimate_parasitics -placement
