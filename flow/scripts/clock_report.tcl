# Clock arrivals at the clock tree stage

# Find the clock gate that a clock pin sits behind, or "free"
# The walk goes back from the pin's net through tree buffers and inverters to the first clock gate or the root.
proc gate_of_net {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set gate free
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set gate [gate_of_net [$input getNet]]
        }
      }
    }
  }
  set gate_cache($name) $gate
  return $gate
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)/} $name -> unit]} {
    return $unit
  }
  return other
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [format "%6d" 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high [expr {$high - $low}]]
}

# List the register clock pins that a clock reaches itself
# Registers of a clock generated from it, such as a divided clock, are listed under their own clock, and macro
# clock pins are left out.
proc own_register_pins {clock_name} {
  set generated {}
  foreach clock [all_clocks] {
    if {[get_name $clock] eq $clock_name || ![$clock is_generated]} continue
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
      dict set generated [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[dict exists $generated [get_full_name $pin]]} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Late arrival of one clock's rising edge at a pin, with derates
# A pin can be reached by several clocks, a divided clock's registers by its master too, so the arrival is read
# from the timer's paths of that clock alone. Without a corner it is the latest over the corners loaded.
proc clock_arrival_at {pin clock_name {corner ""}} {
  sta::worst_slack_cmd max
  set clock [get_clocks $clock_name]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_clock ne $clock_name || ($corner ne "" && $path_corner ne $corner)} continue
    set time [expr {[$path arrival] - [$clock time rise]}]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    return ""
  }
  return [sta::time_sta_ui $arrival]
}

# Mean late arrival of those registers
proc late_mean_arrival {clock_name {corner ""}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [own_register_pins $clock_name] {
    set arrival [clock_arrival_at $pin $clock_name $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "late_mean_arrival: no register of $clock_name has a clock arrival"
  }
  return [expr {$total / $count}]
}

# Collect the late arrival of every register clock pin on a clock at one corner, by unit and by gate
proc report_clock_arrivals {clock_name {corner ""}} {
  global gate_cache
  array unset gate_cache
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set arrivals {}
  set by_unit {}
  set by_kind {}
  set by_gate {}
  foreach pin [own_register_pins $clock_name] {
    set arrival [clock_arrival_at $pin $clock_name $corner]
    if {$arrival eq ""} continue
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set gate [expr {$net eq "NULL" ? "free" : [gate_of_net $net]}]
    lappend arrivals [list $name $arrival $gate]
    dict lappend by_unit [unit_of $name] $arrival
    dict lappend by_kind [expr {$gate eq "free" ? "ungated" : "gated"}] $arrival
    dict lappend by_gate $gate $arrival
  }
  puts "clock_report: $clock_name register clock pins at [expr {$corner eq "" ? "the slowest corner" : $corner}] (ps, late arrival with derates)"
  puts [format "  %-22s %6s %8s %8s %8s %8s" group count min mean max spread]
  puts [format "  %-22s %s" all [summary [lmap entry $arrivals {lindex $entry 1}]]]
  foreach group [lsort [dict keys $by_unit]] {
    puts [format "  %-22s %s" $group [summary [dict get $by_unit $group]]]
  }
  foreach group [lsort [dict keys $by_kind]] {
    puts [format "  %-22s %s" $group [summary [dict get $by_kind $group]]]
  }
  puts "  [expr {[dict size $by_gate] - [dict exists $by_gate free]}] clock gates"

  # Name the pins at both ends
  set sorted [lsort -real -index 1 $arrivals]
  foreach {label picked} [list earliest [lrange $sorted 0 9] latest [lreverse [lrange $sorted end-9 end]]] {
    puts "  $label:"
    foreach entry $picked {
      lassign $entry name arrival gate
      puts [format "    %8.1f  %-60s %s" $arrival $name $gate]
    }
  }

  # Rank the gates by their registers' mean, with the extremes first
  set gate_means {}
  dict for {gate values} $by_gate {
    lappend gate_means [list $gate [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
  }
  set gate_means [lsort -real -index 1 $gate_means]
  puts "  gates with the earliest and latest register means:"
  foreach entry [concat [lrange $gate_means 0 4] [lrange $gate_means end-4 end]] {
    lassign $entry gate mean count
    puts [format "    %8.1f  %5d  %s" $mean $count $gate]
  }
}

# Report the arrival at each macro clock pin
proc report_macro_arrivals {pin_names {corner ""}} {
  set block [ord::get_db_block]
  puts "clock_report: macro clock pins at [expr {$corner eq "" ? "the slowest corner" : $corner}] (ps, late arrival with derates)"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names || [$iterm getNet] eq "NULL"} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $pin_name]
      set arrivals {}
      foreach clock [all_clocks] {
        set arrival [clock_arrival_at $pin [get_name $clock] $corner]
        if {$arrival ne ""} {
          lappend arrivals "[format %.1f $arrival] ([get_name $clock])"
        }
      }
      puts [format "  %-40s %-16s %s" $pin_name [[$inst getMaster] getName] [join $arrivals ", "]]
    }
  }
}

# Report the spread of a clock's registers together with those of the clocks divided from it
# The specification's spread of the spine's registers on clk counts a divided clock's registers too, since
# they are clocked from clk through the divider.
proc report_register_spread {clock_name divided_clocks {corner ""}} {
  set arrivals {}
  foreach name [concat [list $clock_name] $divided_clocks] {
    foreach pin [own_register_pins $name] {
      set arrival [clock_arrival_at $pin $name $corner]
      if {$arrival ne ""} {
        lappend arrivals [list [get_full_name $pin] $arrival $name]
      }
    }
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] low_pin low low_clock
  lassign [lindex $sorted end] high_pin high high_clock
  puts [format "clock_report: %s registers with %s at %s: %d pins, %.1f to %.1f ps, spread %.1f ps" $clock_name \
    [expr {[llength $divided_clocks] ? [join $divided_clocks ", "] : "no divided clock"}] \
    [expr {$corner eq "" ? "the slowest corner" : $corner}] [llength $sorted] $low $high [expr {$high - $low}]]
  puts "  earliest $low_pin ($low_clock), latest $high_pin ($high_clock)"
}
