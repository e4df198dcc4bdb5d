# Engine pins

# Run the pins down the west (spine) edge from its north end, one interface after another
# M4 tracks lie at 0.012 + 0.048 k, so the start and both pitches stay on them.
set pitch 0.192
set group_gap 0.96
set y [expr {0.012 + floor(($die_y1 - 6.0 - 0.012) / 0.048) * 0.048}]

set groups [list \
  [ports_matching tbl_*] \
  [ports_matching bs_*] \
  [concat [ports_matching clk] [ports_matching rst_n]] \
  [ports_matching out_*] \
  [concat [ports_matching ctl_*] [ports_matching sts_*]] \
  [concat [ports_matching scan_*] [ports_matching test_mode]]]

foreach names $groups {
  set y [place_row $names west $y $pitch -1 M4]
  set y [expr {$y - $group_gap}]
}
puts [format "flow: engine pins run from %.3f down to %.3f um on the west edge" [expr {$die_y1 - 6.0}] $y]
