# Shared stage setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $build_dir/flow_vars.tcl
set design $::flow(DESIGN_NAME)
set sdc_file constraints/bsd_$level.sdc
set platform_dir $::flow(PLATFORM_DIR)
source flow/$level/settings.tcl
source flow/scripts/liberty.tcl

# Cells that placement and repair may not use
# DFFHQx4 and DFFLQx4 have no scan twin, and the *xp* cells are the platform's own exclusions.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

proc read_libraries {} {
  source $::flow(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::flow(LIB_FILES) {
    read_view $lib
  }
}

# Read the slow and fast corners, for hold repair from the clock tree on
# The SRAM views are typical only, so the same file serves both corners.
proc read_corner_libraries {} {
  source $::flow(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::flow(LIB_FILES) {
    read_view $lib -corner slow
    read_view [fast_library $lib] -corner fast
  }
}

proc fast_library {lib} {
  set fast [string map {_SS_ _FF_ _ss.lib _ff.lib _slow.lib _fast.lib} $lib]
  if {$fast ne $lib && ![file exists $fast]} {
    error "no fast view beside $lib"
  }
  return $fast
}

proc read_netlist {} {
  read_lef $::flow(TECH_LEF)
  foreach lef [concat $::flow(SC_LEF) $::flow(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::build_dir/1_synth.v
  link_design $::design
}

# Read the SDC and stop on any warning, so that a pattern that matches nothing is fatal
proc read_constraints {} {
  tee -variable sdc_text [list read_sdc $::sdc_file]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_text]
  if {[llength $warnings]} {
    error "$::sdc_file: [llength $warnings] warning(s) while reading constraints"
  }
  source $::flow(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
}

proc load_stage {name {corners slow}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb.tmp
  file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
  puts "flow: wrote $::build_dir/$name.odb"
}

# Cut every row that crosses a box in DBU into its parts west and east of the box
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_y0 [$row_box yMin]
    set row_x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y0 $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

# Move the SLVT cells with the most slack to LVT until SLVT is within its share of the cells
proc limit_slvt {share parasitics} {
  set block [ord::get_db_block]
  estimate_parasitics $parasitics
  set total 0
  set held 0
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} continue
    incr total
    if {![string match *_ASAP7_75t_SL $master]} continue
    # A cell that drives a clock net keeps its master, but counts in the share
    set clock_cell 0
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      incr held
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack [get_full_name $cell] $master]
  }
  set allowed [expr {int(floor($share * $total))}]
  set slvt [expr {[llength $candidates] + $held}]
  set excess [expr {$slvt - $allowed}]
  puts "flow: $slvt SLVT cells of $total, [format %.1f [expr {100.0 * $slvt / $total}]]%, at most $allowed,\
    $held of them on clock nets"
  if {$excess > 0} {
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
      lassign $candidate slack name master
      set lvt [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
      [$block findInst $name] swapMaster $lvt
    }
    puts "flow: moved $excess SLVT cells to LVT, the last with [format %.1f $slack] ps of slack"
  }
}

# List the signal ports, clocks aside, whose net meets a cell other than a buffer or an inverter
# An input port is judged by all its loads and an output port by its driver alone.
proc unbuffered_ports {} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set clocks {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_inputs} {
      lappend clocks [get_full_name $port]
    }
  }
  set unbuffered {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in $clocks || [$term getNet] eq "NULL"} continue
    foreach iterm [[$term getNet] getITerms] {
      if {[$term getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV)x} [$master getName]]} {
        lappend unbuffered [$term getName]
        break
      }
    }
  }
  return $unbuffered
}

# Write the timing summary of a stage
proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  tee -file $reports/${name}_timing.rpt {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  tee -append -file $reports/${name}_timing.rpt {
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  tee -file $reports/${name}_summary.rpt {report_wns}
  tee -append -file $reports/${name}_summary.rpt {report_tns}
  tee -append -file $reports/${name}_summary.rpt {report_worst_slack -min}
  tee -append -file $reports/${name}_summary.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -file $reports/${name}_summary.rpt {report_design_area}
}
