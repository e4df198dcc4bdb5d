# Clock skew and insertion delay of clk across both levels

set ::tag clock_skew
source scripts/flat_timing.tcl

set sram_pattern {^(fakeram|fakeregfile)}
set sram_clock_pins {clk rclk wclk}

# Group of a clock pin: the spine or the engine that holds it
proc level_of {name} {
  if {[regexp {^(u_engine\d)/} $name -> engine]} {
    return $engine
  }
  return spine
}

# Collect the register clock pins that clk reaches
# The late arrival of the rising edge at each pin is its insertion delay from the clk port. The registers of
# sns_clk count too, since it is generated from clk behind the sensor divider, and they are marked as divided.
set latency {}
set pin_objects {}
set divided {}
set unclocked {}
set registers [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $pin] $arrival
  dict set pin_objects [get_full_name $pin] $pin
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set divided [get_full_name $pin] 1
  }
}
puts "$::tag: [dict size $latency] register clock pins on clk, [dict size $divided] of them behind the sensor divider\
  ([elapsed])"

# Count the registers that no clock reaches, in the spine and in each engine
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# Add the SRAM clock pins
# SRAM views have no flop groups, so all_registers leaves them out.
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {![regexp $sram_pattern [get_property $cell ref_name]]} continue
  set cell_name [get_full_name $cell]
  set found 0
  foreach pin_name $sram_clock_pins {
    set pin [get_pins -quiet $cell_name/$pin_name]
    if {![llength $pin]} continue
    set found 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked $cell_name/$pin_name
      continue
    }
    dict set latency $cell_name/$pin_name $arrival
    dict set srams $cell_name/$pin_name 1
  }
  if {!$found} {
    lappend unclocked $cell_name
  }
}
puts "$::tag: [dict size $srams] SRAM clock pins"

# Stop if any clk sink has no clock arrival
if {[llength $unclocked]} {
  puts "$::tag: [llength $unclocked] clock pins that no clock reaches: [lrange $unclocked 0 9]"
  puts "CLOCK SKEW FAIL"
  exit 1
}

# Summarize a list of latencies in ps
proc spread {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
    [format %.1f [expr {$high - $low}]]]
}

proc print_spread {label values} {
  puts [format "  %-34s %7s %8s %8s %8s %8s" $label {*}[spread $values]]
}

# Report the insertion delay by level
set groups {}
dict for {name value} $latency {
  set kind [expr {[dict exists $srams $name] ? "SRAM" : "registers"}]
  dict lappend groups "[level_of $name] $kind" $value
}
puts "$::tag: insertion delay of clk at $corner (ps, late arrival with derates)"
puts [format "  %-34s %7s %8s %8s %8s %8s" sinks count min max mean spread]
foreach level [concat spine $engines] {
  foreach kind {registers SRAM} {
    if {[dict exists $groups "$level $kind"]} {
      print_spread "$level $kind" [dict get $groups "$level $kind"]
    }
  }
}
print_spread "every sink" [dict values $latency]

# Find the register clock pin of a path's start or end
proc clock_pin_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return ""
  }
  set cell [get_full_name $cells]
  foreach candidate [list $cell/CLK $cell/clk] {
    if {[dict exists $::latency $candidate]} {
      return $candidate
    }
  }
  return ""
}

puts "$::tag: skew between the spine's port registers and each engine's boundary registers at $corner (ps)"
puts "  The specification gives no limit for this skew, so it is reported without a bar."
puts [format "  %-10s %8s %8s %9s %9s %9s %9s" engine spine engine "spine" "engine" offset "widest"]
puts [format "  %-10s %8s %8s %9s %9s %9s %9s" "" registers registers mean mean "" pair]
set missing 0
foreach engine $engines {
  set boundary {}
  foreach pin [get_pins $engine/*] {
    if {![regexp {^(clk|scan_|test_mode)} [string range [get_full_name $pin] [string length $engine/] end]]} {
      lappend boundary $pin
    }
  }

  # Take the registers at both ends of every path through the engine's ports
  # Every engine port is registered on both sides, so these are the spine's port registers and the engine's
  # boundary registers.
  set spine_side {}
  set engine_side {}
  foreach path_end [find_timing_paths -path_delay max -through $boundary -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set pin [clock_pin_of $point]
      if {$pin eq ""} continue
      switch -- [level_of $pin] spine {lappend spine_side $pin} $engine {lappend engine_side $pin}
    }
  }
  set spine_side [lsort -unique $spine_side]
  set engine_side [lsort -unique $engine_side]
  if {![llength $spine_side] || ![llength $engine_side]} {
    puts "$::tag: no registers found on one side of the $engine ports"
    incr missing
    continue
  }
  set spine_values [lmap pin $spine_side {dict get $latency $pin}]
  set engine_values [lmap pin $engine_side {dict get $latency $pin}]
  lassign [spread $spine_values] - spine_low spine_high spine_mean
  lassign [spread $engine_values] - engine_low engine_high engine_mean
  set offset [expr {$engine_mean - $spine_mean}]
  set widest [expr {max(abs($engine_high - $spine_low), abs($engine_low - $spine_high))}]
  puts [format "  %-10s %8d %8d %9s %9s %9.1f %9.1f" $engine [llength $spine_side] [llength $engine_side] \
    $spine_mean $engine_mean $offset $widest]
}
puts "  offset is the engine mean less the spine mean; widest pair is the largest difference between any"
puts "  spine port register and any boundary register of that engine."

# Project targets, judged at the slow corner
set engine_offset_limit 30.0
set engine_match_limit 20.0
set spine_spread_limit 150.0
set spine_units {u_dispatch u_tables u_combine u_regs u_sensor_if}
set misses {}
if {$missing} {
  lappend misses "registers missing on one side of $missing engines' ports"
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)(\\?/|\.)} $name -> unit] && $unit in $::spine_units} {
    return $unit
  }
  return other
}

# Find the leaf cell pin or the port that drives a pin's net
set drivers {}
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set key [get_full_name $net]
  if {[dict exists $::drivers $key]} {
    return [dict get $::drivers $key]
  }
  set driver ""
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set candidate [$pins next]
    if {[$candidate is_driver] && ([$candidate is_leaf] || [$candidate is_top_level_port])} {
      set driver $candidate
      break
    }
  }
  $pins finish
  dict set ::drivers $key $driver
  return $driver
}

# Find the clock gate nearest a clock pin, back through buffers and inverters
# A pin that no gate feeds gets a dash.
set gates {}
proc gate_of {pin} {
  set driver [net_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return -
  }
  set key [get_full_name $driver]
  if {[dict exists $::gates $key]} {
    return [dict get $::gates $key]
  }
  set cell [$driver instance]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    set gate [get_full_name $cell]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set gate [gate_of [get_pins -of_objects $cell -filter "direction == input"]]
  } else {
    set gate -
  }
  dict set ::gates $key $gate
  return $gate
}

# Sort the spine's registers by unit and by clock gating
# The sensor's CLK pin is listed with the macros below.
set spine_pins {}
set spine_groups {}
set gate_names {}
set macro_pins {}
dict for {name value} $latency {
  if {[level_of $name] ne "spine" || [dict exists $srams $name]} continue
  set cell [get_cells -of_objects [dict get $pin_objects $name]]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
    dict set macro_pins $name 1
    continue
  }
  set unit [unit_of $name]
  if {[dict exists $divided $name]} {
    set gate -
    set kind divided
  } else {
    set gate [gate_of [dict get $pin_objects $name]]
    set kind [expr {$gate eq "-" ? "ungated" : "gated"}]
    dict lappend spine_groups clk $value
    dict set gate_names $gate 1
  }
  lappend spine_pins [list $name $value $unit $gate $kind]
  dict lappend spine_groups all $value
  dict lappend spine_groups $unit $value
  dict lappend spine_groups "$unit $kind" $value
  dict lappend spine_groups $kind $value
}
if {![llength $spine_pins]} {
  puts "$::tag: no spine registers on clk"
  puts "CLOCK SKEW FAIL"
  exit 1
}
proc group {name} {
  return [expr {[dict exists $::spine_groups $name] ? [dict get $::spine_groups $name] : {}}]
}
set kind_labels {ungated "  ungated" gated "  behind a clock gate" divided "  sns_clk, behind the divider"}
lassign [spread [group all]] - spine_low spine_high spine_mean spine_spread
puts "$::tag: spine registers on clk at $corner by unit and clock gate (ps)"
puts [format "  %-34s %7s %8s %8s %8s %8s" registers count min max mean spread]
print_spread "every spine register" [group all]
print_spread "  on clk itself" [group clk]
dict for {kind label} $kind_labels {
  print_spread $label [group $kind]
}
foreach unit [concat $spine_units other] {
  print_spread $unit [group $unit]
  dict for {kind label} $kind_labels {
    if {[llength [group "$unit $kind"]]} {
      print_spread $label [group "$unit $kind"]
    }
  }
}
puts "  gated registers sit behind [expr {[dict size $gate_names] - [dict exists $gate_names -]}] clock gates;\
  [dict size $macro_pins] macro pin left out ([dict keys $macro_pins])"

# List the earliest and latest spine registers with their gates
set ranked [lsort -real -index 1 $spine_pins]
foreach {label entries} [list earliest [lrange $ranked 0 9] latest [lreverse [lrange $ranked end-9 end]]] {
  puts "$::tag: ten $label spine register clock pins at $corner"
  puts [format "  %8s  %-12s %-48s %s" ps unit "clock gate" "clock pin"]
  foreach entry $entries {
    lassign $entry name value unit gate kind
    if {$kind eq "divided"} {
      set gate "sns_clk, behind the divider"
    }
    puts [format "  %8.1f  %-12s %-48s %s" $value $unit $gate $name]
  }
}

# Time each engine's clock pin and its registers against the spine's mean
# The hierarchical pin has no timing node of its own, so the pin is read at the first cells inside the engine on
# the cluster's clock net, whose parasitics the stitched SPEF joins to the outside wire.
puts "$::tag: engine clock pins and registers at $corner (ps)"
puts [format "  %-10s %8s %8s %7s %8s %8s %8s %8s %8s" engine feed pin registers min max mean spread offset]
set engine_means {}
set engine_offsets {}
foreach engine $engines {
  set clock_pin [get_pins $engine/clk]
  set feed ""
  set entry ""
  set pins [[$clock_pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[$pin is_driver]} {
      set feed $arrival
      set feed_name [get_full_name $pin]
    } elseif {[string match $engine/* [get_full_name $pin]] && ($entry eq "" || $arrival < $entry)} {
      set entry $arrival
    }
  }
  $pins finish
  set values {}
  dict for {name value} $latency {
    if {[level_of $name] eq $engine && ![dict exists $srams $name]} {
      lappend values $value
    }
  }
  if {$feed eq "" || $entry eq "" || ![llength $values]} {
    puts "$::tag: $engine has no clock feed, no cell on its clock pin or no registers on clk"
    lappend misses "$engine clock pin or registers not found"
    continue
  }
  lassign [spread $values] count low high mean width
  set offset [expr {$mean - $spine_mean}]
  dict set engine_means $engine $mean
  dict set engine_offsets $engine $offset
  puts [format "  %-10s %8.1f %8.1f %7d %8s %8s %8s %8s %+8.1f" $engine $feed $entry $count $low $high $mean $width \
    $offset]
  puts "    fed by $feed_name"
}
puts "  feed is the arrival at the driver of the clock net, pin the first cell inside the engine, offset the"
puts "  engine mean less the spine registers' mean of $spine_mean ps."

# List the macro clock pins and the sensor divider
puts "$::tag: SRAM, sensor and divider clock pins at $corner (ps, and from their level's register mean)"
set level_means [dict create spine $spine_mean {*}$engine_means]
foreach name [lsort [dict keys $srams]] {
  set level [level_of $name]
  set offset -
  if {[dict exists $level_means $level]} {
    set offset [format %+.1f [expr {[dict get $latency $name] - [dict get $level_means $level]}]]
  }
  puts [format "  %8.1f %8s  %s" [dict get $latency $name] $offset $name]
}
set sensor_pins {}
set divider_pins {}
foreach {kind filter} {sensor_pins "ref_name == thermal_sensor" divider_pins "full_name =~ u_sensor_if*divided_clk*"} {
  set cells [get_cells -quiet -hierarchical -filter $filter]
  if {[llength $cells]} {
    set $kind [get_pins -quiet -of_objects $cells -filter "lib_pin_name == CLK"]
  }
}
if {[llength $sensor_pins] != 1 || [llength $divider_pins] != 1} {
  puts "$::tag: found [llength $sensor_pins] sensor CLK pins and [llength $divider_pins] divider clock pins, not one each"
  lappend misses "sensor or divider clock pin not found"
}
foreach pin [concat $sensor_pins $divider_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    puts "$::tag: no clock reaches [get_full_name $pin]"
    lappend misses "no clock at [get_full_name $pin]"
    continue
  }
  puts [format "  %8.1f %+8.1f  %s" $arrival [expr {$arrival - $spine_mean}] [get_full_name $pin]]
}

# Judge the targets at slow
if {$corner eq "slow"} {
  if {$spine_spread > $spine_spread_limit} {
    lappend misses [format "spine registers spread over %.1f ps (at most %.0f)" $spine_spread $spine_spread_limit]
  }
  dict for {engine offset} $engine_offsets {
    if {abs($offset) > $engine_offset_limit} {
      lappend misses [format "%s registers' mean %+.1f ps from the spine's (at most %.0f)" $engine $offset \
        $engine_offset_limit]
    }
  }
  if {[dict size $engine_means] == [llength $engines]} {
    set means [dict values $engine_means]
    set width [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    if {$width > $engine_match_limit} {
      lappend misses [format "engine means %.1f ps apart (at most %.0f)" $width $engine_match_limit]
    }
  }
}
foreach miss $misses {
  puts "$::tag: MISS  $miss"
}
if {[llength $misses]} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
if {$corner eq "slow"} {
  puts "CLOCK SKEW PASS"
} else {
  puts "CLOCK SKEW MEASURED (the targets are judged at slow)"
}
exit 0
