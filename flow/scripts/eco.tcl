source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners droute
set_propagated_clock [all_clocks]
read_spef -corner slow build/flow/droute.spef
read_spef -corner typical build/flow/droute.spef
read_spef -corner fast build/flow/droute.spef

set block [ord::get_db_block]

# TIMING AFTER DETAILED ROUTE
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > build/flow/eco_paths_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> build/flow/eco_paths_before.txt

if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: no setup or hold miss after detailed route, nothing changed"
  save_stage eco
  exit
}

# Any repair here is followed by a detailed route of the whole block, which
# visits every tile in each pass: 7 hold buffers left 348 markers after a
# first pass of 25 minutes. ECO_REPAIR=0 keeps the routed database unchanged
# and leaves the misses to sign-off.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair left out (ECO_REPAIR=0), the routed database is kept"
  save_stage eco
  exit
}

# REPAIR
# On the extracted parasitics, setup at SS and then hold at FF with a small
# margin. Only new and resized cells may move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The session holds no routing layers of its own, and without them the
# incremental route may take M8 and M9 or a corridor's M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new or resized cell is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc build/flow/eco_drc.rpt -verbose 1
check_placement -verbose
save_stage eco
