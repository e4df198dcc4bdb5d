# Cluster power grid

# Join every supply pin, the sensor's own supply to VDD_SNS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {.*u_sensor$} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Spine rails and straps as in the engines, then M7 straps and an M8 and M9 mesh over the whole cluster
# pdngen's own via arrays break the deck's cut spacing above M6, so those connections get an explicit cut pitch.
# M8 and M9 carry no signals, so their pairs stand at the engines' 5.4 um pin pitch, and 43.2 um bump sites
# each cover three straps of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 5.4 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 5.4 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Find the engine's supply pins on M6
set engine [[ord::get_db] findMaster bsd_engine]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set engine_width [expr {[$engine getWidth] / $dbu}]
set engine_height [expr {[$engine getHeight] / $dbu}]
set pins [dict create VDD {} VSS {}]
foreach mterm [$engine getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      dict lappend pins $net [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
  }
}
foreach net {VDD VSS} {
  dict set pins $net [lsort -real -index 1 [dict get $pins $net]]
  if {[llength [dict get $pins $net]] < 2} {
    error "pdn: bsd_engine has [llength [dict get $pins $net]] $net pins on M6"
  }
}

# Take the pin pitch and the middle of the topmost VDD and VSS pin pair
lassign [lrange [dict get $pins VDD] end-1 end] below top
set pin_pitch [format %.3f [expr {[lindex $top 1] - [lindex $below 1]}]]
set pin_x [lindex $top 0]
set top_vss [lindex [dict get $pins VSS] end]
set pair_y [expr {([lindex $top 1] + [lindex $top_vss 1]) / 2}]
set vdd_low [expr {[lindex $top 1] < [lindex $top_vss 1]}]
if {abs([lindex $top 1] - [lindex $top_vss 1]) > $pin_pitch / 2} {
  error "pdn: the topmost VDD and VSS pins of bsd_engine are not a pair"
}
if {abs($pin_x - $engine_width / 2) > 0.001} {
  error "pdn: bsd_engine supply pins are not centred across its width, so mirrored engines need straps of their own"
}
puts [format "flow: engine supply pins at a pitch of %.3f um, centre line at x %.3f um" $pin_pitch $pin_x]

# Engines: M7 and M8 straps of their own, placed from those pins, for each way up that an engine is placed
# The drop analysis draws an engine's current at the middle of each supply pin, so a VDD and a VSS strap on M7
# flank the engine's centre line, and each M8 pair lies over one VDD and VSS pin pair. pdngen measures a
# strap's offset to its centre line.
foreach {name orients flipped} {engines_up {R0 MY} 0 engines_down {R180 MX} 1} {
  set y [expr {$flipped ? $engine_height - $pair_y : $pair_y}]
  set m7_offset [expr {fmod($pin_x - (0.544 + 0.128) / 2, $pin_pitch)}]
  set m8_offset [expr {fmod($y - (1.6 + 0.32) / 2, $pin_pitch)}]
  set m8_nets [expr {$vdd_low != $flipped ? {VDD VSS} : {VSS VDD}}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells bsd_engine -orient $orients -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.128 -pitch $pin_pitch -offset $m7_offset \
    -nets {VDD VSS}
  add_pdn_stripe -grid $name -layer M8 -width 1.6 -spacing 0.32 -pitch $pin_pitch -offset $m8_offset \
    -nets $m8_nets
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# Staging SRAM: M5 straps of its own across its M4 supply bars
# The drop analysis draws the SRAM's current at the middle of each bar, and the spine's M5 straps cross the
# SRAM only once or twice a net, so its straps stand five times closer, a pair on its centre line.
set sram [[ord::get_db] findMaster fakeram7_256x32]
set bar [lindex [[lindex [[$sram findMTerm VDD] getMPins] 0] getGeometry] 0]
set sram_middle [expr {([$bar xMin] + [$bar xMax]) / 2 / $dbu}]
if {abs($sram_middle - [$sram getWidth] / 2 / $dbu) > 0.001} {
  error "pdn: the supply bars of fakeram7_256x32 are not centred across its width"
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 \
  -offset [expr {fmod($sram_middle - (0.12 + 0.072) / 2, 1.08)}] -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Sensor: its own VDD_SNS straps from the M5 bars up to an M9 pin for its own bump, off the core grid
# VSS joins the core ground only through the spine's M5 straps that cross the body, so the core grid comes to
# within 1 um of the body to keep that path short. Cells keep their 6 um placement halo.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_sensor -halo {1 1 1 1} -grid_over_boundary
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

# Shorten the supply stripes that end just short of a port pin
# The M5 stripes stop 0.11 um below the pins on the notch's south edge. Where a pin sits on a stripe's line or
# beside it, the router leaves a spacing marker against the stripe's last via stack that its passes never clear.
# Ending such a stripe at its via stack one row lower clears it, and the top row's rail is still fed by the
# stripes on either side. Only upright stripes below a pin occur.
set stripe_reach [ord::microns_to_dbu 0.5]
set stripe_side [ord::microns_to_dbu 0.1]
set row_height [ord::microns_to_dbu 0.27]
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set trimmed 0
foreach supply {VDD VSS} {
  set stacks {}
  set stripes {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        lappend stacks $box
      } elseif {[$box getWireShapeType] eq "STRIPE" && [dict exists $pin_boxes [[$box getTechLayer] getName]]} {
        lappend stripes [list $swire $box]
      }
    }
  }
  foreach stripe $stripes {
    lassign $stripe swire box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach pin [dict get $pin_boxes [[$box getTechLayer] getName]] {
      lassign $pin bterm px0 py0 px1 py1
      if {$px1 < $x0 - $stripe_side || $px0 > $x1 + $stripe_side} continue
      if {$py0 < $y1 || $py0 - $y1 >= $stripe_reach} continue
      if {$y1 - $y0 <= $x1 - $x0} {
        error "pdn: pin [$bterm getName] sits at the end of a $supply stripe that is not upright"
      }

      # End the stripe at the top of its via stack one row lower, and take off the stacks above with their M3 fill
      set new_y1 $y0
      set removed {}
      foreach via $stacks {
        if {[$via xMin] < $x0 || [$via xMax] > $x1 || [$via yMax] <= $y0 || [$via yMin] >= $y1} continue
        if {[$via yMax] <= $y1 - $row_height} {
          set new_y1 [expr {max($new_y1, [$via yMax])}]
        } else {
          lappend removed $via
        }
      }
      set layer [$box getTechLayer]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $new_y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach via $removed {
        odb::dbSBox_destroy $via
      }
      incr trimmed
      puts "flow: ended the [$layer getName] $supply stripe at x [ord::dbu_to_microns $x0] below\
        [$bterm getName] at y [ord::dbu_to_microns $new_y1], [llength $removed] shapes off"
      break
    }
  }
}
puts "flow: $trimmed supply stripe ends shortened"
