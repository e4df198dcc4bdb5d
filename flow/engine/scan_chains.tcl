# Engine scan chains

# Cut the flops, in name order, into four chains of nearly equal length
set named [lsort -dictionary -index 0 [lmap inst $flops {list [$inst getName] $inst}]]
set ordered [lmap pair $named {lindex $pair 1}]
set chains 4
set length [expr {int(ceil([llength $ordered] / double($chains)))}]
for {set c 0} {$c < $chains} {incr c} {
  set chain [lrange $ordered [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
  stitch_chain scan_in\[$c\] scan_out\[$c\] [end_on_safe_flop $chain]
}
