source flow/scripts/corners.tcl
source flow/scripts/eco_nets.tcl
set ::clock_tree_built 1
load_corners droute
set_propagated_clock [all_clocks]
read_spef -corner slow build/flow/droute.spef
read_spef -corner typical build/flow/droute.spef
read_spef -corner fast build/flow/droute.spef

set block [ord::get_db_block]
file delete -force build/flow/eco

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

# ECO_REPAIR=0 keeps the routed database unchanged and leaves the misses
# to sign-off.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair left out (ECO_REPAIR=0), the routed database is kept"
  save_stage eco
  exit
}

# REPAIR
# On the extracted parasitics, setup at SS and then hold in every corner with a small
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

# CHANGED NETS
# Every net on a new or resized cell is routed again, and so is every net
# whose low wires cross such a cell. A detailed route of the whole block
# rips up and routes every net again in its first pass (17 minutes a pass
# and up to 41 GB for one hold buffer), so the nets are routed in a scratch
# session by eco_route.tcl, with all other wires held, and spliced back.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [eco_crossing_nets $block $changed $nets] {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
check_placement -verbose
file mkdir build/flow/eco
set file [open build/flow/eco/round_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file
write_def build/flow/eco/patched.def
