set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# M7 CORRIDORS
# The corridor blockages would become obstructions of the abstract and close
# the corridors to the top-level buses. They are taken out of this session's
# copy of the layout, which is not saved.
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $corridors]} {
  error "the database holds no M7 corridor blockage"
}
set corridors [lsort -integer -index 0 $corridors]

write_abstract_lef $out/bse.lef

# OPEN CORRIDORS
# Every M7 rectangle of the abstract, pin or obstruction, is read back. None
# may reach into a corridor, and a track is free where a wire of minimum
# width keeps the minimum spacing to all of them.
set rects {}
set layer ""
set file [open $out/bse.lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> x_min x_max]} {
    lappend rects [list [expr {round($x_min * $dbu)}] [expr {round($x_max * $dbu)}]]
  }
}
close $file

set width [$m7 getWidth]
set reach [expr {[$m7 getSpacing] + $width / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set report [open $out/reports/corridors.txt w]
puts $report "corridor x_min_um x_max_um width_um tracks_inside tracks_free"
set index 0
set total 0
foreach corridor $corridors {
  lassign $corridor left right
  incr index
  foreach rect $rects {
    lassign $rect x_min x_max
    if {$x_min < $right && $x_max > $left} {
      error [format "the abstract has M7 at %.3f to %.3f um inside corridor %d" \
        [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] $index]
    }
  }
  set near {}
  foreach rect $rects {
    lassign $rect x_min x_max
    if {$x_max + $reach > $left && $x_min - $reach < $right} {
      lappend near $rect
    }
  }
  set inside 0
  set free 0
  foreach track $tracks {
    if {$track - $width / 2 < $left || $track + $width / 2 > $right} {
      continue
    }
    incr inside
    set clear 1
    foreach rect $near {
      lassign $rect x_min x_max
      if {$track > $x_min - $reach && $track < $x_max + $reach} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  incr total $free
  puts $report [format "%d %.3f %.3f %.3f %d %d" $index [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($right - $left) / $dbu}] $inside $free]
}
puts $report [format "total free %d of %d M7 tracks" $total [llength $tracks]]
close $report
puts [exec cat $out/reports/corridors.txt]
