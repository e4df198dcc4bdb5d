# Pin placement stage

source flow/scripts/common.tcl
load_stage macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Ports of a bus or a name pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getSigType] eq "SIGNAL"} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a list of pins along one edge, from a start point at a fixed pitch in um
proc place_row {names edge start pitch direction layer} {
  set width 0.024
  set length 0.096
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list $::die_x0 $position] -pin_size [list $length $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $::die_x1 $position] -pin_size [list $length $width] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position $::die_y0] -pin_size [list $width $length] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position $::die_y1] -pin_size [list $width $length] -force_to_die_boundary }
    }
    set position [expr {$position + $direction * $pitch}]
  }
  return $position
}

suppress_message PPL 70
source flow/$level/pins.tcl

# Every signal port must have a place
set missing 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "flow: port [$term getName] has no pin"
    incr missing
  }
}
if {$missing} {
  error "pins: $missing ports left unplaced"
}

save_stage pins
