# M7 left to the top-level buses: an M7 track (the layer's track grid across
# the die width) is free when it lies inside a corridor blockage over the
# whole die height and no M7 shape of the block (signal or clock wire, via
# landing, strap, pin or macro) comes within the layer's minimum spacing of
# a minimum-width wire on it anywhere. Gaps between supply straps outside
# the corridors are not counted, since the block's own routing may take
# them. At least a third of all M7 tracks must be free.

# The flow's latest database unless one is named.
if {![info exists ::env(CHECK_DB)]} {
  foreach stage {final droute route groute cts place gplace} {
    if {[file exists build/flow/$stage.odb]} {
      set ::env(CHECK_DB) build/flow/$stage.odb
      break
    }
  }
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL m7_free: no database found (CHECK_DB)"
  exit 1
}

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set width [$m7 getWidth]
set spacing [$m7 getSpacing]
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set origin [lindex $tracks 0]
set count [llength $tracks]

# SHAPES ON M7
# Each shape blocks the tracks whose wire would come closer than the minimum
# spacing. Intervals along the track are kept for the used length.
array set used {}
proc add_shape {x_min x_max y_min y_max} {
  global used width spacing pitch origin count
  set reach [expr {$spacing + $width / 2}]
  set first [expr {max(0, int(ceil(double($x_min - $reach - $origin) / $pitch)))}]
  set last [expr {min($count - 1, int(floor(double($x_max + $reach - $origin) / $pitch)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set centre [expr {$origin + $index * $pitch}]
    if {$centre > $x_min - $reach && $centre < $x_max + $reach} {
      lappend used($index) [list $y_min $y_max]
    }
  }
}

set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
          continue
        }
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      add_shape [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      incr straps
    }
  }
}

set segments 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      add_shape [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]
      incr segments
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        add_shape [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
  }
}

# The kit's macros stop at M4, so a macro with anything on M7 blocks its
# whole outline.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set on_m7 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m7} {
      set on_m7 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m7} {
          set on_m7 1
        }
      }
    }
  }
  if {$on_m7} {
    set box [$inst getBBox]
    add_shape [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}

# CORRIDORS
# Routing blockages on M7 that hold a whole wire of the track.
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend blockages [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

proc covered {intervals} {
  set total 0
  set reach -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high <= $reach} {
      continue
    }
    set total [expr {$total + $high - max($low, $reach)}]
    set reach $high
  }
  return $total
}

# TRACK COUNT
set free 0
set open_outside 0
set used_length 0
set blocked_length 0
for {set index 0} {$index < $count} {incr index} {
  set centre [expr {$origin + $index * $pitch}]
  set inside {}
  foreach blockage $blockages {
    lassign $blockage x_min x_max y_min y_max
    if {$centre - $width / 2 >= $x_min && $centre + $width / 2 <= $x_max} {
      lappend inside [list $y_min $y_max]
    }
  }
  set held [covered $inside]
  set blocked_length [expr {$blocked_length + $held}]
  if {[info exists used($index)]} {
    set used_length [expr {$used_length + [covered $used($index)]}]
  } elseif {$held >= $height} {
    incr free
  } else {
    incr open_outside
  }
}

set capacity [expr {double($count) * $height}]
set free_share [expr {double($free) / $count}]
puts [format "database %s, %d M7 tracks at %.3f um over %.1f um, %d strap boxes and %d routed shapes on M7" \
  $database $count [expr {$pitch / 1000.0}] [expr {$height / 1000.0}] $straps $segments]
puts [format "M7 track length under corridor blockages %.1f%%, taken by block wires and straps with their spacing %.1f%%, %d empty tracks outside the corridors not counted" \
  [expr {100 * $blocked_length / $capacity}] [expr {100 * $used_length / $capacity}] $open_outside]
if {3 * $free >= $count} {
  puts [format "PASS m7_free: %d of %d M7 tracks free in the corridors over the die height (%.2f%%), a third is %.1f" $free $count [expr {100 * $free_share}] [expr {$count / 3.0}]]
} else {
  puts [format "FAIL m7_free: %d of %d M7 tracks free in the corridors over the die height (%.2f%%), a third is %.1f" $free $count [expr {100 * $free_share}] [expr {$count / 3.0}]]
  exit 1
}
