# Cluster power grid

# Join every supply pin, the sensor's own supply to VDD_SNS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {.*u_sensor$} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Spine rails and straps as in the engines, then M7 straps and an M8 and M9 mesh over the whole cluster
# The mesh joins the engines' M6 pins through M7. pdngen's own via arrays break the deck's cut spacing above M6,
# so those connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 pins meet the M7 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells bsd_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Staging SRAM: its M4 supply bars meet the spine's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Sensor: its own VDD_SNS straps from the M5 bars up to an M9 pin for its own bump, off the core grid
# VSS joins the core ground through the same straps.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_sensor -halo {6 6 6 6} -grid_over_boundary
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset 0.2 -nets {VSS VDD_SNS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0 -nets {VSS VDD_SNS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 0.32 -pitch 7.2 -offset 1.0 -nets {VSS VDD_SNS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 0.32 -pitch 7.2 -offset 1.0 -nets {VSS VDD_SNS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# Give VDD_SNS a pin on its own M9 straps, where its bump lands
set block [ord::get_db_block]
set sensor_supply [$block findNet VDD_SNS]
$sensor_supply setSpecial
set supply_term [odb::dbBTerm_create $sensor_supply VDD_SNS]
$supply_term setSigType POWER
$supply_term setIoType INOUT
set supply_pin [odb::dbBPin_create $supply_term]
foreach swire [$sensor_supply getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
      odb::dbBox_create $supply_pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }
  }
}
$supply_pin setPlacementStatus FIRM
puts "flow: VDD_SNS pin on [llength [$supply_pin getBoxes]] M9 straps"
