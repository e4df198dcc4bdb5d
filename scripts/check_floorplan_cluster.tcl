# Cluster floorplan items

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set notch_x0 [expr {$die_width / 2 - 24.0}]
set notch_x1 [expr {$die_width / 2 + 24.0}]
set notch_y0 [expr {$die_height - 40.0}]

# Find the one instance of a master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Bounding box of an instance in um
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Notch fully blocked for placement and on every routing layer
proc covers {outer x0 y0 x1 y1} {
  lassign $outer a0 b0 a1 b1
  return [expr {$a0 <= $x0 + 0.001 && $b0 <= $y0 + 0.001 && $a1 >= $x1 - 0.001 && $b1 >= $y1 - 0.001}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] $notch_x0 $notch_y0 $notch_x1 $die_height]} {
    set placement_blocked 1
  }
}
item $placement_blocked [format "notch x %.1f to %.1f, y %.1f to %.1f blocked for placement" $notch_x0 $notch_x1 $notch_y0 $die_height]
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  if {[covers [box_um [$obstruction getBBox]] $notch_x0 $notch_y0 $notch_x1 $die_height]} {
    lappend routing_blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set routing_blocked [lsort -unique $routing_blocked]
item [expr {[llength $routing_blocked] == 9}] "notch blocked on [llength $routing_blocked] of M1 to M9"

# Engines in the corners, with channels of at most 12 um and a 60 um spine
set engines [instances_of bsd_engine]
item [expr {[llength $engines] == 4}] "[llength $engines] engines"
set left {}
set right {}
foreach engine $engines {
  lassign [box_um [$engine getBBox]] x0 y0 x1 y1
  if {$x0 < $die_width / 2} {
    lappend left [list $x0 $y0 $x1 $y1]
  } else {
    lappend right [list $x0 $y0 $x1 $y1]
  }
}
foreach column [list $left $right] side {left right} {
  set sorted [lsort -real -index 1 $column]
  set gap [expr {[lindex $sorted 1 1] - [lindex $sorted 0 3]}]
  item [expr {$gap <= 12.0 && $gap >= 0}] [format "channel between the %s engines %.1f um (at most 12)" $side $gap]
  set outer [expr {$side eq "left" ? [lindex $sorted 0 0] : $die_width - [lindex $sorted 0 2]}]
  item [expr {$outer <= 12.0}] [format "%s engines %.1f um from the die edge" $side $outer]
}
set spine_gap [expr {[lindex $right 0 0] - [lindex $left 0 2]}]
set spine_channel [expr {($spine_gap - 60.0) / 2}]
item [expr {$spine_channel <= 12.0 && $spine_channel >= 0}] [format "channels beside the 60 um spine %.1f um (at most 12)" $spine_channel]

# Sensor near the centre, with its keep-out, its obstructions and its own supply
set sensors [instances_of thermal_sensor]
item [expr {[llength $sensors] == 1}] "[llength $sensors] sensor"
set sensor [lindex $sensors 0]
lassign [box_um [$sensor getBBox]] x0 y0 x1 y1
set distance [expr {hypot(($x0 + $x1) / 2 - $die_width / 2, ($y0 + $y1) / 2 - $die_height / 2)}]
item [expr {$distance <= 40.0}] [format "sensor centre %.1f um from the cluster centre (at most 40)" $distance]
set kept_out 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] [expr {$x0 - 6}] [expr {$y0 - 6}] [expr {$x1 + 6}] [expr {$y1 + 6}]]} {
    set kept_out 1
  }
}
item $kept_out "sensor placement keep-out of 6 um"
set obstructed {}
foreach obstruction [[$sensor getMaster] getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {$layer in {M1 M2 M3 M4} && [$obstruction getDX] >= [[$sensor getMaster] getWidth] - 200
      && [$obstruction getDY] >= [[$sensor getMaster] getHeight] - 200} {
    lappend obstructed $layer
  }
}
item [expr {[llength [lsort -unique $obstructed]] == 4}] "sensor obstructs [lsort -unique $obstructed] over its body"
set sensor_supply [[$sensor findITerm VDD_SNS] getNet]
set supply_name [expr {$sensor_supply eq "NULL" ? "nothing" : [$sensor_supply getName]}]
item [expr {$supply_name eq "VDD_SNS"}] "sensor VDD_SNS pin on net $supply_name"
if {$sensor_supply ne "NULL"} {
  set shared 0
  foreach iterm [$sensor_supply getITerms] {
    if {[$iterm getInst] ne $sensor} {
      incr shared
    }
  }
  item [expr {$shared == 0}] "VDD_SNS reaches no other instance ($shared)"
}

# Pin sides
set wrong {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  set name [$term getName]
  lassign [pin_centre $term] x y
  set side [pin_side $term]
  if {[string match seg_* $name]} {
    set ok [expr {$side eq "inside" && $x >= $notch_x0 - 0.2 && $x <= $notch_x1 + 0.2 && $y >= $notch_y0 - 0.2
      && (abs($x - $notch_x0) < 0.2 || abs($x - $notch_x1) < 0.2 || abs($y - $notch_y0) < 0.2)}]
  } elseif {[regexp {^(wr_|clk$|rst_n$|scan_|test_mode$)} $name]} {
    set ok [expr {$side eq "south"}]
  } elseif {[regexp {^(reg_|ot_alarm$)} $name]} {
    set pair [lsort -real -index 1 $left]
    set ok [expr {$side eq "west" && $y > [lindex $pair 0 3] && $y < [lindex $pair 1 1]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong $name
  }
}
item [expr {[llength $wrong] == 0}] "pins on their edges ([llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}])"

# No cell, tap included, inside the sensor keep-out or the notch
set keep_out [list [expr {$x0 - 6}] [expr {$y0 - 6}] [expr {$x1 + 6}] [expr {$y1 + 6}]]
set notch [list $notch_x0 $notch_y0 $notch_x1 $die_height]
set in_keep_out 0
set in_notch 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [box_um [$inst getBBox]] a0 b0 a1 b1
  foreach area {keep_out notch} {
    lassign [set $area] c0 d0 c1 d1
    if {$a0 < $c1 - 0.001 && $a1 > $c0 + 0.001 && $b0 < $d1 - 0.001 && $b1 > $d0 + 0.001} {
      incr in_$area
    }
  }
}
item [expr {$in_keep_out == 0}] "no cell inside the sensor keep-out ($in_keep_out)"
item [expr {$in_notch == 0}] "no cell inside the notch ($in_notch)"
