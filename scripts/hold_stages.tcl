# Hold buffer names through the stages

# Each stage database is compared with the one before it. The cells that the rule of cell_counts.tcl names as hold
# buffers and that are new in a stage must number exactly what repair_timing -hold reported in that stage's logs
# (RSZ-0032). Setup repair may remove buffers (RSZ-0059), so no more of them may go than it removed.
set level $::env(LEVEL)
set level_dir $::env(BUILD_DIR)/$level
set hold_pattern {(^|/)hold[0-9]+$}
set stages [dict get {
  engine {place cts groute droute eco finish}
  cluster {place cts groute droute eco_hold eco finish}
} $level]
set misses 0

puts [format "hold_stages: %-9s %8s %6s %5s %9s %8s  %s" stage cells new gone inserted removed logs]
set previous {}
foreach stage $stages {
  set path $level_dir/$stage.odb
  if {![file readable $path]} {
    puts "hold_stages: MISS  $path is missing"
    incr misses
    break
  }

  # Collect the cells that the rule matches
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set current {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      dict set current [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  set new 0
  foreach name [dict keys $current] {
    if {![dict exists $previous $name]} {
      incr new
    }
  }
  set gone 0
  foreach name [dict keys $previous] {
    if {![dict exists $current $name]} {
      incr gone
    }
  }

  # Add up what the stage's sessions reported
  # The clock tree stage repairs in more modes, each with a log of its own (cts_capture.log and so on), and the
  # cluster's eco_hold.log belongs to a stage of its own.
  set inserted 0
  set removed 0
  set logs {}
  foreach log [lsort [glob -nocomplain $level_dir/logs/$stage.log $level_dir/logs/${stage}_*.log]] {
    if {[file rootname [file tail $log]] ne $stage && [file rootname [file tail $log]] in $stages} continue
    lappend logs $log
  }
  foreach log $logs {
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach {- count} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
      incr inserted $count
    }
    foreach {- count} [regexp -all -inline {RSZ-0059\] Removed ([0-9]+) buffers} $text] {
      incr removed $count
    }
  }
  set log_names [join [lmap log $logs {file tail $log}] {, }]
  puts [format "hold_stages: %-9s %8d %6d %5d %9d %8d  %s" $stage [dict size $current] $new $gone $inserted $removed \
    $log_names]
  if {$new != $inserted || $gone > $removed} {
    puts "hold_stages: MISS  $stage: $new new and $gone gone cells named as hold buffers, $inserted inserted and\
      $removed buffers removed"
    incr misses
  }
  set previous $current
}

if {$misses} {
  puts "HOLD NAMES FAIL"
  exit 1
}
puts "HOLD NAMES PASS"
exit 0
