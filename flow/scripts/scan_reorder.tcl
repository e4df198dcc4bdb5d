# Scan chains stitched again in the order of the clock tree

# The scan replacement stage stitches the chains in name order, before any tree exists. A shift path runs from
# one flop's QN straight to the next flop's SI, and where the two flops hang on different branches of the tree,
# the derates act on the part of the clock path that they do not share, and hold repair puts buffers in. Here
# each group of chains that share a shift clock is cut again from its flops in the order of a depth-first walk of
# that clock's tree, so that consecutive flops share a leaf net, or the deepest branch they can. Falling-edge
# flops stay at the head of a group, each chain keeps its length, so that the scan replacement stage's record of
# the chains stays true, and no chain ends on a synchronizer's first stage.

# Whether a cell is a buffer
proc scan_is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# The SI pins and output ports that a net reaches, through buffers
proc scan_loads_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {SDF*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[scan_is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

# Whether a net leads to nothing but one output port, through buffers
proc scan_reaches_only {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {$bterm ne $port} {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![scan_is_buffer [$iterm getInst]]} {
        return 0
      }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
  }
  return 1
}

# The pin where a chain's own way to its output port begins, from the last flop's net
# A buffer that placement put on the last flop's output can drive logic as well as the way to the port. Moving
# that buffer to another flop would move the logic too (cluster-22: the table ring's read address took a combiner
# register), so the tail is the first buffer input below which the port is all that is reached, or the port.
proc scan_tail {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch [$net getBTerms] $port] >= 0} {
      return [list bterm $port]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![scan_is_buffer [$iterm getInst]]} continue
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out eq "NULL" || [lsearch -index 1 [scan_loads_of $out] $port] < 0} continue
      if {[scan_reaches_only $out $port]} {
        return [list iterm $iterm]
      }
      lappend pending $out
    }
  }
  return ""
}

# The flops of one chain in order, walked from its input port
proc scan_chain_flops {number} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm scan_out\[$number\]]
  set net [[$block findBTerm scan_in\[$number\]] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads_of $net]
    set chain_loads [lsearch -all -inline -index 0 $loads flop]
    set ends [lsearch -all -inline -index 1 $loads $out_port]
    if {[llength $chain_loads] == 1 && ![llength $ends]} {
      set inst [lindex $chain_loads 0 1]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_reorder: [$inst getName] in chain $number drives nothing"
      }
      if {[llength $flops] > 100000} {
        error "scan_reorder: chain $number does not end"
      }
    } elseif {![llength $chain_loads] && [llength $ends] == 1 && [llength $flops]} {
      return $flops
    } else {
      error "scan_reorder: chain $number is not a single path after [llength $flops] flops\
        ([llength $chain_loads] SI loads, [llength $ends] ends)"
    }
  }
}

# The buffers between a net and the flop or port that drives it
proc scan_buffers_behind {net} {
  set found {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} break
    set in [[$inst findITerm A] getNet]
    # An input port's own buffer stays
    if {$in eq "NULL" || [llength [$in getBTerms]]} break
    lappend found $inst
    set net $in
  }
  return $found
}

# Clock arrival of a flop's clock pin at one corner, the latest over the clocks that reach it
proc scan_clock_arrival {inst corner} {
  set pin [get_pins [$inst getName]/CLK]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] - [[get_clocks $path_clock] time rise]}]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "scan_reorder: no clock reaches [$inst getName] at $corner"
  }
  return [sta::time_sta_ui $arrival]
}

# Runs of flops in the order of a depth-first walk of the clock tree from a net
# Each net's own flops form one run, and a net's branches and its run are taken in falling order of their mean
# clock arrival, so that the chain goes from later to earlier flops. Consecutive runs then share the deepest
# common branch that they can, which is what the timer credits back in hold (clock reconvergence pessimism).
# Returns the runs and their count of flops and sum of arrivals.
proc scan_tree_runs {net entries} {
  global scan_tree_seen
  set parts {}
  set own {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $entries $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend own [dict get $entries $name]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB|ICG|AO22)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set out_net [$out getNet]
      if {[info exists scan_tree_seen([$out_net getName])]} continue
      set scan_tree_seen([$out_net getName]) 1
      set part [scan_tree_runs $out_net $entries]
      if {[lindex $part 1] > 0} {
        lappend parts $part
      }
    }
  }
  if {[llength $own]} {
    set total 0.0
    foreach entry $own {
      set total [expr {$total + [lindex $entry 1]}]
    }
    lappend parts [list [list $own] [llength $own] $total]
  }
  set runs {}
  set count 0
  set total 0.0
  foreach part [lsort -decreasing -command scan_part_mean $parts] {
    lappend runs {*}[lindex $part 0]
    incr count [lindex $part 1]
    set total [expr {$total + [lindex $part 2]}]
  }
  return [list $runs $count $total]
}

proc scan_part_mean {a b} {
  set mean_a [expr {[lindex $a 2] / [lindex $a 1]}]
  set mean_b [expr {[lindex $b 2] / [lindex $b 1]}]
  return [expr {$mean_a < $mean_b ? -1 : ($mean_a > $mean_b ? 1 : 0)}]
}

# Order flops: runs in the tree's order, and within a run by nearest neighbour from the run before it
proc scan_order {entries root_net start_x start_y} {
  global scan_tree_seen
  array unset scan_tree_seen
  set by_name {}
  foreach entry $entries {
    dict set by_name [[lindex $entry 0] getName] $entry
  }
  lassign [scan_tree_runs $root_net $by_name] runs count
  if {$count != [llength $entries]} {
    error "scan_reorder: the tree from [$root_net getName] reaches $count of [llength $entries] flops"
  }
  set ordered {}
  lassign [list $start_x $start_y] x y
  foreach left $runs {
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $entry
      lassign [lrange $entry 2 3] x y
    }
  }
  return $ordered
}

# Sum of the Manhattan lengths from each flop to the next, in um
proc scan_hop_length {flops} {
  set total 0
  set previous ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Hops whose capturing flop is clocked more than a given time after the launching one
proc scan_late_hops {flops arrivals late_hop} {
  set late 0
  set previous ""
  foreach inst $flops {
    set arrival [dict get $arrivals [$inst getName]]
    if {$previous ne "" && $arrival > $previous + $late_hop} {
      incr late
    }
    set previous $arrival
  }
  return $late
}

# Hops whose two flops hang on different clock nets
proc scan_net_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

proc reorder_scan_chains {groups clocks late_hop corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach group $groups clock $clocks {
    set root_net [[$block findBTerm $clock] getNet]
    # Read the chains as they stand
    set old {}
    set arrivals {}
    set entries {}
    foreach number $group {
      set flops [scan_chain_flops $number]
      dict set old $number $flops
      foreach inst $flops {
        set arrival [scan_clock_arrival $inst $corner]
        dict set arrivals [$inst getName] $arrival
        lassign [$inst getLocation] x y
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        lappend entries [list $inst $arrival $x $y $edge]
      }
    }

    # Order the group's flops, falling-edge flops first
    set first_port [$block findBTerm scan_in\[[lindex $group 0]\]]
    set start_box [$first_port getBBox]
    set start_x [$start_box xMin]
    set start_y [$start_box yMin]
    set ordered {}
    foreach edge {fall rise} {
      set part [scan_order [lsearch -all -inline -index 4 $entries $edge] $root_net $start_x $start_y]
      if {[llength $part]} {
        lassign [lrange [lindex $part end] 2 3] start_x start_y
      }
      lappend ordered {*}[lmap entry $part {lindex $entry 0}]
    }

    # Cut the new order into chains of the old lengths
    set new {}
    set start 0
    foreach number $group {
      set length [llength [dict get $old $number]]
      dict set new $number [end_on_safe_flop [lrange $ordered $start [expr {$start + $length - 1}]]]
      incr start $length
    }

    # Check that no falling-edge flop follows a rising-edge one
    set rising 0
    foreach number $group {
      foreach inst [dict get $new $number] {
        if {![string match SDFL* [[$inst getMaster] getName]]} {
          set rising 1
        } elseif {$rising} {
          error "scan_reorder: falling-edge flop [$inst getName] follows a rising-edge flop in chains $group"
        }
      }
    }

    # Record where each chain leaves: the pin or port on the last flop's net that leads to scan_out
    set tails {}
    set candidates {}
    foreach number $group {
      set out_port [$block findBTerm scan_out\[$number\]]
      set last_net [[[lindex [dict get $old $number] end] findITerm QN] getNet]
      set tail [scan_tail $last_net $out_port]
      if {$tail eq ""} {
        error "scan_reorder: no pin takes chain $number to scan_out\[$number\]"
      }
      dict set tails $number $tail
      foreach inst [dict get $old $number] {
        lappend candidates {*}[scan_buffers_behind [[$inst findITerm SI] getNet]]
      }
    }

    # Take every SI of the group and each tail off its net
    foreach number $group {
      foreach inst [dict get $old $number] {
        [$inst findITerm SI] disconnect
      }
      [lindex [dict get $tails $number] 1] disconnect
    }

    # Take the buffers of the old hops that now drive nothing off every net
    # The global routing stage destroys them in a session of its own: destroying cells in this session, where
    # the tree was built, left the timer holding a stale pin, and repair_design stopped on it (ORD-2018).
    set removed 0
    set candidates [lsort -unique $candidates]
    set again 1
    while {$again} {
      set again 0
      set kept {}
      foreach inst $candidates {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} {
          lappend kept $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
          }
        }
        incr removed
        set again 1
      }
      set candidates $kept
    }

    # Stitch the new chains
    foreach number $group {
      set flops [dict get $new $number]
      # The head: the end of the input port's own buffers
      set net [[$block findBTerm scan_in\[$number\]] getNet]
      while {1} {
        set next ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
      }
      set previous $net
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      [lindex [dict get $tails $number] 1] connect $previous
    }

    # Read the chains back and compare
    set old_length 0
    set new_length 0
    set old_late 0
    set new_late 0
    set old_changes 0
    set new_changes 0
    foreach number $group {
      set read [scan_chain_flops $number]
      if {[lmap inst $read {$inst getName}] ne [lmap inst [dict get $new $number] {$inst getName}]} {
        error "scan_reorder: chain $number does not read back as stitched"
      }
      set old_length [expr {$old_length + [scan_hop_length [dict get $old $number]]}]
      set new_length [expr {$new_length + [scan_hop_length $read]}]
      incr old_late [scan_late_hops [dict get $old $number] $arrivals $late_hop]
      incr new_late [scan_late_hops $read $arrivals $late_hop]
      incr old_changes [scan_net_changes [dict get $old $number]]
      incr new_changes [scan_net_changes $read]
      puts "flow: reordered chain scan_in\[$number\] -> scan_out\[$number\], [llength $read] flops"
    }
    puts [format "flow: chains %s: hops between clock nets %d -> %d, clocked over %s ps later %d -> %d,\
      hop length %.0f -> %.0f um, %d buffers taken off" [join $group ,] $old_changes $new_changes $late_hop $old_late \
      $new_late $old_length $new_length $removed]
  }
}
