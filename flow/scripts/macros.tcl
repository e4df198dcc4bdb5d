# Macro placement stage

source flow/scripts/common.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find exactly one macro by instance name and master
proc find_macro {name_pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $name_pattern [$inst getName]] \
          && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $name_pattern ($master_pattern)"
  }
  return [lindex $found 0]
}

# Place one macro with its lower left corner at x y in um, and fix it
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: %-28s %-20s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Macro width and height in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source flow/$level/macros.tcl

# Cut the rows around the macros and insert taps and endcaps
# The 2 um halo leaves the SRAM pins free of cells, so their M4 pins keep access.
tapcell -distance 25 -tapcell_master $::flow(TAP_CELL_NAME) -endcap_master $::flow(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

save_stage macros
