# Incremental route of an ECO

# Route again only the nets that an ECO's repair touched, and the nets of the cells beside each new or resized
# cell. A pin of an untouched neighbour can lose its access point to a new cell and stop the router (DRT-1231),
# so those nets lose their wires too. The rest keep theirs, which keeps the cluster's ECO to minutes, where
# routing every net again takes as long as its detailed route.
proc route_eco_changes {moved nets_before tag} {
  set block [ord::get_db_block]
  set halo_x [ord::microns_to_dbu 1.0]
  set halo_y [ord::microns_to_dbu 0.3]
  set bin [ord::microns_to_dbu 5.0]

  # Index every placed cell by bins of 5 um
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }

  # Collect the nets of each new or resized cell and of its neighbours
  set cells [dict create]
  foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set cells $name $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set cells [$other getName] $other
        }
      }
    }
  }
  set nets [dict create]
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }

  # Add the nets that the repair made or whose pins changed
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
      dict set nets $name $net
    }
  }

  # Remove their wires
  set rerouted 0
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "flow: [dict size $cells] cells beside the changes, $rerouted nets to reroute"

  # Route them
  global_route -end_incremental -guide_file $::build_dir/route.guide \
    -congestion_report_file $::build_dir/reports/route_congestion_$tag.rpt
  if {$rerouted > 0} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    detailed_route -output_drc $::build_dir/reports/route_drc_$tag.rpt -droute_end_iter $::route_iterations -verbose 1
  }
  if {![design_is_routed]} {
    error "$tag: nets are left unrouted"
  }
}
