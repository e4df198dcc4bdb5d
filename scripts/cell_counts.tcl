# Hold buffers, clock tree cells and threshold voltages

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD_DIR build]
set databases [dict create \
  engine [setting ENGINE_DB $build/engine/final/bsd_engine.odb] \
  cluster [setting CLUSTER_DB $build/cluster/final/bsd_cluster.odb]]

# Hold buffers
# repair_timing -hold names every buffer that it inserts hold<N>, inside the module of the pin that it repairs, so
# the name can carry a unit's path (u_mtf/hold12). Registers such as u_sensor_if's code_hold never end that way.
# The clock_far_<N> buffers that the cluster's hold ECO inserts with insert_buffer drive register clock pins, so
# they count with the clock tree.
set hold_pattern {(^|/)hold[0-9]+$}

# The project's target is at most half the cluster's hold buffers of release 1.2, 6057 as this script counted them
# on release 1.2 rebuilt from bd2aaf1 (engine-20, cluster-20).
set release_hold_buffers 6057
set hold_share 0.5

set lists [setting CELL_LISTS $build/checks/cells]
file mkdir $lists

set misses {}
proc miss {text} {
  puts "cell_counts: MISS  $text"
  lappend ::misses $text
}

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc threshold_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return none
}

# Find the cell or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none ""}
}

proc input_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Walk back from a clock pin's net to its root, marking every cell on the way
# Buffers and inverters pass on through their input, clock gates through CLK and the test clock mux through both of
# its clock inputs. Any other driver, such as the sensor divider's flop, is a root.
proc walk_clock {net} {
  if {$net eq "" || [dict exists $::clock_nets [$net getName]]} {
    return
  }
  dict set ::clock_nets [$net getName] 1
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    dict set ::clock_roots "port [$driver getName]" 1
    return
  }
  if {$kind eq "none"} {
    dict set ::clock_roots "undriven [$net getName]" 1
    return
  }
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    dict set ::clock_cells $name [expr {[regexp {^clkbuf_macro_[0-9]+$} $name] ? "feed" : "tree"}]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        walk_clock [$iterm getNet]
      }
    }
  } elseif {[string match ICG* $master]} {
    dict set ::clock_cells $name gate
    walk_clock [input_net $driver CLK]
  } elseif {[string match AO22* $master] && [regexp {u_[a-z_]*mux/u_mux$} $name]} {
    dict set ::clock_cells $name mux
    walk_clock [input_net $driver A2]
    walk_clock [input_net $driver B2]
  } else {
    dict set ::clock_roots "cell $name ($master)" 1
    dict set ::root_cells $name 1
  }
}

# Count each level
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}
set macro_clock_pins {clk rclk wclk CLK}
set hold_counts {}
foreach level {engine cluster} {
  set path [dict get $databases $level]
  if {![file readable $path]} {
    miss "$level database $path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  puts "cell_counts: $level from $path"

  # Sort every instance into its kind and threshold voltage
  set kinds {}
  set hold {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      dict lappend kinds macro $inst
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
      set kind tap
    } elseif {[string match DECAP* $master_name]} {
      set kind decap
    } elseif {[string match FILLER* $master_name] || [$master getType] eq "CORE_SPACER"} {
      set kind fill
    } else {
      set kind logic
    }
    dict lappend kinds $kind $inst
    if {[threshold_of $master_name] eq "none"} {
      dict incr unknown $master_name
    }
    if {[regexp $hold_pattern [$inst getName]]} {
      lappend hold $inst
    }
  }
  if {[dict size $unknown]} {
    miss "$level standard cells without a threshold voltage in their name: $unknown"
  }

  # Walk every register, clock gate and macro clock pin back to its clock root
  set ::clock_nets {}
  set ::clock_cells {}
  set ::clock_roots {}
  set ::root_cells {}
  set sinks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins $macro_clock_pins
    } elseif {[regexp $register_pattern [$master getName]]} {
      set pins CLK
    } else {
      continue
    }
    foreach pin_name $pins {
      set net [input_net $inst $pin_name]
      if {$net ne ""} {
        incr sinks
        walk_clock $net
      }
    }
  }

  # Take in the buffers on a clock net whose output drives nothing
  # The tree builder adds such cells as dummy loads to balance its branches, so they are listed apart. A buffer that
  # drives something is data, such as a hold buffer on the sensor divider's own feedback.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::clock_cells $name] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    set fed 0
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal] && [dict exists $::clock_nets [$net getName]]} {
        set fed 1
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set drives 1
      }
    }
    if {$fed && !$drives} {
      dict set ::clock_cells $name load
    }
  }
  # Mark the buffers and inverters from a divider flop to its clock mux
  # The divided clock is generated at the mux, so timing and power count these cells as data.
  set pending [dict keys $::root_cells]
  while {[llength $pending]} {
    set inst [$block findInst [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {[$load isInputSignal] && [dict exists $::clock_cells $name] && [dict get $::clock_cells $name] eq "tree"} {
          dict set ::clock_cells $name divider
          lappend pending $name
        }
      }
    }
  }

  set marked_clock 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr marked_clock
    }
  }
  puts "cell_counts: $level has $sinks clock pins on [dict size $::clock_nets] clock nets ($marked_clock nets marked\
    CLOCK in the database), roots: [join [dict keys $::clock_roots] {, }]"

  # Report the hold buffers
  set hold_area 0.0
  set hold_masters {}
  foreach inst $hold {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [area_of $master]}]
    dict incr hold_masters [$master getName]
    if {![string match BUF* [$master getName]]} {
      miss "$level [$inst getName] is named as a hold buffer but is a [$master getName]"
    }
    if {[dict exists $::clock_cells [$inst getName]]} {
      miss "$level hold buffer [$inst getName] sits on a clock net"
    }
  }
  dict set hold_counts $level [llength $hold]
  puts [format "cell_counts: %s hold buffers: %d cells, %.2f um2" $level [llength $hold] $hold_area]
  foreach master [lsort [dict keys $hold_masters]] {
    puts [format "  %-24s %6d" $master [dict get $hold_masters $master]]
  }

  # Sort the hold buffers by the pins that their chains end on
  # A chain of hold buffers is followed forward to the first pins that are not hold buffers. A buffer that
  # reaches a scan input counts as a scan buffer, one that reaches a register's data input and no scan input as a
  # data buffer, and the rest (macro and port pins) as other.
  set ends {}
  foreach inst $hold {
    set pins {}
    set pending [list $inst]
    set seen {}
    while {[llength $pending]} {
      set cell [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set out [[$cell findITerm Y] getNet]
      if {$out eq "NULL"} continue
      foreach load [$out getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[regexp $hold_pattern [$load_inst getName]]} {
          if {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend pending $load_inst
          }
        } elseif {[regexp $register_pattern [[$load_inst getMaster] getName]]} {
          lappend pins [[$load getMTerm] getName]
        } else {
          lappend pins other
        }
      }
    }
    if {"SI" in $pins} {
      dict incr ends scan
    } elseif {"D" in $pins} {
      dict incr ends data
    } else {
      dict incr ends other
    }
  }
  puts [format "cell_counts: %s hold buffers by what their chains end on: %d on scan inputs, %d on data inputs,\
    %d on other pins" $level [expr {[dict exists $ends scan] ? [dict get $ends scan] : 0}] \
    [expr {[dict exists $ends data] ? [dict get $ends data] : 0}] [expr {[dict exists $ends other] ? [dict get $ends other] : 0}]]

  # Report the clock tree by kind
  puts "cell_counts: $level clock tree cells"
  puts [format "  %-38s %7s %10s" kind cells "area um2"]
  set total_cells 0
  set total_area 0.0
  foreach {kind label} {tree "tree buffers and inverters" load "dummy loads (output drives nothing)" \
      feed "macro feed buffers (clkbuf_macro_N)" gate "clock gates (ICG)" mux "test clock mux" \
      divider "from the divider to its mux"} {
    set cells 0
    set area 0.0
    set names {}
    dict for {name cell_kind} $::clock_cells {
      if {$cell_kind ne $kind} continue
      incr cells
      set area [expr {$area + [area_of [[$block findInst $name] getMaster]]}]
      lappend names $name
    }
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    puts [format "  %-38s %7d %10.2f" $label $cells $area]
    if {$kind eq "feed"} {
      foreach name [lsort -dictionary $names] {
        set inst [$block findInst $name]
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
        puts [format "    %-20s %-22s %s" $name [[$inst getMaster] getName] [join $loads {, }]]
      }
    }
  }
  puts [format "  %-38s %7d %10.2f" "every clock tree cell" $total_cells $total_area]

  # Write the clock tree cells for the power split
  set list_path $lists/${level}_clock_cells.txt
  set channel [open $list_path w]
  foreach name [lsort [dict keys $::clock_cells]] {
    puts $channel "$name [dict get $::clock_cells $name]"
  }
  close $channel
  puts "cell_counts: $level clock tree cells listed in $list_path"

  # Report the standard cells by threshold voltage
  puts "cell_counts: $level standard cells by threshold voltage"
  puts [format "  %-14s %15s %15s %15s %8s %9s %9s %9s %9s" kind LVT RVT SLVT cells "LVT um2" "RVT um2" "SLVT um2" "all um2"]
  set clock_list [lmap name [dict keys $::clock_cells] {$block findInst $name}]
  foreach {kind label} {logic logic tap taps decap decap fill fill hold "hold buffers" clock "clock tree"} {
    switch -- $kind {
      hold {set insts $hold}
      clock {set insts $clock_list}
      default {set insts [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]}
    }
    set counts [dict create LVT 0 RVT 0 SLVT 0 none 0]
    set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0 none 0.0]
    foreach inst $insts {
      set master [$inst getMaster]
      set flavour [threshold_of [$master getName]]
      dict incr counts $flavour
      dict set areas $flavour [expr {[dict get $areas $flavour] + [area_of $master]}]
    }
    set all [llength $insts]
    set shares {}
    foreach flavour {LVT RVT SLVT} {
      set share [expr {$all ? 100.0 * [dict get $counts $flavour] / $all : 0.0}]
      lappend shares [format "%6d (%5.1f%%)" [dict get $counts $flavour] $share]
    }
    puts [format "  %-14s %15s %15s %15s %8d %9.1f %9.1f %9.1f %9.1f" $label {*}$shares $all \
      [dict get $areas LVT] [dict get $areas RVT] [dict get $areas SLVT] [tcl::mathop::+ {*}[dict values $areas]]]
  }
  puts [format "cell_counts: %s %d macros" $level [llength [expr {[dict exists $kinds macro] ? [dict get $kinds macro] : {}}]]]
}

# Judge the cluster's hold buffers against release 1.2
if {$release_hold_buffers eq ""} {
  miss "no hold buffer count of release 1.2 is set, so the cluster's cannot be judged"
} elseif {[dict exists $hold_counts cluster]} {
  set bar [expr {int(floor($hold_share * $release_hold_buffers))}]
  set count [dict get $hold_counts cluster]
  if {$count > $bar} {
    miss "cluster hold buffers $count, at most $bar (half of release 1.2's $release_hold_buffers)"
  } else {
    puts "cell_counts: pass  cluster hold buffers $count, at most $bar (half of release 1.2's $release_hold_buffers)"
  }
}

if {[llength $misses]} {
  puts "CELL COUNTS FAIL"
  exit 1
}
puts "CELL COUNTS PASS"
exit 0
