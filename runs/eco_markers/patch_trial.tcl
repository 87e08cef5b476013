# TRIAL, run by hand and by no build (runs/eco_signoff.rst, fifth trial).
# For each corner-spacing marker of a clearing check (markers.txt of the
# clearing trial) where a net of the marker, the round's first, has a wire
# or via enclosure on the marker's layer touching the marker's box at a
# corner, and whose gap is
# under the layer's minimum spacing in one direction only, writes a metal patch that
# extends that shape 2 nm across the shorter gap, so that the two shapes
# run side by side at the other, legal gap. Environment: ECO_LEFS, TRIAL_DEF,
# TRIAL_ROUND_NETS, TRIAL_MARKERS, TRIAL_PATCHES.
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set round {}
foreach n [split [string trim [exec cat $::env(TRIAL_ROUND_NETS)]] \n] { dict set round [string map {\\ {}} $n] $n }
proc find_net {block name} {
  foreach c [list $name [string map {[ \\[ ] \\]} $name]] { set n [$block findNet $c]; if {$n ne "NULL"} {return $n} }
  return NULL
}
set out [open $::env(TRIAL_PATCHES) w]
set fixable 0; set other 0
foreach line [split [string trim [exec cat $::env(TRIAL_MARKERS)]] \n] {
  if {![regexp {^Corner Spacing (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+): (.*)$} $line -> layer x0 y0 x1 y1 nets]} { incr other; continue }
  set mx0 [expr {round($x0*1000)}]; set my0 [expr {round($y0*1000)}]; set mx1 [expr {round($x1*1000)}]; set my1 [expr {round($y1*1000)}]
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set done 0
  set names [split [string map {" and " "\n"} $nets] \n]
  set names [concat [lmap n $names {expr {[dict exists $round $n] ? $n : [continue]}}] [lmap n $names {expr {[dict exists $round $n] ? [continue] : $n}}]]
  foreach name $names {
    if {$done} continue
    set net [find_net $block [expr {[dict exists $round $name] ? [dict get $round $name] : $name}]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set rects {}
    set paths [odb::dbWirePathItr]; set path [odb::dbWirePath]; set seg [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $seg]} {
        set s [$seg cget -shape]
        if {[$s isVia]} {
          set via [$s getTechVia]
          if {$via eq "NULL"} {
            set via [$s getVia]
          }
          set vb [$via getBBox]
          set ox [expr {[$s xMin] - [$vb xMin]}]; set oy [expr {[$s yMin] - [$vb yMin]}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
              lappend rects [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
            }
          }
        } elseif {[[$s getTechLayer] getName] eq $layer} {
          lappend rects [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
        }
      }
    }
    set dx [expr {$mx1 - $mx0}]; set dy [expr {$my1 - $my0}]
    set space [[$tech findLayer $layer] getSpacing]
    foreach r $rects {
      lassign $r sx0 sy0 sx1 sy1
      # R touches the marker box at one of its corners, from outside
      set left [expr {$sx1 == $mx0}]; set right [expr {$sx0 == $mx1}]
      set below [expr {$sy1 == $my0}]; set above [expr {$sy0 == $my1}]
      if {!($left || $right) || !($below || $above)} continue
      if {$dx >= $space && $dy < $space} {
        # extend along y across the gap; side gap dx stays
        if {$below} { puts $out "$name $layer $sx0 $sy1 $sx1 [expr {$my1 + 2}]" } else { puts $out "$name $layer $sx0 [expr {$my0 - 2}] $sx1 $sy0" }
        set done 1; break
      } elseif {$dy >= $space && $dx < $space} {
        if {$left} { puts $out "$name $layer $sx1 $sy0 [expr {$mx1 + 2}] $sy1" } else { puts $out "$name $layer [expr {$mx0 - 2}] $sy0 $sx0 $sy1" }
        set done 1; break
      }
    }
  }
  if {$done} {incr fixable} else {incr other; puts "not patched: $line"}
}
close $out
puts "patches $fixable, not patched $other"
