# Static drop of the cluster grid

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD_DIR build]
set database [setting GRID_DB $build/cluster/place.odb]
set bumps_file [setting GRID_BUMPS signoff/bsd_cluster_bumps.toml]
set out [setting GRID_OUT $build/checks/grid]
set limit_pct [setting GRID_LIMIT_PCT 1.5]
set sensor_limit_pct 2.0
file mkdir $out

# Supplies
# Sign-off takes the power figure and the drop at the typical corner (0.70 V). The specification's budget is
# at the SS supply of 0.63 V, where the same power draws more current, so both are reported and the budget
# is judged at 0.63 V.
set typical_supply 0.70
set design_supply 0.63
set sensor_supply 0.70

set power_file $out/power.tsv
foreach path [list $build/cluster/flow_vars.tcl $database $bumps_file $power_file] {
  if {![file readable $path]} {
    puts "grid_drop: FAIL, $path is missing"
    exit 1
  }
}
if {[file mtime $power_file] < [file mtime $database]} {
  puts "grid_drop: FAIL, $power_file is older than $database"
  exit 1
}

source $build/cluster/flow_vars.tcl

# Read the database with the sensor's typical view alone
# Every other instance's power comes from the power file, so no other view may add its own.
read_liberty views/thermal_sensor/thermal_sensor_late_tt.lib
read_db $database
puts "grid_drop: database $database"

# Set the kit's resistances
# The platform gives M8 and M9 none, and sign-off takes 0.01 kohm/um at their 0.04 um default width,
# 0.40 ohm a square.
source $::flow(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Give every instance its power, from a file written for this database
set handle [open $power_file]
if {[gets $handle header] < 0 || $header ne "# database [file normalize $database]"} {
  puts "grid_drop: FAIL, $power_file was written for another database"
  exit 1
}
set instances 0
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name power
  if {![string is double -strict $power] || [[ord::get_db_block] findInst $name] eq "NULL"} {
    puts "grid_drop: FAIL, unread line in $power_file: $line"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr instances
}
close $handle
if {!$instances} {
  puts "grid_drop: FAIL, $power_file gives no instance any power"
  exit 1
}
puts [format "grid_drop: %d instances, %.3f mW on VDD and VSS" $instances [expr {$total * 1e3}]]

# Count the M7 tracks that supply straps take, across the middle of each engine and of the spine
# A track is taken when a minimum wire on it would come within the layer's spacing of a strap.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks [[$block findTrackGrid $m7] getGridX]
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bsd_engine"} {
    set box [$inst getBBox]
    lappend regions [list [$inst getName] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set engine_boxes [lsort -integer -index 1 $regions]
set spine_y [lindex [lindex $engine_boxes 0] 3]
set spine_x0 [lindex [lindex $engine_boxes 0] 2]
set spine_x1 [lindex [lindex $engine_boxes end] 1]
lappend regions [list spine $spine_x0 $spine_x1 $spine_y]
foreach region $regions {
  lassign $region name x0 x1 y
  set spans {}
  foreach net {VDD VSS VDD_SNS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m7 || [$wire yMin] > $y || [$wire yMax] < $y} continue
        lappend spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $x0 || $track > $x1} continue
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  if {!$total} {
    puts "grid_drop: FAIL, no M7 track across $name"
    exit 1
  }
  puts [format "grid_drop: info  M7 tracks under supply straps across %s, %d of %d, %.1f%%" $name $taken $total \
    [expr {100.0 * $taken / $total}]]
}

# Read the bump feed points of each net
proc feed_points {file net} {
  set handle [open $file]
  set inside 0
  set points {}
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp "^$net = \\\[\\s*\$" $line]
      continue
    }
    if {[regexp {^\]} $line]} {
      break
    }
    if {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?\s*$} $line -> x y]} {
      lappend points [list $x $y]
    } else {
      puts "grid_drop: FAIL, unread line in $file: $line"
      exit 1
    }
  }
  close $handle
  return $points
}

# Analyze one net, fed at its points or its own pins, and return its worst drop in volts and where it lies
proc analyze {net voltage points} {
  set options [list -net $net -voltage_file $::out/$net.voltage.csv -error_file $::out/$net.errors.rpt]
  if {[llength $points]} {
    set vsrc $::out/$net.vsrc
    set handle [open $vsrc w]
    foreach point $points {
      puts $handle [format "%.3f,%.3f,0.1,%.2f" {*}$point $voltage]
    }
    close $handle
    lappend options -vsrc $vsrc
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  tee -variable report -file $::out/$net.rpt [list analyze_power_grid {*}$options]
  if {![regexp {Worstcase IR drop:\s*([-0-9.e+]+) V} $report -> drop]} {
    puts "grid_drop: FAIL, no worst drop in the report of $net"
    exit 1
  }

  # Find the lowest terminal, the place sign-off names
  set handle [open $::out/$net.voltage.csv]
  gets $handle
  set worst ""
  set worst_drop -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y node_voltage
    set node_drop [expr {$voltage > 0 ? $voltage - $node_voltage : $node_voltage}]
    if {$node_drop > $worst_drop} {
      set worst_drop $node_drop
      set worst "$inst ($x, $y)"
    }
  }
  close $handle
  return [list $drop $worst]
}

set misses 0
foreach net {VDD VSS} {
  set points [feed_points $bumps_file $net]
  if {![llength $points]} {
    puts "grid_drop: FAIL, $bumps_file has no feed point for $net"
    exit 1
  }
  set voltage [expr {$net eq "VDD" ? $typical_supply : 0.0}]
  lassign [analyze $net $voltage $points] drop worst
  set typical_pct [expr {100.0 * $drop / $typical_supply}]
  set design_mv [expr {1e3 * $drop * $typical_supply / $design_supply}]
  set design_pct [expr {100.0 * $design_mv * 1e-3 / $design_supply}]
  set ok [expr {$design_pct <= $limit_pct}]
  if {!$ok} {
    incr misses
  }
  puts [format "grid_drop: %s  %s %d feed points, %.2f mV (%.3f%%) at %.2f V, %.2f mV (%.3f%%) at %.2f V, worst at %s, at most %.1f%%" \
    [expr {$ok ? "pass" : "MISS"}] $net [llength $points] [expr {1e3 * $drop}] $typical_pct $typical_supply \
    $design_mv $design_pct $design_supply $worst $limit_pct]
}

# The sensor's own supply, fed at its own pins
lassign [analyze VDD_SNS $sensor_supply {}] drop worst
set sensor_pct [expr {100.0 * $drop / $sensor_supply}]
set ok [expr {$sensor_pct <= $sensor_limit_pct}]
if {!$ok} {
  incr misses
}
puts [format "grid_drop: %s  VDD_SNS %.3f mV (%.3f%%) at %.2f V, worst at %s, at most %.1f%%" \
  [expr {$ok ? "pass" : "MISS"}] [expr {1e3 * $drop}] $sensor_pct $sensor_supply $worst $sensor_limit_pct]

if {$misses} {
  puts "grid_drop: FAIL, $misses misses"
  exit 1
}
puts "grid_drop: PASS"
exit 0
