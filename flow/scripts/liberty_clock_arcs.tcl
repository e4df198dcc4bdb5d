# Clock tree arcs of the Liberty views

# The step's note in the clock pin group, which also marks a view whose arcs come from its tree
set clock_arcs_note "Clock tree arcs measured"

# Earliest or latest arrival of one clock edge at a pin, with derates
# The pin must see the edge unchanged (rising for rise, falling for fall), as the arcs are positive unate.
proc clock_edge_arrival {pin clock_name rise_fall min_max} {
  if {$rise_fall eq "rise" && $min_max eq "max"} {
    return [clock_arrival_at $pin $clock_name]
  }
  set clock [get_clocks $clock_name]
  set edge [dict get {rise ^ fall v} $rise_fall]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator $rise_fall $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> path_clock path_edge]} continue
    if {$path_clock ne $clock_name || $path_edge ne $edge} continue
    set time [expr {[$path arrival] - [$clock time $rise_fall]}]
    if {$arrival eq "" || ($min_max eq "min" ? $time < $arrival : $time > $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    return ""
  }
  return [sta::time_sta_ui $arrival]
}

# Find the group that opens at an index of the text, and return the index of its closing brace
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -indices -start $index {[{}]} $text found]} {
    set index [lindex $found 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
    incr index
  }
  error "liberty_clock_arcs: a group opened at character $open is never closed"
}

# Locate a pin group of the view, as the indices of its opening and closing braces
proc pin_group {text pin_name} {
  set found [regexp -all -indices -inline "\\n\\s*pin\\(\"?$pin_name\"?\\)\\s*\\\{" $text]
  if {[llength $found] != 1} {
    error "liberty_clock_arcs: the view has [llength $found] pin groups named $pin_name"
  }
  set open [lindex $found 0 1]
  return [list $open [group_end $text $open]]
}

# List the clock tree timing groups of a pin group, each as its start, its end and its text
proc clock_tree_groups {text open close} {
  set groups {}
  foreach found [regexp -all -indices -inline -start $open {\n[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{} $text] {
    lassign $found start brace
    if {$start > $close} break
    set end [group_end $text $brace]
    set group [string range $text $start $end]
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group]} {
      lappend groups [list $start $end $group]
    }
  }
  return $groups
}

# Read the clock tree arcs of a pin from a view file
# The result holds the value of each kind and edge (min rise, max fall and so on), whether the step's note is
# there, and any group or table that is missing or repeated.
proc read_clock_tree_arcs {lib_file pin_name} {
  global clock_arcs_note
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  lassign [pin_group $text $pin_name] open close
  set arcs [dict create noted [expr {[string first $clock_arcs_note [string range $text $open $close]] >= 0}] faults {}]
  foreach entry [clock_tree_groups $text $open $close] {
    set group [lindex $entry 2]
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> kind
    if {![regexp {timing_sense\s*:\s*positive_unate} $group]} {
      dict lappend arcs faults "a $kind group that is not positive unate"
    }
    foreach rise_fall {rise fall} {
      set key $kind.$rise_fall
      set table "cell_$rise_fall\\s*\\(\\s*scalar\\s*\\)\\s*\\\{\\s*values\\(\\s*\"(\[-0-9.eE+\]+)\"\\s*\\)"
      if {![regexp $table $group -> value]} {
        dict lappend arcs faults "no scalar cell_$rise_fall in a $kind group"
      } elseif {[dict exists $arcs $key]} {
        dict lappend arcs faults "a second $kind $rise_fall value"
      } else {
        dict set arcs $key $value
      }
    }
  }
  return $arcs
}

# Stop unless each edge has one minimum below one maximum
proc check_clock_tree_arcs {lib_file pin_name} {
  set arcs [read_clock_tree_arcs $lib_file $pin_name]
  set faults [dict get $arcs faults]
  foreach rise_fall {rise fall} {
    foreach kind {min max} {
      if {![dict exists $arcs $kind.$rise_fall]} {
        lappend faults "no ${kind}_clock_tree_path $rise_fall value"
      }
    }
    if {[dict exists $arcs min.$rise_fall] && [dict exists $arcs max.$rise_fall]} {
      set low [dict get $arcs min.$rise_fall]
      set high [dict get $arcs max.$rise_fall]
      if {!($low < $high)} {
        lappend faults "max_clock_tree_path $rise_fall $high ps is not above min_clock_tree_path $low ps"
      }
    }
  }
  if {[llength $faults]} {
    error "liberty_clock_arcs: $pin_name in [file tail $lib_file]: [join $faults {, }]"
  }
  puts [format "liberty_clock_arcs: %s in %s, min %.1f / %.1f ps, max %.1f / %.1f ps (rise / fall)" $pin_name \
    [file tail $lib_file] [dict get $arcs min.rise] [dict get $arcs min.fall] [dict get $arcs max.rise] \
    [dict get $arcs max.fall]]
  return $arcs
}

# Measure the clock tree of a clock at every sink and write its arcs into the view
# Sinks are the clock's own registers, the SRAM clock pins, and the clock pin of each hardened block with the arcs
# of its own view added. The registers of a clock made inside the level (sns_clk) and those of any other clock port
# (reg_clk) are left out, and that port keeps the arcs of write_timing_model.
proc write_clock_tree_arcs {lib_file clock_name corner stage} {
  global clock_arcs_note
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Note the other clocks, and the pins of those made inside the level
  set generated {}
  set left_out {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq $clock_name} continue
    set pins [all_registers -clock $name -edge_triggered -clock_pins]
    if {[$clock is_generated]} {
      foreach pin $pins {
        dict set generated [get_full_name $pin] 1
      }
    }
    set made [expr {[$clock is_generated] ? ", made inside the level" : ""}]
    lappend left_out "the [llength $pins] clock pins of $name$made"
  }

  # Sort the macro clock pins into SRAMs and hardened blocks
  set sinks [dict create register [own_register_pins $clock_name] sram {} block {}]
  set view_arcs {}
  set pin_arcs {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[dict exists $generated [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock]} continue
    if {[string match fake* [$master getName]]} {
      dict lappend sinks sram $pin
      continue
    }

    # Take a hardened block's own arcs from the view that this session read for it
    set block_view [get_property [get_property [get_lib_cells -of_objects $cell] library] filename]
    if {[file tail $block_view] ne "[$master getName]_$corner.lib"} {
      error "liberty_clock_arcs: [get_full_name $pin] is timed with $block_view, not a $corner view"
    }
    set port [get_property $pin lib_pin_name]
    if {![dict exists $view_arcs $block_view $port]} {
      set arcs [check_clock_tree_arcs $block_view $port]
      if {![dict get $arcs noted]} {
        error "liberty_clock_arcs: $block_view carries the arcs of write_timing_model, not those of its tree"
      }
      dict set view_arcs $block_view $port $arcs
    }
    dict lappend sinks block $pin
    dict set pin_arcs [get_full_name $pin] [dict get $view_arcs $block_view $port]
  }
  if {![llength [dict get $sinks register]]} {
    error "liberty_clock_arcs: $clock_name reaches no register of its own"
  }

  # Find the earliest and latest arrival of each edge
  set extremes [dict create]
  set missing {}
  dict for {kind pins} $sinks {
    foreach pin $pins {
      set name [get_full_name $pin]
      foreach rise_fall {rise fall} {
        foreach min_max {min max} {
          set arrival [clock_edge_arrival $pin $clock_name $rise_fall $min_max]
          if {$arrival eq ""} {
            lappend missing "$name $rise_fall $min_max"
            continue
          }
          if {$kind eq "block"} {
            set arrival [expr {$arrival + [dict get $pin_arcs $name $min_max.$rise_fall]}]
          }
          set key $min_max.$rise_fall
          if {![dict exists $extremes $key] || ($min_max eq "min" ? $arrival < [lindex [dict get $extremes $key] 0]
              : $arrival > [lindex [dict get $extremes $key] 0])} {
            dict set extremes $key [list $arrival $name]
          }
        }
      }
    }
  }
  if {[llength $missing]} {
    error "liberty_clock_arcs: [llength $missing] sink arrivals of $clock_name are missing:\
      [join [lrange $missing 0 9] {, }]"
  }
  set counts [format "%d register, %d SRAM and %d block clock pins" [llength [dict get $sinks register]] \
    [llength [dict get $sinks sram]] [llength [dict get $sinks block]]]
  puts "liberty_clock_arcs: $clock_name at $corner over $counts (ps, with derates)"
  foreach key {min.rise min.fall max.rise max.fall} {
    lassign [dict get $extremes $key] arrival name
    puts [format "  %-9s %8.1f  %s" $key $arrival $name]
  }

  # Build the note and the two timing groups
  set note "$clock_arcs_note on the $stage database at $corner. They give the earliest and latest arrival of\
    $clock_name with derates at $counts"
  if {[llength [dict get $sinks block]]} {
    append note ", with each block's own arcs added at its pin"
  }
  if {[llength $left_out]} {
    append note ". They leave out [join [lrange $left_out 0 end-1] {, }][expr {[llength $left_out] > 1 ? " and " : ""}]"
    append note "[lindex $left_out end]."
  } else {
    append note ". The level has no other clock."
  }
  set groups "\n      /* $note */"
  foreach kind {min max} {
    append groups "\n      timing() \{\n        timing_sense : positive_unate;"
    append groups "\n        timing_type : ${kind}_clock_tree_path;"
    foreach rise_fall {rise fall} {
      set value [format %.3f [lindex [dict get $extremes $kind.$rise_fall] 0]]
      append groups "\n        cell_$rise_fall\(scalar\) \{\n          values(\"$value\");\n        \}"
    }
    append groups "\n      \}"
  }

  # Replace the pin's clock tree groups, or add them if there are none
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    error "liberty_clock_arcs: $lib_file does not give its times in 1ps"
  }
  set previous [read_clock_tree_arcs $lib_file $clock_name]
  lassign [pin_group $text $clock_name] open close
  set replaced [llength [clock_tree_groups $text $open $close]]
  foreach entry [lreverse [clock_tree_groups $text $open $close]] {
    lassign $entry start end
    set text [string replace $text $start $end]
  }
  lassign [pin_group $text $clock_name] open close
  set last [expr {[string last "\n" $text $close] - 1}]
  set body [string range $text $open $last]
  regsub -all "\n\[ \t\]*/\\* $clock_arcs_note\[^*\]*\\*/" $body {} body
  set text [string replace $text $open $last "$body$groups"]
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  set values [lmap key {min.rise min.fall max.rise max.fall} {
    expr {[dict exists $previous $key] ? "$key [dict get $previous $key]" : "$key none"}
  }]
  puts "liberty_clock_arcs: replaced $replaced clock tree groups of $clock_name in [file tail $lib_file]\
    ([join $values {, }])"
}

# Earliest or latest arrival at a pin from one edge of a clock, as the timer sees it now
proc launch_arrival {pin clock_name clock_edge rise_fall min_max} {
  set clock [get_clocks $clock_name]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator $rise_fall $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> path_clock path_edge]} continue
    if {$path_clock ne $clock_name || $path_edge ne $clock_edge} continue
    set time [expr {[$path arrival] - [$clock time [dict get {^ rise v fall} $clock_edge]]}]
    if {$arrival eq "" || ($min_max eq "min" ? $time < $arrival : $time > $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    return ""
  }
  return [sta::time_sta_ui $arrival]
}

# Value of a one-dimensional table at a load, straight between its two nearest points
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set upper 1
  while {$upper < $last && [lindex $axis $upper] < $load} {
    incr upper
  }
  set x0 [lindex $axis [expr {$upper - 1}]]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Give the clocked output arcs of a view the earliest arrival at each port
# write_timing_model builds every clock-to-output arc from the latest arrival without derates, and one view holds
# one value for both checks. The fast view serves hold at the level above, so its arcs are moved down to the
# earliest arrival. The session times them as write_timing_model did, without derates, and stops unless the latest
# arrival that it measures matches the view's arc at the port's own load.
proc write_early_output_arcs {lib_file} {
  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set port_pins [dict create]
  foreach port [all_outputs] {
    dict set port_pins [get_full_name $port] [sta::get_port_pin $port]
  }

  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    error "liberty_clock_arcs: $lib_file does not give its times in 1ps"
  }

  # Collect the clocked arcs of every output pin
  set edits {}
  set shifts {}
  set faults {}
  foreach {whole name_range} [regexp -all -indices -inline {\n\s*pin\("?([^")]+)"?\)\s*\{} $text] {
    set name [string range $text {*}$name_range]
    if {![dict exists $port_pins $name]} continue
    set open [lindex $whole 1]
    set close [group_end $text $open]
    set group [string range $text $open $close]
    if {![regexp {capacitance\s*:\s*([-0-9.eE+]+)\s*;} $group -> load]} {
      lappend faults "$name has no capacitance"
      continue
    }
    foreach timing [regexp -all -indices -inline {\n[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{} $group] {
      set start [expr {$open + [lindex $timing 1]}]
      set end [group_end $text $start]
      set arc [string range $text $start $end]
      if {![regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $arc -> kind]} continue
      if {![regexp {related_pin\s*:\s*"([^"]+)"} $arc -> clock_name]} {
        lappend faults "$name has a $kind arc without a related pin"
        continue
      }
      set clock_edge [dict get {rising ^ falling v} $kind]
      foreach rise_fall {rise fall} {
        set table "cell_$rise_fall\\(\\w+\\)\\s*\\\{\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\);"
        if {![regexp -indices $table $arc -> axis_range values_range]} {
          lappend faults "$name has no cell_$rise_fall table from $clock_name"
          continue
        }
        set axis [split [string map {" " ""} [string range $arc {*}$axis_range]] ,]
        set values [split [string map {" " ""} [string range $arc {*}$values_range]] ,]
        set pin [dict get $port_pins $name]
        set latest [launch_arrival $pin $clock_name $clock_edge $rise_fall max]
        set earliest [launch_arrival $pin $clock_name $clock_edge $rise_fall min]
        if {$latest eq "" || $earliest eq ""} {
          lappend faults "$name $rise_fall has no arrival from $clock_name"
          continue
        }
        set view_value [table_value $axis $values $load]
        if {abs($view_value - $latest) > 1.0} {
          lappend faults [format "%s %s: the view gives %.2f ps and the session %.2f ps" $name $rise_fall \
            $view_value $latest]
          continue
        }
        set shift [expr {$earliest - $latest}]
        set moved [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]
        lappend edits [list [expr {$start + [lindex $values_range 0]}] [expr {$start + [lindex $values_range 1]}] \
          $moved]
        lappend shifts [list $shift "$name $rise_fall"]
      }
    }
  }
  if {[llength $faults]} {
    error "liberty_clock_arcs: [llength $faults] clocked output arcs of [file tail $lib_file] cannot be moved:\
      [join [lrange $faults 0 9] {, }]"
  }
  if {![llength $edits]} {
    error "liberty_clock_arcs: [file tail $lib_file] has no clocked output arc"
  }

  # Write the moved tables, from the end of the text
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last moved
    set text [string replace $text $first $last $moved]
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  set shifts [lsort -real -index 0 $shifts]
  puts [format "liberty_clock_arcs: moved %d clocked output tables of %s to the earliest arrival,\
    by %.1f ps (%s) to %.1f ps (%s)" [llength $edits] [file tail $lib_file] {*}[lindex $shifts 0] \
    {*}[lindex $shifts end]]
}
