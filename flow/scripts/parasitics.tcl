# Extracted parasitics that the timing session uses
# extract_parasitics fills the database's extraction tables but annotates no net for the timer, which then times
# every net with its pin loads alone. The parasitics are therefore written as SPEF and read back, and the session
# stops if any driver with loads is still without them.

# Extract the loaded database into spef, read it back for timing, and check the annotation
proc extract_and_annotate {platform_dir spef} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  check_annotation
}

# Stop if a driver with loads has no parasitics
# The report lists fully unannotated drivers and then drivers that miss some of their loads. A driver whose net has no
# load (the clock tree's dummy loads, an unused port) needs none; every other one stops the session.
proc check_annotation {} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set counted 0
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      incr counted
      set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "partial" || [driver_has_loads $driver]} {
        lappend missing $driver
      } else {
        incr unloaded
      }
    }
  }
  if {$counted != 2} {
    error "parasitics: the annotation report has $counted of its 2 counts, so the annotation is unknown"
  }
  if {[llength $missing]} {
    error "parasitics: [llength $missing] drivers with loads have no parasitics or miss some: [join [lrange $missing 0 9] {, }]"
  }
  puts "parasitics: every driver with loads is annotated ($unloaded drivers without loads have none)"
}

# Whether the net of a driver pin or port reaches an input pin or an output port
proc driver_has_loads {driver} {
  set pins [get_pins -quiet $driver]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set nets [get_nets -quiet $driver]
  } else {
    error "parasitics: the annotation report names $driver, which is neither a pin nor a port"
  }
  if {![llength $nets] || $nets eq "NULL"} {
    return 0
  }
  if {[llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    return 1
  }
  return [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
}
