# Threshold voltage recovery

source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
load_stage eco corners
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Annotate both corners
# Each corner reads the SPEF itself, because one read leaves the fast corner on the slow corner's values.
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
check_annotation

# Count cells by threshold voltage
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Read the leakage total at SS
proc slow_leakage {} {
  tee -quiet -variable text {report_power -scene slow -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage] || ![string is double -strict $leakage]} {
    error "vt: no leakage total in the power report"
  }
  return $leakage
}

# Find the worst slack through a cell
# A cell without any timed pin reads 1e30. Hold also counts the drivers of the cell's inputs, because a higher
# threshold voltage lowers the input load and speeds up every other path from the same driver.
proc cell_slack {cell property} {
  set objects [get_pins -of_objects $cell]
  if {$property eq "slack_min"} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      lappend objects {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      lappend objects {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    }
  }
  set worst 1e30
  foreach object $objects {
    set slack [get_property $object $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find the worst slew on a cell's outputs
proc output_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -of_objects $net] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Find the worst path slack
# OpenSTA's incremental worst slack is not used, because after some batches of swaps it stayed 1.8 ns under the
# slack of every path.
proc path_slack {path_delay scenes} {
  set paths [find_timing_paths -path_delay $path_delay -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "vt: no $path_delay path in $scenes"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Count the hold endpoints under the hold margin
# The worst hold alone would not do at the cluster, where the flow's session reads a divided clock's paths far
# below every other path.
proc short_hold_count {} {
  set paths [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $::vt_hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  return [llength $paths]
}

# Name why a cell keeps its master
proc held_reason {cell inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE {}
    CORE_TIEHIGH - CORE_TIELOW {
      return tie
    }
    CORE_WELLTAP {
      return tap
    }
    CORE_SPACER {
      return fill
    }
    default {
      return [string tolower [$master getType]]
    }
  }
  if {[string match ICG* [$master getName]]} {
    return clock
  }
  if {[$inst isDoNotTouch]} {
    return "held by the flow"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch]} {
      return "held by the flow"
    }
    if {![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} {
      return clock
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return "driving a macro"
      }
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  return ""
}

# Swap a batch and undo the failures
# The whole design is checked after the cells, because a lighter register clock pin moves the clock of the
# registers beside it and of the ports that count from it. A batch that fails there is tried again in halves,
# down to single cells.
proc try_swaps {batch} {
  set hold_start [dict create]
  foreach entry $batch {
    lassign $entry - cell inst master twin
    dict set hold_start $cell [cell_slack $cell slack_min]
  }
  foreach entry $batch {
    lassign $entry - cell inst master twin
    $inst swapMaster $twin
  }

  # Undo swaps under a margin
  set undone 0
  while {[llength $batch]} {
    set passing {}
    set failing {}
    foreach entry $batch {
      lassign $entry - cell inst master
      set setup [cell_slack $cell slack_max]
      set hold [cell_slack $cell slack_min]
      set slew [output_slew $cell]
      set hold_lost [expr {$hold < [dict get $hold_start $cell] && $hold < $::vt_hold_margin}]
      if {$setup < $::vt_setup_margin || $hold < $::vt_hold_floor || $hold_lost || $slew > $::vt_max_slew} {
        if {[incr ::vt_undo_lines] <= 3} {
          puts "vt: undo [get_full_name $cell] to [$master getName], setup [format %.2f $setup] ps,\
            hold [format %.2f $hold] ps, slew [format %.2f $slew] ps"
        }
        lappend failing $entry
      } else {
        lappend passing $entry
      }
    }
    if {![llength $failing]} break
    foreach entry $failing {
      lassign $entry - cell inst master
      $inst swapMaster $master
    }
    incr undone [llength $failing]
    set batch $passing
  }

  # Check the whole design
  set worst_setup [path_slack max slow]
  set worst_hold [path_slack min {slow fast}]
  set short_holds [short_hold_count]
  set slew_violations [sta::max_slew_violation_count]
  if {$worst_setup >= $::vt_setup_floor && $worst_hold >= $::vt_hold_floor && $short_holds <= $::vt_short_holds
      && $slew_violations <= $::vt_slew_violations} {
    return [list [llength $batch] $undone]
  }
  if {![llength $batch]} {
    error "vt: worst setup [format %.2f $worst_setup] ps, worst hold [format %.2f $worst_hold] ps,\
      $short_holds short hold endpoints and $slew_violations slew violations with every swap of the batch undone"
  }
  foreach entry $batch {
    lassign $entry - cell inst master
    $inst swapMaster $master
  }
  if {[llength $batch] == 1} {
    puts "vt: undo [get_full_name $cell] to [$master getName], worst setup [format %.2f $worst_setup] ps,\
      worst hold [format %.2f $worst_hold] ps, $short_holds hold endpoints under the margin,\
      $slew_violations pins over their slew limit"
    return [list 0 [expr {$undone + 1}]]
  }

  # Retry in halves
  set half [expr {[llength $batch] / 2}]
  lassign [try_swaps [lrange $batch 0 [expr {$half - 1}]]] first_swapped first_undone
  lassign [try_swaps [lrange $batch $half end]] second_swapped second_undone
  return [list [expr {$first_swapped + $second_swapped}] [expr {$undone + $first_undone + $second_undone}]]
}

# Raise one threshold voltage, most slack first
proc raise_vt {from to} {
  # Collect the candidates
  set db [ord::get_db]
  set kept [dict create]
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_$from [$master getName]]} continue
    set reason [held_reason $cell $inst]
    if {$reason ne ""} {
      dict incr kept $reason
      continue
    }
    set twin [$db findMaster [regsub "_$from\$" [$master getName] _$to]]
    if {$twin eq "NULL"} {
      dict incr kept "without a twin"
      continue
    }
    set slack [cell_slack $cell slack_max]
    if {$slack >= 1e29} {
      dict incr kept untimed
      continue
    }
    if {$slack < $::vt_setup_margin} {
      dict incr kept "under the setup margin"
      continue
    }
    if {[output_slew $cell] > $::vt_max_slew} {
      dict incr kept "over the slew ceiling"
      continue
    }
    lappend candidates [list $slack $cell $inst $master $twin]
  }
  set kept_text [join [lmap {reason count} $kept {string cat "$count $reason"}] ", "]
  puts "vt: [llength $candidates] ${from}VT cells to try as ${to}VT, kept $kept_text"

  # Swap in batches
  set swapped 0
  set undone 0
  set ::vt_undo_lines 0
  set ordered [lsort -real -decreasing -index 0 $candidates]
  for {set start 0} {$start < [llength $ordered]} {incr start $::vt_batch_size} {
    lassign [try_swaps [lrange $ordered $start [expr {$start + $::vt_batch_size - 1}]]] batch_swapped batch_undone
    incr swapped $batch_swapped
    incr undone $batch_undone
    puts "vt: ${from}VT to ${to}VT, [expr {min($start + $::vt_batch_size, [llength $ordered])}] of\
      [llength $ordered] tried, $swapped swapped, $undone undone"
  }
  return [list $swapped $undone]
}

# Lower the threshold voltage along the paths under a setup target
# Each cell on such a path that has a faster twin takes it, a round at a time. A swap that leaves a hold slack
# through the cell lower and under the hold margin is undone, and so is a whole round that then lowers the worst
# hold under its floor or adds hold endpoints under the margin.
proc speed_up_paths {target rounds} {
  set db [ord::get_db]
  set faster [dict create R L L SL]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $target -group_path_count 100000 \
      -endpoint_path_count 1]
    if {![llength $paths]} break

    # Collect the cells of every path once
    # The path objects do not survive a timing query, so their cells are listed first.
    set path_cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        lappend path_cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
      }
    }
    set seen [dict create]
    set batch {}
    foreach cell $path_cells {
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [sta::sta_to_db_inst $cell]
      if {[held_reason $cell $inst] ne ""} continue
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt] || ![dict exists $faster $vt]} continue
      set twin [$db findMaster $stem[dict get $faster $vt]]
      if {$twin eq "NULL"} continue
      lappend batch [list $cell $inst $master $twin [cell_slack $cell slack_min]]
    }
    if {![llength $batch]} break

    # Swap, then undo the swaps that cost hold under the margin
    foreach entry $batch {
      lassign $entry cell inst master twin
      $inst swapMaster $twin
    }
    set kept {}
    foreach entry $batch {
      lassign $entry cell inst master twin hold_start
      set hold [cell_slack $cell slack_min]
      if {$hold < $hold_start && $hold < $::vt_hold_margin} {
        $inst swapMaster $master
      } else {
        lappend kept $entry
      }
    }

    # Check the whole design
    set worst_setup [path_slack max slow]
    set worst_hold [path_slack min {slow fast}]
    set short_holds [short_hold_count]
    puts "vt: setup round $round, [llength $paths] endpoints under $target ps, [llength $kept] of [llength $batch]\
      cells lowered, worst setup [format %.2f $worst_setup] ps, worst hold [format %.2f $worst_hold] ps"
    if {$worst_hold < $::vt_hold_floor || $short_holds > $::vt_short_holds} {
      foreach entry $kept {
        lassign $entry cell inst master
        $inst swapMaster $master
      }
      puts "vt: setup round $round undone, $short_holds hold endpoints under $::vt_hold_margin ps"
      break
    }
    if {![llength $kept]} break
    incr swapped [llength $kept]
  }
  return $swapped
}

# Record the figures before
# The session holds the slow and fast corners only, so leakage is read at SS.
set counts_before [vt_counts]
set cells [tcl::mathop::+ {*}[dict values $counts_before]]
set leakage_before [slow_leakage]
set setup_before [path_slack max slow]
set hold_before [path_slack min fast]
set vt_hold_floor [path_slack min {slow fast}]
set vt_short_holds [short_hold_count]
set vt_slew_violations [sta::max_slew_violation_count]
puts "vt: $cells cells, worst setup [format %.2f $setup_before] ps at SS, worst hold [format %.2f $hold_before] ps\
  at FF, setup margin $vt_setup_margin ps"

# Speed up the paths under the setup target, then hold every later swap to the setup reached
# The target is the ECO's setup margin at both levels. The ECO's detailed route moves slack by up to 25 ps from
# what the ECO repaired against, and a faster twin has the same footprint and pins, so it needs no new route.
set vt_setup_target 15
set vt_setup_rounds 8
set setup_swaps [speed_up_paths $vt_setup_target $vt_setup_rounds]
set vt_setup_floor [expr {min([path_slack max slow], $vt_setup_margin)}]

# Raise SLVT first, where a swap saves most
lassign [raise_vt SL L] slvt_swaps slvt_undone
lassign [raise_vt L R] lvt_swaps lvt_undone

# Retime from scratch and record the figures after
# The figures and checks below must not rest on incremental timing alone.
sta::delays_invalid
set counts_after [vt_counts]
set leakage_after [slow_leakage]
set setup_after [path_slack max slow]
set hold_after [path_slack min fast]
set short_holds_after [short_hold_count]
set slew_violations_after [sta::max_slew_violation_count]

# Write the summary
set lines [list "Threshold voltage recovery of $design, setup margin $vt_setup_margin ps" ""]
lappend lines [format "%-28s %12s %12s" "" before after]
foreach {vt label} {L LVT R RVT SL SLVT other "other standard"} {
  lappend lines [format "%-28s %12d %12d" "$label cells" [dict get $counts_before $vt] \
    [dict get $counts_after $vt]]
}
lappend lines [format "%-28s %11.2f%% %11.2f%%" "SLVT share" \
  [expr {100.0 * [dict get $counts_before SL] / $cells}] [expr {100.0 * [dict get $counts_after SL] / $cells}]]
lappend lines [format "%-28s %12.4f %12.4f" "leakage at SS (mW)" [expr {1e3 * $leakage_before}] \
  [expr {1e3 * $leakage_after}]]
lappend lines [format "%-28s %12.2f %12.2f" "worst setup at SS (ps)" $setup_before $setup_after]
lappend lines [format "%-28s %12.2f %12.2f" "worst hold at FF (ps)" $hold_before $hold_after]
lappend lines [format "%-28s %12d %12d" "hold endpoints under $vt_hold_margin ps" $vt_short_holds \
  $short_holds_after]
lappend lines [format "%-28s %12d %12d" "pins over their slew limit" $vt_slew_violations $slew_violations_after]
lappend lines ""
lappend lines [format "%-28s %12d swapped" "lowered for setup" $setup_swaps]
lappend lines [format "%-28s %12d swapped %8d undone" "SLVT to LVT" $slvt_swaps $slvt_undone]
lappend lines [format "%-28s %12d swapped %8d undone" "LVT to RVT" $lvt_swaps $lvt_undone]
lappend lines ""
lappend lines "Leakage is the total of report_power at SS, macros included. The session has no TT libraries loaded."
set summary [open $reports/vt.rpt w]
foreach line $lines {
  puts "vt: $line"
  puts $summary $line
}
close $summary

# Stop on a setup, hold or slew loss
if {$setup_after < $vt_setup_floor} {
  error "vt: worst setup [format %.2f $setup_after] ps at SS is under [format %.2f $vt_setup_floor] ps"
}
if {$hold_after < $hold_before || [path_slack min {slow fast}] < $vt_hold_floor} {
  error "vt: worst hold [format %.2f $hold_after] ps at FF is worse than [format %.2f $hold_before] ps before"
}
if {$short_holds_after > $vt_short_holds} {
  error "vt: $short_holds_after hold endpoints under $vt_hold_margin ps, against $vt_short_holds before"
}
if {$slew_violations_after > $vt_slew_violations} {
  error "vt: $slew_violations_after pins over their slew limit, against $vt_slew_violations before"
}

report_stage vt

save_stage vt
