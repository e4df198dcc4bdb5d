# Cluster pins

# Add a pin of a port as one rectangle in um, for edges that lie inside the die
proc pin_box {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set term [$block findBTerm $name]
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] [expr {round($x0 * $dbu)}] \
    [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $pin setPlacementStatus PLACED
}

# Snap a coordinate to the tracks at 0.012 + 0.048 k of M4 and M5
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# Segment input on the three inner edges of the notch
set notch_x0 [expr {$die_x1 / 2 - 24.0}]
set notch_x1 [expr {$die_x1 / 2 + 24.0}]
set notch_y0 [expr {$die_y1 - 40.0}]
set data [ports_matching seg_data*]
set low_data [lrange $data 0 63]
set high_data [lrange $data 64 127]
set y [on_track [expr {$die_y1 - 4.0}]]
foreach name $low_data {
  pin_box $name M4 [expr {$notch_x0 - 0.096}] [expr {$y - 0.012}] $notch_x0 [expr {$y + 0.012}]
  set y [expr {$y - 0.48}]
}
set y [on_track [expr {$die_y1 - 4.0}]]
foreach name $high_data {
  pin_box $name M4 $notch_x1 [expr {$y - 0.012}] [expr {$notch_x1 + 0.096}] [expr {$y + 0.012}]
  set y [expr {$y - 0.48}]
}
set control [concat [ports_matching seg_valid] [ports_matching seg_stream*] [ports_matching seg_header] \
  [ports_matching seg_last] [ports_matching seg_end] [ports_matching seg_bytes*] [ports_matching seg_ready] \
  [ports_matching seg_space*] [ports_matching seg_hdr_space*]]
set x [on_track [expr {$notch_x0 + 2.0}]]
foreach name $control {
  pin_box $name M5 [expr {$x - 0.012}] [expr {$notch_y0 - 0.096}] [expr {$x + 0.012}] $notch_y0
  set x [expr {$x + 0.96}]
}

# Write interface, clock, reset and test on the south edge, centred on the spine
set south [concat [ports_matching scan_in*] [ports_matching scan_en] [ports_matching test_mode] \
  [ports_matching rst_n] [ports_matching wr_ready] [lrange [ports_matching wr_data*] 0 127] [ports_matching clk] \
  [lrange [ports_matching wr_data*] 128 255] [ports_matching wr_strb*] [ports_matching wr_stream*] \
  [ports_matching wr_offset*] [ports_matching wr_valid] [ports_matching wr_last] [ports_matching wr_crc*] \
  [ports_matching wr_error] [ports_matching scan_out*]]
set pitch 0.144
set x [on_track [expr {$die_x1 / 2 - [llength $south] * $pitch / 2}]]
place_row $south south $x $pitch 1 M5

# Register port and alarm on the west edge, in the channel between the left engines
set engine [[ord::get_db] findMaster bsd_engine]
set channel_y0 [expr {[$engine getHeight] / double([$block getDbUnitsPerMicron]) + [[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set west [concat [ports_matching reg_clk] [ports_matching reg_rst_n] [ports_matching reg_req] \
  [ports_matching reg_we] [ports_matching reg_addr*] [ports_matching reg_wdata*] [ports_matching reg_ack] \
  [ports_matching reg_rdata*] [ports_matching ot_alarm]]
set pitch 0.096
set y [on_track [expr {$channel_y0 + 5.0 + [llength $west] * $pitch / 2}]]
place_row $west west $y $pitch -1 M4
puts [format "flow: %d notch, %d south and %d west pins" [expr {[llength $data] + [llength $control]}] \
  [llength $south] [llength $west]]
