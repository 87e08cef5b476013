# Nets whose M1 to M3 wires cross one of the cells, other than those in the
# dict skip. A cell placed in a site that was free may sit under old wires
# that reach its pins' tracks, and the router holds every net it does not
# route, so those nets must be routed again as well.
proc eco_crossing_nets {block cells skip} {
  set dbu [$block getDefUnits]
  set grid [expr {10 * $dbu}]
  set footprints {}
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
      for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
        dict lappend footprints $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set low_layers {}
  foreach name {M1 V1 M2 V2 M3} {
    dict set low_layers $name 1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {![dict exists $low_layers $layer]} {
          continue
        }
        for {set x [expr {[$shape xMin] / $grid}]} {$x <= [$shape xMax] / $grid} {incr x} {
          for {set y [expr {[$shape yMin] / $grid}]} {$y <= [$shape yMax] / $grid} {incr y} {
            if {![dict exists $footprints $x,$y]} {
              continue
            }
            foreach box [dict get $footprints $x,$y] {
              lassign $box left bottom right top
              if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
                set hit 1
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend crossing $net
    }
  }
  return $crossing
}
