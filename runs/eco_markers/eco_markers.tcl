set out $::env(ECO_OUT)
set repair $::env(ECO_REPAIR_DIR)

# ROUTER CHECK OF THE SPLICED LAYOUT
# The scratch route holds every other net as special wiring, and the router
# does not hold special wiring to the LEF58 corner and end-of-line rules, so
# those markers show only once the spliced layout is read with every net
# regular. Both nets of each marker are then routed again in another
# scratch route, which sees the two as ordinary nets.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $out/routed.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The check takes about 1.3 GB for each 1,000 um2 it covers, so it runs on
# the tiles of 20 um that the rerouted nets' wires touch, a column of tiles
# at a time.
set tile [expr {20 * $dbu}]
set tiles {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach name [split [string trim [exec cat $out/round_nets.txt]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      for {set x [expr {[$shape xMin] / $tile}]} {$x <= [$shape xMax] / $tile} {incr x} {
        for {set y [expr {[$shape yMin] / $tile}]} {$y <= [$shape yMax] / $tile} {incr y} {
          dict set tiles $x $y 1
        }
      }
    }
  }
}
file mkdir $repair
set die [$block getDieArea]
set reports {}
foreach x [lsort -integer [dict keys $tiles]] {
  set rows [lsort -integer [dict keys [dict get $tiles $x]]]
  set x0 [expr {max([$die xMin], $x * $tile)}]
  set x1 [expr {min([$die xMax], ($x + 1) * $tile)}]
  set y0 [expr {max([$die yMin], [lindex $rows 0] * $tile)}]
  set y1 [expr {min([$die yMax], ([lindex $rows end] + 1) * $tile)}]
  set report $repair/markers_$x.rpt
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report
  lappend reports $report
}
puts "eco: router check on [llength $reports] columns of [dict size $tiles] tile columns"

# NETS OF THE MARKERS
# A marker between two nets takes both, and a marker of one net only if the
# round routed that net. Markers of one old net against a cell stand in the
# base as well.
set rerouted {}
foreach name [split [string trim [exec cat $out/round_nets.txt]] \n] {
  dict set rerouted [string map {\\ {}} $name] 1
}
set names {}
set markers 0
foreach report $reports {
  if {![file exists $report]} {
    continue
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set marker_nets [lmap source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set name
    }]
    if {[llength $marker_nets] == 1 && ![dict exists $rerouted [lindex $marker_nets 0]]} {
      continue
    }
    incr markers
    foreach name $marker_nets {
      dict set names $name 1
    }
  }
  close $file
}
set nets {}
dict for {name flag} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "marker net $name is not in the layout"
  }
  if {![$net isSpecial]} {
    lappend nets $net
  }
}
puts "eco: $markers router markers on [llength $nets] nets"
set file [open $repair/marker_nets.txt w]
foreach net $nets {
  puts $file [$net getName]
}
close $file
if {!$markers} {
  exit
}
if {![llength $nets]} {
  error "$markers router markers, none of them on a signal net"
}

# The nets of the markers lose their wires, and eco_route.tcl routes them
# with every other net held.
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $repair/patched.def
