# Sensor CODE window at one corner

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {label path} {
  if {![file readable $path]} {
    error "$label $path is missing"
  }
  return $path
}

# The sheet's CODE window after CLK rises, in ps
set sheet_early 2000.0
set sheet_late 6000.0

# Pick the corner, the database and the sensor views
set corner [setting SENSOR_CORNER ss]
if {$corner ni {ss tt ff}} {
  error "SENSOR_CORNER must be ss, tt or ff, not $corner"
}
set build [setting BUILD_DIR build]
set database [require_file database [setting SENSOR_DB $build/cluster/final/bsd_cluster.odb]]
set views [setting SENSOR_VIEWS views/thermal_sensor]
set reports [setting SENSOR_REPORTS $build/checks/sensor_window/$corner]
set mode [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode
file mkdir $reports
puts "sensor_window: corner $corner, $mode mode, $database"

# Read the libraries of the corner, with the sensor's late and early views from the views folder
source [require_file "cluster flow variables" $build/cluster/flow_vars.tcl]
source flow/scripts/liberty.tcl
source $::flow(PLATFORM_DIR)/liberty_suppressions.tcl
set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $::flow(LIB_FILES) {
  if {[string match thermal_sensor* [file tail $lib]]} continue
  read_view [require_file Liberty [string map [list _SS_ $tag _ss.lib _$corner.lib] $lib]]
}
read_view [require_file "sensor view" $views/thermal_sensor_late_$corner.lib]
puts "sensor_window: sensor views $views/thermal_sensor_late_$corner.lib and its early view"

# Read the layout, extract its parasitics and read them back for the timer (parasitics.tcl)
read_db $database
source flow/scripts/parasitics.tcl
extract_and_annotate $::flow(PLATFORM_DIR) $reports/parasitics.spef
set sensors [get_cells -hierarchical -filter "ref_name == thermal_sensor" *]
if {[llength $sensors] != 1} {
  error "expected one thermal_sensor instance, found [llength $sensors]"
}
set sensor [get_full_name [lindex $sensors 0]]

# Read the cluster constraints with the built tree
set ::clock_tree_built 1
read_sdc [require_file constraints [setting SENSOR_SDC constraints/bsd_cluster.sdc]]
set_propagated_clock [all_clocks]

# Check the CLK to CODE arcs that the views give
set verdict pass
set code_pins [get_pins $sensor/CODE*]
if {[llength $code_pins] != 12} {
  error "$sensor has [llength $code_pins] CODE pins, not 12"
}
set early {}
set late {}
foreach pin $code_pins {
  set edges [get_timing_edges -from [get_pins $sensor/CLK] -to $pin]
  if {![llength $edges]} {
    error "no arc from $sensor/CLK to [get_full_name $pin]"
  }
  foreach edge $edges {
    lappend early [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
    lappend late [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
  }
}
set early_arc [tcl::mathfunc::max {*}$early]
set late_arc [tcl::mathfunc::min {*}$late]
puts [format "sensor_window: CLK to CODE arcs %.1f ps early (sheet %.1f), %.1f ps late (sheet %.1f)" \
  $early_arc $sheet_early $late_arc $sheet_late]
if {$early_arc > $sheet_early + 0.5} {
  puts [format "sensor_window: hold is timed from an early CODE time of %.1f ps, after the sheet's %.1f ps" \
    $early_arc $sheet_early]
  set verdict fail
}
if {$late_arc < $sheet_late - 0.5} {
  puts [format "sensor_window: setup is timed from a late CODE time of %.1f ps, before the sheet's %.1f ps" \
    $late_arc $sheet_late]
  set verdict fail
}

# Time setup and hold through every CODE bit
# Each path's line for its CODE pin gives the sensor's derated CLK to CODE time, which must lie outside the window.
foreach {check delay} {setup max hold min} {
  set report $reports/$check.rpt
  report_checks -path_delay $delay -through $code_pins -group_path_count 1000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report
  set worst {}
  set bit ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [v^] \S+/CODE\[(\d+)\] } $line -> increment bit]} {
      set code_time $increment
    } elseif {$bit ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} {
      if {![dict exists $worst $bit] || $slack < [lindex [dict get $worst $bit] 0]} {
        dict set worst $bit [list $slack $code_time]
      }
      set bit ""
    }
  }
  close $channel
  if {[dict size $worst] != 12} {
    puts "sensor_window: $check: [dict size $worst] of 12 CODE bits reach a $check check (see $report)"
    set verdict fail
    continue
  }
  set least ""
  dict for {bit found} $worst {
    lassign $found slack code_time
    if {$least eq "" || $slack < [lindex $least 1]} {
      set least [list $bit $slack $code_time]
    }
    if {$delay eq "max" && $code_time < $sheet_late} {
      puts "sensor_window: $check: CODE\[$bit\] is timed at $code_time ps after CLK, before the sheet's $sheet_late ps"
      set verdict fail
    }
    if {$delay eq "min" && $code_time > $sheet_early} {
      puts "sensor_window: $check: CODE\[$bit\] is timed at $code_time ps after CLK, after the sheet's $sheet_early ps"
      set verdict fail
    }
  }
  lassign $least bit slack code_time
  puts "sensor_window: $check at $corner: worst slack $slack ps on CODE\[$bit\], timed at $code_time ps after CLK"
  if {$slack < 0} {
    set verdict fail
  }
}

# Judge both ends of the window at this corner
if {$verdict eq "pass"} {
  puts "SENSOR WINDOW PASS"
  exit 0
}
puts "SENSOR WINDOW FAIL"
exit 1
