# Cluster macro placement

set engines {}
foreach index {0 1 2 3} {
  lappend engines [find_macro *u_engine$index bsd_engine]
}
set sensor [find_macro *u_sensor thermal_sensor]
set staging [find_macro *u_staging* fakeram7_256x32]
lassign [macro_size [lindex $engines 0]] engine_width engine_height
lassign [macro_size $sensor] sensor_width sensor_height
lassign [macro_size $staging] staging_width staging_height
set channel 10.0
set die_width $core_x1
set die_height [expr {$core_y1 + $core_y0}]

# Engines in the four corners of the core, mirrored so that every pin group faces the spine near the centre
# Engine pins run down the west edge from its north end in R0.
set upper_y [expr {$core_y1 - $engine_height}]
set right_x [expr {$die_width - $engine_width}]
place_at [lindex $engines 0] 0 $core_y0 MY
place_at [lindex $engines 1] 0 $upper_y R180
place_at [lindex $engines 2] $right_x $core_y0 R0
place_at [lindex $engines 3] $right_x $upper_y MX

# Sensor at the centre of the cluster, origin on the 0.048 um grid so its pins sit on M4 and M5 tracks
set sensor_x [expr {floor(($die_width - $sensor_width) / 2 / 0.048) * 0.048}]
set sensor_y [expr {floor(($die_height - $sensor_height) / 2 / 0.048) * 0.048}]
place_at $sensor $sensor_x $sensor_y R0

# Keep standard cells 6 um from the sensor
set halo 6.0
set box [list [expr {round(($sensor_x - $halo) * $dbu)}] [expr {round(($sensor_y - $halo) * $dbu)}] \
  [expr {round(($sensor_x + $sensor_width + $halo) * $dbu)}] [expr {round(($sensor_y + $sensor_height + $halo) * $dbu)}]]
odb::dbBlockage_create $block {*}$box
puts "flow: sensor keep-out of $halo um, [cut_rows_at {*}$box] rows cut"

# Staging SRAM on the west side of the spine above the sensor, pins facing the table builder
set spine_x0 [expr {$engine_width + $channel}]
set staging_y [expr {$sensor_y + $sensor_height + $halo + 8.0}]
place_at $staging [expr {$spine_x0 + 4.0}] $staging_y MY
