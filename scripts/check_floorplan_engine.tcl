# Engine floorplan items

# Signal pins on the west edge, in its north half
set sides {}
set lowest [um [$die yMax]]
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  set side [pin_side $term]
  dict incr sides $side
  set lowest [expr {min($lowest, [lindex [pin_centre $term] 1])}]
}
item [expr {[dict keys $sides] eq "west"}] "signal pins by side: $sides (all west)"
item [expr {$lowest >= [um [$die yMax]] / 2}] [format "lowest pin at %.1f um, in the north half" $lowest]

# Supply pins on M6 for the cluster mesh
foreach net {VDD VSS} {
  set layers {}
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  item [expr {[lsort -unique $layers] eq "M6"}] "$net pins on [lsort -unique $layers] (M6)"
}
