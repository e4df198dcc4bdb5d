# Scan chain rules shared by the scan replacement and clock tree stages

# A chain must not end on the first stage of a synchronizer
proc end_on_safe_flop {chain} {
  set last [lindex $chain end]
  if {![string match *capture_q* [$last getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set candidate [lindex $chain $i]
    if {![string match *capture_q* [$candidate getName]]} {
      return [linsert [lreplace $chain $i $i] end $candidate]
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}
