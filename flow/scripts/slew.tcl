# Slew repair on the routed database by threshold voltage

source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
set previous $::env(PREVIOUS_STAGE)
load_stage $previous corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/$level/eco.tcl
set reports $build_dir/reports
file mkdir $reports

# Extract the routed database with the platform's via resistance, in a session of its own
# The technology LEF gives the cut layers no resistance, so the flow's other extractions leave the vias out. The
# sign-off extraction sets them, and on cluster-23 it read the ot_alarm port buffer's input at 336.4 ps against
# the limit of 320 ps after drv had repaired slew on extracted wires without them.
set platform_dir $::flow(PLATFORM_DIR)
set rc_channel [open $platform_dir/setRC.tcl]
set via_lines [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)$} [read $rc_channel]]
close $rc_channel
if {[llength $via_lines] < 3} {
  error "slew: $platform_dir/setRC.tcl gives no via resistance"
}
set spef $build_dir/slew.spef
set extract_channel [file tempfile extract_script slew_extract.tcl]
puts $extract_channel "read_db $build_dir/$previous.odb"
foreach {line via resistance} $via_lines {
  puts $extract_channel "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$resistance * 1000.0}]"
}
puts $extract_channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $extract_channel "write_spef $spef"
close $extract_channel
puts "flow: extracting $previous with [expr {[llength $via_lines] / 3}] via resistances from setRC.tcl"
try {
  exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $extract_script >@ stdout 2>@ stderr
} finally {
  file delete $extract_script
}

# Annotate both corners
read_spef -corner slow $spef
read_spef -corner fast $spef
check_annotation

# Leave out hold into the divided clock's registers, as the ECO stage does
set_false_path -hold -to [get_clocks sns_clk]

# List the pins over their slew limit
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  set count [sta::max_slew_violation_count]
  if {($count == 0) != ([llength $pins] == 0)} {
    error "slew: read [llength $pins] pins from the slew report, the timer counts $count"
  }
  return $pins
}

tee -file $reports/slew_before.rpt {report_check_types -max_slew -max_capacitance -violators}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violators [slew_violators]
puts "flow: [llength $violators] pins over their slew limit, worst hold [format %.2f $hold_before] ps"

# Give each such net's driver its SLVT twin
# The twin has the same footprint and pins, so no wire changes and the extracted parasitics still hold.
set swapped {}
foreach pin $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "slew: the net at $pin has no driving cell"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} {
    error "slew: [$inst getName] ($master_name) has no faster twin"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "slew: no master $twin_name"
  }
  $inst swapMaster $twin
  lappend swapped "[$inst getName] $master_name -> $twin_name"
  puts "flow: $pin driven by [$inst getName], $master_name -> $twin_name"
}

# Stop unless every pin is inside its limit and hold keeps the ECO's margin
tee -file $reports/slew_after.rpt {report_check_types -max_slew -max_capacitance -violators}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set left [slew_violators]
puts "flow: [llength $left] pins over their slew limit, worst hold [format %.2f $hold_after] ps"
if {[llength $left]} {
  error "slew: [llength $left] pins are still over their slew limit: [join [lrange $left 0 9] {, }]"
}
if {$hold_after < min($hold_before, $hold_margin)} {
  error "slew: worst hold fell from [format %.2f $hold_before] to [format %.2f $hold_after] ps"
}

report_stage slew

save_stage slew
