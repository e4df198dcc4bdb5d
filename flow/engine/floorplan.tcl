# Engine outline

# The core holds the synthesized cells with 20% for scan, the clock tree, hold buffers and repair, the taps and
# the SRAMs at 48%. The 20% is the growth of engine-22 from synthesis to its finished layout (6,044.0 to 7,257.1
# um2), whose chains in clock tree order need fewer hold buffers than the name order of engine-09, where 23% was
# measured. engine-22's core, sized with 23%, ended at 47.0%, under the target's lower bound.
# Taps are one 0.108 x 0.27 um cell every 25 um of row, plus an endcap at each row end and each SRAM edge.
set target_utilization 0.48
set growth 1.20
set aspect [expr {152.0 / 150.0}]
set tap_area 0.02916
set row_height 0.27
set site_width 0.054

set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($growth * $logic_area + $macro_area + $taps) / $target_utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * ($core_width / 25.0 + 4) * $tap_area}]
}

# Round the core to whole rows and an even number of sites
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set projected [expr {($growth * $logic_area + $macro_area + $taps) / ($core_width * $core_height)}]

puts "flow: engine core derivation"
puts [format "  cells %.1f um2 x %.2f = %.1f um2" $logic_area $growth [expr {$growth * $logic_area}]]
puts [format "  SRAMs %.1f um2, taps %.1f um2 (estimated)" $macro_area $taps]
puts [format "  core %.3f x %.3f um = %.1f um2, projected utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $projected}]]

# Keep four rows between the die edge and the core for pin access
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::flow(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "flow: engine die %.3f x %.3f um" $die_width $die_height]
