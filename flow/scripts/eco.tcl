source flow/scripts/corners.tcl
source flow/scripts/eco_nets.tcl
source flow/scripts/eco_corners.tcl
set ::clock_tree_built 1

# INPUTS
# The base's ECO stage repairs the routed database with its extracted
# parasitics and writes into build/flow/eco. An ECO round's repair step
# sets ECO_REPAIR_DEF to its cleared DEF, ECO_REPAIR_SPEF to that layout's
# parasitics and ECO_REPAIR_OUT to its folder, with the LEFs in ECO_LEFS;
# it writes no database when nothing is to be repaired.
set round [info exists ::env(ECO_REPAIR_DEF)]
if {$round} {
  load_def_corners $::env(ECO_REPAIR_DEF) $::env(ECO_REPAIR_SPEF)
  set out $::env(ECO_REPAIR_OUT)
  set paths_before $out/paths_before.txt
} else {
  load_corners droute
  set_propagated_clock [all_clocks]
  foreach corner {slow typical fast} {
    read_spef -corner $corner build/flow/droute.spef
  }
  set out build/flow/eco
  set paths_before build/flow/eco_paths_before.txt
}

set block [ord::get_db_block]
file delete -force $out
file mkdir $out

# Ends the stage without a change: the base keeps its routed database as
# the stage's, a round its cleared layout.
proc keep_layout {} {
  if {!$::round} {
    save_stage eco
  }
  exit
}

# TIMING AFTER DETAILED ROUTE
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $paths_before
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $paths_before

# MARGINS
# A routed database that meets timing can still miss a margin or a limit,
# as the netlist with the RTL's register names did: hold +2.7 ps at FF, two
# pins 14 ps over the 320 ps slew limit and a port register 61 ps from the
# mean clock arrival (limit 50 ps). The stage repairs when setup is under
# 10 ps, hold is under 5 ps, a pin is over its slew or capacitance limit,
# or a port register lies more than 40 ps from the mean. Setup is repaired
# by threshold voltage swaps alone (see REPAIR): a trial that sized cells
# to a 10 ps margin resized three cells in the search unit, whose crossing
# nets, routed again, lost 60 ps on the paths into peak_level.
set hold_margin 5
set port_margin 40
set setup_margin 10

proc port_subtree {block} {
  set sinks {}
  set nets [list [$block findNet port_clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $sinks
}

# Port registers of clk at SS as two lists of offsets from the mean
# arrival: those on the port subtree and the others.
proc port_offsets {registers subtree} {
  set pins [dict get [::clock_arrival::latencies] clk]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners slow]}]
  }
  set mean [expr {$total / [dict size $pins]}]
  set on {}
  set off {}
  dict for {pin corners} $pins {
    set name [get_name [$pin instance]]
    if {![dict exists $registers $name]} {
      continue
    }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {[dict exists $subtree $name]} {
      lappend on $offset
    } else {
      lappend off $offset
    }
  }
  return [list $on $off]
}

proc worst_offset {offsets} {
  set worst 0.0
  foreach list $offsets {
    foreach offset $list {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

set registers [port_registers]
set subtree [port_subtree $block]
set port_worst [worst_offset [port_offsets $registers $subtree]]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco: setup %+.2f ps, hold %+.2f ps, %d slew and %d capacitance misses, port registers %.1f ps from the mean, %d on the port subtree" \
  $setup_worst $hold_worst $slew_misses $capacitance_misses $port_worst [dict size $subtree]]
# The start's figures and the margins, against which an ECO round judges
# its repaired layout once routed and extracted (eco_judge.tcl).
set file [open $out/margins_before.txt w]
puts $file [format "setup %.3f\nhold %.3f\nslew_misses %d\ncapacitance_misses %d\nsetup_margin %s\nhold_margin %s" \
  $setup_worst $hold_worst $slew_misses $capacitance_misses $setup_margin $hold_margin]
close $file
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin && !$slew_misses && !$capacitance_misses && ($port_worst <= $port_margin || $round)} {
  puts "eco: every margin kept after detailed route, nothing changed"
  keep_layout
}

# ECO_REPAIR=0 keeps the routed database unchanged and leaves the misses
# to sign-off.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair left out (ECO_REPAIR=0), the routed database is kept"
  keep_layout
}

# REPAIR
# On the extracted parasitics, setup at SS and then hold in every corner with a small
# margin. Only new and resized cells may move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The signal nets that have wires before the repair, and for the base,
# whose start is a database, that layout as a DEF to restore wires from.
set start_wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set start_wired [$net getName] 1
  }
}
if {!$round} {
  write_def $out/start.def
}
# The session holds no routing layers of its own, and without them the
# incremental route may take M8 and M9 or a corridor's M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PORT SUBTREE DELAY
# The clock tree stage balances the port subtree against the clock gates'
# subtrees on estimated wires, and the extracted ones moved it. A buffer is
# put in front of its root, sized so that the port registers on it and
# those elsewhere sit evenly about the mean.
# An ECO round keeps the base's clock tree (the revisions' [frozen]
# clock_tree), so a round only reports its port registers: on ECO 2 of
# 69e9c3f the delay cell took them from 61.4 to 45.0 ps, and frozen failed
# on the two changed clock cells.
if {$port_worst > $port_margin && $round} {
  puts [format "eco: port registers %.1f ps from the mean, left to sign-off: the round keeps the clock tree" $port_worst]
} elseif {$port_worst > $port_margin} {
  set root [$block findInst port_clock_root]
  set feed [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_clock_delay]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block port_clock_delayed]
  $delayed setSigType CLOCK
  [$root findITerm A] disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delayed
  [$root findITerm A] connect $delayed
  set best {}
  set best_worst $port_worst
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
    $delay swapMaster [[ord::get_db] findMaster $master]
    set worst [worst_offset [port_offsets $registers $subtree]]
    puts [format "eco: port subtree behind %s, port registers %.1f ps from the mean" $master $worst]
    if {$worst < $best_worst} {
      set best $master
      set best_worst $worst
    }
  }
  if {$best eq ""} {
    [$root findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    [$root findITerm A] connect $feed
    puts "eco: no delay in front of the port subtree brings its registers nearer the mean"
  } else {
    $delay swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco: %s in front of the port subtree, port registers %.1f ps from the mean" $best $best_worst]
  }
}

# SLEW, SETUP AND HOLD
repair_design
# Setup is repaired by threshold voltage swaps alone. A swap keeps the
# cell's outline and pins, so the cell stays in place; repair_timing still
# removes the detailed wires of the swapped cell's nets, and those nets
# take their wires back from the start layout (see NETS WITHOUT WIRES).
# Sized or buffered cells move, and their nets and those that cross them
# are routed again: on ECO 2's cleared layout an inverter sized
# up on the search unit's tag to peak_level paths took setup from -4.0 to
# -42.8 ps at SS, through a 34-pin net that came out of the scratch route
# longer.
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -max_passes 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# A cell whose master differs only in its threshold voltage flavour (the
# suffix _L, _R or _SL) counts as unchanged: it keeps its place and wires.
proc cell_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}
set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name] || [cell_family [lindex [dict get $before $name] 0]] ne [cell_family $master]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
# NETS WITHOUT WIRES
# repair_timing's threshold voltage swap removes the detailed wires of the
# swapped cell's nets: on ECO 1's repair of 0a5d689 one swapped buffer left
# its input and output nets without wires, which sign-off's lvs found open,
# since nothing else was routed. Routed again, they cost the repair its
# gain: in the build of 5aca4a6, ECO 1's one swap took setup at SS from
# +4.04 ps to +10.62 on estimated wires for its two nets, and to +0.8 at
# sign-off once they were routed anew. A swap keeps the cell's outline and
# pin shapes (the flavours' LEF macros differ only in their implant
# layers), so a net without wires that touches no new or resized cell and
# crosses none takes back its wires from the layout that the repair
# started from (restored_nets.txt, spliced in by eco_splice.py --nets).
# Any other signal net with two or more connections and no wire is routed
# again.
set unwired {}
set restored {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[dict exists $start_wired [$net getName]]} {
    lappend restored [$net getName]
  } else {
    dict set nets [$net getName] $net
    lappend unwired [$net getName]
  }
}
puts "eco: [llength $restored] nets of threshold voltage swaps without wires, their wires restored from the start layout: [lsort $restored]"
puts "eco: [llength $unwired] other nets without wires after the repair, routed again: [lsort $unwired]"
set file [open $out/restored_nets.txt w]
puts -nonewline $file [join [lsort $restored] \n]
close $file
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, $swapped threshold voltage swaps, [dict size $nets] nets routed again"
check_placement -verbose
set file [open $out/round_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

# CHANGES
# The repair's own record of the start cells that it removed, moved or
# resized and the cells that it added, one per line, as the rounds write
# theirs.
set file [open $out/changes.txt w]
dict for {name old} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $file "removed $name [lindex $old 0]"
    continue
  }
  set master [[$inst getMaster] getName]
  if {[$inst getLocation] ne [lrange $old 1 2]} {
    puts $file "moved $name $master"
  } elseif {$master ne [lindex $old 0]} {
    puts $file "resized $name $master"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
write_def $out/patched.def
