source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Signals on M2 to M7, clocks on M4 to M7. M1 carries the rails and the cell
# pins only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The first detailed route left 27,000 markers after its first pass, nearly
# all on M2 and M3 at the cell pins (end-of-line keep-out, shorts), with M2
# and M3 carrying two thirds of the wire. Less global capacity there moves
# the longer wires to M4 to M6 and leaves room at the pins.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# M7 CORRIDORS
# The corridor blockages from the floorplan must still be in place.
set m7 [$tech findLayer M7]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corridors] == 0} {
  error "found no M7 corridor blockage"
}

# GLOBAL ROUTE
# Pin access is left to the detailed router, which computes it anyway. Run
# here as well, it took 80 minutes on two threads.
global_route -congestion_iterations 50 -congestion_report_file build/flow/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns -max
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance with the routed wire lengths, then setup at SS, then
# hold at SS, TT and FF. Cells that moved are routed again incrementally.
# The global route parasitics cost about 20 ps against the tree's estimate,
# and a few passes of setup repair recover it. Hold keeps the tree stage's
# margin: with 20 ps, every path that the tree stage had left at 15 ps was
# repaired again (6,342 endpoints), which took more than 20 minutes.
# Setup keeps a margin of 10 ps here, for the ECO rounds as in the tree
# stage.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/groute_congestion_repair.rpt
estimate_parasitics -global_routing
# The scan inputs count from the register at the mean arrival and end at
# the first flip-flop of a chain, which may sit on any subtree, so their
# hold rests on the skew between two subtrees. The routed clock wires moved
# that by up to 35 ps (scan_in[1] of the closure run), so these paths are
# repaired as if the inputs changed 40 ps earlier. Their setup budget leaves
# room for it. The functional inputs end at port registers near the mean
# and keep the common margin.
set scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$::outside -min -40 [get_ports $scan_inputs]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_input_delay {*}$::outside -min 0 [get_ports $scan_inputs]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/groute_congestion_timing.rpt
check_placement -verbose

# CORRIDOR CHECK
# A route guide is a whole routing cell, so one at a corridor edge may
# overlap it. Only guides that lie wholly inside a corridor count here, and
# the wires themselves are checked after detailed routing.
set intruders 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m7} {
      continue
    }
    set box [$guide getBox]
    foreach corridor $corridors {
      lassign $corridor left bottom right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] < $top && [$box yMax] > $bottom} {
        incr intruders
      }
    }
  }
}
puts "M7 route guides inside a corridor: $intruders"
if {$intruders} {
  error "$intruders M7 route guides lie inside a corridor"
}

estimate_parasitics -global_routing
save_stage groute

# TIMING AFTER GLOBAL ROUTE
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_port_registers
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > build/flow/groute_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> build/flow/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
