# Floorplan stage

source flow/scripts/common.tcl

# Read the synthesized netlist and its constraints
read_netlist
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and SRAMs
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
puts [format "flow: synthesized cells %.1f um2, SRAMs and macros %.1f um2" $logic_area $macro_area]

# Set the outline of this level
source flow/$level/floorplan.tcl

# Lay tracks for routing
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
