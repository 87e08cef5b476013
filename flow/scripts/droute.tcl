source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners groute
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# DETAILED ROUTE
# The router works from the global route guides kept in the database. Its
# threads are those of the openroad command line. DROUTE_END_ITERATION stops
# it early for a trial of the later stages: the first full pass took 73
# minutes on four threads.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set limits {}
if {[info exists ::env(DROUTE_END_ITERATION)]} {
  set limits [list -droute_end_iter $::env(DROUTE_END_ITERATION)]
}
detailed_route {*}$limits \
  -output_drc build/flow/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
save_stage droute

# ANTENNAS
# The technology LEF of the kit states no antenna rule and the kit has no
# diode cell, so there is nothing to repair. The check still runs; its count
# and that of the corridor check below go to droute_checks.txt, and make
# fails on a count above zero after the database is kept, so that a rerun
# starts from the routed database.
set antennas [check_antennas -report_file build/flow/droute_antennas.rpt]
puts "antenna violations: $antennas"

# M7 CORRIDORS
# No signal or clock wire on M7 may enter a corridor.
set m7 [$tech findLayer M7]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box xMax]]
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set intruders 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      foreach corridor $corridors {
        lassign $corridor left right
        if {[$shape xMin] < $right && [$shape xMax] > $left} {
          incr intruders
        }
      }
    }
  }
}
puts "M7 wires inside a corridor: $intruders"
set checks [open build/flow/droute_checks.txt w]
puts $checks "antenna_violations $antennas"
puts $checks "m7_corridor_wires $intruders"
close $checks
report_design_area
