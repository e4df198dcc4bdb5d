# Cluster outline

# Two mirrored pairs of engines around a vertical spine, with plain channels between them
set channel 10.0
set spine 60.0
set engine [[ord::get_db] findMaster bsd_engine]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set die_width [expr {2 * $engine_width + 2 * $channel + $spine}]

# Keep four rows above and below the core, so that the outer rails keep their vias
set margin [expr {4 * 0.27}]
set core_height [expr {ceil((2 * $engine_height + $channel) / 0.27) * 0.27}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {ceil($die_width / 0.108) * 0.108}]
initialize_floorplan -site $::flow(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$margin + $core_height}]]
puts [format "flow: engine %.3f x %.3f um, cluster die %.3f x %.3f um" \
  $engine_width $engine_height $die_width $die_height]

# Block the notch for the front-end parser, centred on the north edge
# The die stays rectangular, so nothing of the cluster may be placed or routed inside it.
set notch_width 48.0
set notch_depth 40.0
set notch_x0 [expr {$die_width / 2 - $notch_width / 2}]
set notch_x1 [expr {$die_width / 2 + $notch_width / 2}]
set notch_y0 [expr {$die_height - $notch_depth}]
set block [ord::get_db_block]
set box [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
  [expr {round($notch_x1 * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$box
}
puts [format "flow: notch blocked at x %.3f to %.3f, y %.3f to %.3f um" $notch_x0 $notch_x1 $notch_y0 $die_height]

# Cut the rows under the notch, so that no tap or cell lands there
puts "flow: cut [cut_rows_at {*}$box] rows at the notch"
