# Flat timing of the cluster and its engines
# Port budgets count from the register nearest the mean clock arrival over the spine's registers, as in the
# cluster's own sign-off run, where the engines are macros and their registers are not counted.

if {![info exists ::tag]} {
  set ::tag flat_timing
}
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {label path} {
  if {![file readable $path]} {
    error "$label $path is missing"
  }
  return $path
}

# Find a signoff SPEF, which is named after the kit's corner
proc signoff_spef {out corner} {
  set names [dict get {slow {SS slow ss WC} fast {FF fast ff BC}} $corner]
  foreach name $names {
    if {[file readable $out/parasitics/$name.spef]} {
      return $out/parasitics/$name.spef
    }
  }
  error "no $corner SPEF in $out/parasitics (looked for [join $names {, }].spef)"
}

# Pick the corner and where the layouts come from
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  error "FLAT_CORNER must be slow or fast, not $corner"
}
set source_kind [setting FLAT_SOURCE flow]
if {$source_kind ni {flow signoff}} {
  error "FLAT_SOURCE must be flow or signoff, not $source_kind"
}
set build [setting BUILD_DIR build]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set view_tag [dict get {slow ss fast ff} $corner]
if {$source_kind eq "signoff"} {
  set engine_out [setting ENGINE_OUT $build/signoff/bsd_engine]
  set cluster_out [setting CLUSTER_OUT $build/signoff/bsd_cluster]
  set engine_netlist [setting ENGINE_NETLIST $engine_out/layout/final.v]
  set cluster_netlist [setting CLUSTER_NETLIST $cluster_out/layout/final.v]
  set engine_spef [setting ENGINE_SPEF [signoff_spef $engine_out $corner]]
  set cluster_spef [setting CLUSTER_SPEF [signoff_spef $cluster_out $corner]]
} else {
  set engine_netlist [setting ENGINE_NETLIST $build/engine/final/bsd_engine.v]
  set cluster_netlist [setting CLUSTER_NETLIST $build/cluster/final/bsd_cluster.v]
  set engine_spef [setting ENGINE_SPEF $build/engine/views/bsd_engine_$view_tag.spef]
  set cluster_spef [setting CLUSTER_SPEF $build/cluster/views/bsd_cluster_$view_tag.spef]
}
require_file "engine netlist" $engine_netlist
require_file "cluster netlist" $cluster_netlist
require_file "engine SPEF" $engine_spef
require_file "cluster SPEF" $cluster_spef
puts "$::tag: corner $corner, layouts from the $source_kind"
puts "$::tag: cluster $cluster_netlist, $cluster_spef"
puts "$::tag: engine  $engine_netlist, $engine_spef"

# Collect the Liberty files of both levels for the corner
# The engine's timing views stay out, since the engine is read as its netlist. The SRAM views are typical only
# and serve both corners, while the sensor has late and early views of its own at each corner.
set libraries {}
foreach level {engine cluster} {
  source [require_file "$level flow variables" $build/$level/flow_vars.tcl]
  foreach lib $::flow(LIB_FILES) {
    if {[string match bsd_engine_* [file tail $lib]]} continue
    if {$corner eq "fast"} {
      set lib [string map {_SS_ _FF_ _ss.lib _ff.lib} $lib]
    }
    if {$lib ni $libraries} {
      lappend libraries [require_file Liberty $lib]
    }
  }
}

# Read the libraries and link both netlists
# Plain sta has no suppress_message, so the kit's list of quiet warnings is read in openroad only.
if {[info commands suppress_message] ne ""} {
  source $::flow(PLATFORM_DIR)/liberty_suppressions.tcl
}
source flow/scripts/liberty.tcl
foreach lib $libraries {
  read_view $lib
}
puts "$::tag: read [llength $libraries] Liberty files"
read_verilog $cluster_netlist
read_verilog $engine_netlist
link_design bsd_cluster
foreach engine $engines {
  set cell [get_cells $engine]
  if {[get_property $cell ref_name] ne "bsd_engine" || ![get_property $cell is_hierarchical]} {
    error "$engine is not linked to the engine netlist"
  }
}
puts "$::tag: linked bsd_cluster with its [llength $engines] engines as netlists ([elapsed])"

# Allow only physical cells without a timing view
# Taps, fill and decap have no Liberty and link as black boxes. Any other unlinked cell stops the run.
set physical {}
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr physical $master
  } else {
    dict incr unknown $master
  }
}
if {[dict size $unknown]} {
  error "cells without a timing view: $unknown"
}
puts "$::tag: [tcl::mathop::+ 0 {*}[dict values $physical]] physical cells without timing ([dict keys $physical])"

# Read the parasitics, each engine copy under its own instance
foreach engine $engines {
  read_spef -path $engine $engine_spef
}
read_spef $cluster_spef
puts "$::tag: read the parasitics ([elapsed])"

# Read the nets that cross an engine pin again as whole nets
# OpenSTA keys a net's parasitics on its top-level net, so the wire inside an engine from its pin to the first
# cells would otherwise have none, which makes data into an engine and the engine's own clock arrive early.
source scripts/stitch_spef.tcl
set reports [setting FLAT_REPORTS $build/flat/$corner]
file mkdir $reports
set joined [stitch_boundary_nets $cluster_spef $engine_spef $engines $reports/boundary.spef]
read_spef $reports/boundary.spef
puts "$::tag: read $joined engine pins joined to their cluster nets ([elapsed])"

# Refer the port budgets to the spine's registers
# at_mean_arrival would rank the engines' registers too, which are clocked later than the spine's. The cluster's
# own run reads the engines as macros and leaves them out, so this procedure leaves them out as well.
proc spine_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins all_means
  if {![dict size $all_means]} {
    error "spine_mean_arrival: $name reaches no register with a propagated clock"
  }

  # Average the spine's registers at each corner
  set spine_count 0
  set spine_times {}
  dict for {pin corners} $pins {
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::engines} continue
    incr spine_count
    dict for {corner time} $corners {
      dict lappend spine_times $corner $time
    }
  }
  if {!$spine_count} {
    error "spine_mean_arrival: $name reaches no register outside the engines"
  }
  set spine_means [dict map {corner times} $spine_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }]

  # Rank the registers by their rising edge against each mean
  set spine_ranked {}
  set all_ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set label [sta::get_full_name $pin]
    set spine_off 0
    set all_off 0
    dict for {corner time} [dict get $rising $name] {
      set spine_off [expr {max($spine_off, abs($time - [dict get $spine_means $corner]))}]
      set all_off [expr {max($all_off, abs($time - [dict get $all_means $corner]))}]
    }
    lappend all_ranked [list $all_off $label]
    if {[lindex [split $label /] 0] ni $::engines} {
      lappend spine_ranked [list $spine_off $label $pin]
    }
  }
  if {![llength $spine_ranked]} {
    error "spine_mean_arrival: $name reaches every spine register inverted"
  }
  lassign [lrange [lindex [lsort -real -index 0 [lsort -index 1 $spine_ranked]] 0] 1 2] spine_label spine_pin
  set all_label [lindex [lsort -real -index 0 [lsort -index 1 $all_ranked]] 0 1]

  # Print both references at each corner
  # A session of one corner names it default, so the corner of the session is printed instead.
  dict for {corner mean} $spine_means {
    set all_mean [dict get $all_means $corner]
    if {[dict size $spine_means] == 1} {
      set corner $::corner
    }
    puts [format "%s: %s at %s: mean %.1f ps over %d spine registers, reference %s" $::tag $name $corner \
      [sta::time_sta_ui $mean] $spine_count $spine_label]
    puts [format "%s: %s at %s: mean %.1f ps over all %d registers (%+.1f ps), nearest %s" $::tag $name $corner \
      [sta::time_sta_ui $all_mean] [dict size $pins] [sta::time_sta_ui [expr {$all_mean - $mean}]] $all_label]
  }
  return [list -clock $name -reference_pin $spine_pin]
}

# Read the cluster constraints in func mode with the built tree
# The SDC sources the sign-off's sdc.tcl, which defines at_mean_arrival again, so its calls are renamed to
# spine_mean_arrival in a temporary copy of the text. The engine SRAMs have typical views only. Their 10% derate
# sits in the engine's own constraints, which this session does not read, so it is set again here.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
set sdc_file [setting FLAT_SDC constraints/bsd_cluster.sdc]
set sdc_channel [open [require_file constraints $sdc_file]]
set sdc_text [read $sdc_channel]
close $sdc_channel
set calls [regsub -all {\mat_mean_arrival\M} $sdc_text spine_mean_arrival sdc_text]
if {!$calls} {
  error "$sdc_file calls no at_mean_arrival, so its port budgets cannot be referred to the spine"
}
set sdc_channel [file tempfile spine_sdc [file rootname [file tail $sdc_file]]_spine.sdc]
puts -nonewline $sdc_channel $sdc_text
close $sdc_channel
try {
  read_sdc $spine_sdc
} finally {
  file delete $spine_sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
puts "$::tag: read $sdc_file in $::env(SIGNOFF_MODE) mode, $calls at_mean_arrival calls on the spine, clocks propagated ([elapsed])"

# Stop here when the clock skew script borrows this session
if {$::tag ne "flat_timing"} {
  return
}

# Check that every loaded net has parasitics, the engines' side of their pins too
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set unannotated {}
set partial 0
set partial_boundary 0
set section ""
set annotation [open $reports/annotation.rpt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "none"} {
      lappend unannotated $driver
    } else {
      incr partial
    }
  } elseif {$section eq "partial" && [regexp {^  u_engine\d/} $line]} {
    incr partial_boundary
  }
}
close $annotation
if {[llength $unannotated] > 2000} {
  error "[llength $unannotated] drivers have no parasitics: the SPEF does not match the netlist (see $reports/annotation.rpt)"
}
set loaded {}
foreach driver $unannotated {
  set pins [get_pins -quiet $driver]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $driver]
  }
  if {[llength $nets] && $nets ne "NULL" && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    lappend loaded $driver
  }
}
puts "$::tag: parasitics: [llength $unannotated] drivers without them, [llength $loaded] of those with loads"
puts "$::tag: parasitics: $partial drivers miss some of their loads, $partial_boundary of those loads inside engines"
if {[llength $loaded]} {
  error "loaded nets without parasitics: [lrange $loaded 0 9] (see $reports/annotation.rpt)"
}
if {$partial_boundary} {
  error "$partial_boundary loads inside the engines have no parasitics on their cluster nets (see $reports/annotation.rpt)"
}

# Format a slack in ps, or the reason that there is none
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "none"
  }
  return [format %.1f $value]
}

# Describe paths as {slack startpoint endpoint}
# The path objects of one search are freed by the next, so only their text is kept.
proc describe {paths} {
  return [lmap path_end $paths {list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]}]
}

proc list_paths {described} {
  foreach path $described {
    lassign $path slack start end
    puts [format "  %9s  %s -> %s" [ps $slack] $start $end]
  }
}

# Time the whole cluster, setup and hold
set verdict pass
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts "$::tag: $check at $corner: WNS [ps $worst] ps, TNS [ps $total] ps"
  if {[ps $worst] eq "none"} {
    puts "$::tag: no $check path is timed"
    set verdict fail
  } elseif {$worst < 0} {
    set verdict fail
  }
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_paths.rpt
  puts "$::tag: worst $check paths (all in $reports/${check}_paths.rpt)"
  list_paths [describe [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack]]
}

# Time the paths across each engine boundary
# Every engine port has a flop on both sides, so these are the spine-to-engine and engine-to-spine paths.
foreach {check delay} {setup max hold min} {
  puts "$::tag: $check across the engine boundaries"
  puts [format "  %-10s %9s %9s %10s %9s" engine endpoints failing "WNS (ps)" "TNS (ps)"]
  set boundary_worst {}
  foreach engine $engines {
    set boundary [lsearch -all -inline -not -exact [get_pins $engine/*] [get_pins $engine/clk]]
    set paths [describe [find_timing_paths -path_delay $delay -through $boundary -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [lindex $path 0]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "  %-10s %9d %9d %10s %9s" $engine [llength $paths] $failing [ps $worst] [ps $total]]
    if {![llength $paths]} {
      puts "$::tag: no $check path crosses the $engine boundary"
      set verdict fail
    } elseif {$worst < 0} {
      set verdict fail
    }
    lappend boundary_worst {*}[lrange $paths 0 2]
  }
  report_checks -path_delay $delay -through [get_pins u_engine*/*] -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/boundary_${check}_paths.rpt
  puts "$::tag: worst $check paths across the boundaries (more in $reports/boundary_${check}_paths.rpt)"
  list_paths [lrange [lsort -real -index 0 $boundary_worst] 0 5]
}

# Judge both checks at this corner
if {$verdict eq "pass"} {
  puts "FLAT TIMING PASS"
  exit 0
}
puts "FLAT TIMING FAIL"
exit 1
