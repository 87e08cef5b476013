source flow/scripts/corners.tcl
load_corners scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the clock nets
# route on M4 to M7. The tree is built with M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the 18 macros on a tree of their own, clocked
# well ahead of their flip-flops. Their clock pins are taken off before the
# tree and hung on a leaf of their own gate's register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend macro_pins [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# PORT REGISTER ROOT
# The port budgets count from the mean clock arrival, and a register at a
# port may lie at most 5% of the period (50 ps on clk) from it. On the
# ungated tree the channelizer pin registers at the south-west corner came
# out about 60 ps late, and moving them to other nets after the tree did not
# reach 50 ps. The ungated port registers therefore get a root buffer of
# their own at their centre, so that the tree builder gives them a subtree
# and balances its latency against the clock gates' subtrees.
set ports [port_registers]
set clock_net [$block findNet clk]
set port_pins {}
foreach iterm [$clock_net getITerms] {
  if {[dict exists $ports [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend port_pins $iterm
  }
}
set x 0
set y 0
foreach iterm $port_pins {
  lassign [[$iterm getInst] getLocation] item_x item_y
  incr x $item_x
  incr y $item_y
}
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_clock_root]
$port_root setLocation [expr {$x / [llength $port_pins]}] [expr {$y / [llength $port_pins]}]
$port_root setPlacementStatus PLACED
set port_clock [odb::dbNet_create $block port_clk]
$port_clock setSigType CLOCK
[$port_root findITerm A] connect $clock_net
[$port_root findITerm Y] connect $port_clock
foreach iterm $port_pins {
  $iterm disconnect
  $iterm connect $port_clock
}
puts "ungated port registers on port_clk: [llength $port_pins]"
detailed_placement

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# MACRO CLOCK BUFFERS
# A macro clock pin loads 25 fF, as much as twenty flip-flops, and a leaf
# buffer that took one or two of them on top of its own flip-flops gave
# 60 to 70 ps of slew at TT on all its pins. Each macro therefore gets a
# buffer of its own at its clock pins, fed from the net above the leaf whose
# driver is nearest, so that it stands in for a leaf buffer and the macro
# keeps its place in the latency. Only tree buffers are followed, so the
# feed stays behind the macro's own clock gate. A gate that clocks the
# macros alone got no tree, and its own net feeds the buffer.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

set macro_clock_pins {}
foreach pair $macro_pins {
  lassign $pair iterm root
  dict lappend macro_clock_pins [$iterm getInst] $iterm
  dict set macro_roots [$iterm getInst] $root
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set count 0
dict for {macro iterms} $macro_clock_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set root [dict get $macro_roots $macro]
  set feed $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set feed $root
      if {$leaf ne $root} {
        set feed [[[$driver getInst] findITerm A] getNet]
      }
      set best_distance $distance
    }
  }

  # A 1R1W macro has two clock pins side by side, on a buffer twice as large.
  set master BUFx8_ASAP7_75t_L
  if {[llength $iterms] > 1} {
    set master BUFx16f_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $master]
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "%-50s %-9s on %-18s from %s" [$macro getName] [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,] [$net getName] [$feed getName]]
  incr count
}

# PORT CLOCK CLUSTERS
# The port_clk subtree is an H-tree over registers that sit along the core
# edges, and some of its last buffers stand 40 to 80 um from their
# registers, which gave up to 75 ps of slew at TT from the wire alone.
# Registers more than 30 um from their driver are grouped, farthest first,
# within 20 um of each other, and each group gets a buffer at its centre.
# This adds a buffer to registers that the tree had left early.
set reach [expr {30 * $dbu}]
set diameter [expr {20 * $dbu}]
set count 0
foreach net [leaf_nets [$block findNet port_clk]] {
  set box [[[$net getFirstOutput] getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]

  while {[llength $far]} {
    lassign [lindex $far 0] distance seed_x seed_y
    set members {}
    set rest {}
    foreach item $far {
      lassign $item distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lappend members $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set x 0
    set y 0
    foreach item $members {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_clock_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set cluster [odb::dbNet_create $block port_clock_$count]
    $cluster setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $cluster
    foreach item $members {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $cluster
    }
    puts [format "%-28s %2d registers on %-16s %5.1f um from the driver" [$net getName] [llength $members] [$cluster getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
    incr count
  }
}

# REGISTERS ON TRUNK NETS
# The tree builder can hang a register on a net that also drives leaf
# buffers: u_power.offset[4] sat 52 um from a BUFx12 on a net that spans
# the north-east quarter, and its clock pin took 60.05 ps of slew at TT
# (limit 60) from that net's wire. Such a register is moved to the leaf
# below the same net whose driver lies nearest to it, which also puts it at
# the leaves' depth in the latency.
proc tree_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|CKINV|INV)} [$master getName]]}]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers_here {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[tree_buffer $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^clknet_leaf_} [[$output getNet] getName]]} {
        lappend leaves [$output getNet]
      }
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend registers_here $iterm
    }
  }
  if {![llength $leaves] || ![llength $registers_here]} {
    continue
  }
  foreach iterm $registers_here {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "register %s from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] [$net getName] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "$moved registers moved from trunk nets to leaves"

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/bse_func.sdc
free_test_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED PORT REGISTERS
# A scan chain ends on its flip-flop nearest the south edge, which drives
# scan_out and so is a port register, and most of these sit behind a clock
# gate, on that gate's tree. One of stage 1's line registers came out on a
# late leaf, 61 ps off the mean at SS after global route. A gated port
# register more than 35 ps off the mean is moved to the leaf of the same
# gate's tree whose registers arrive nearest the mean, among the leaves
# whose driver lies within 25 um of it. An ungated port register on the
# port subtree may likewise move to a leaf of the free clk tree: one that
# sat alone behind a cluster buffer (u_bridge.u_core.state[3]) came out
# 50 ps late after the tree and 55 ps after global route, and the delay
# that the ECO stage can put in front of the whole subtree moves it the
# wrong way when the others are early.
set registers [port_registers]
set reach [expr {25 * $dbu}]
dict for {clock pins} [::clock_arrival::latencies] {
  set total 0.0
  set leaves {}
  set leaf_nets {}
  dict for {pin corners} $pins {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $latency}]
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] $latency
    dict set leaf_nets [get_full_name $net] [sta::sta_to_db_net $net]
  }
  set mean [expr {$total / [dict size $pins]}]
  dict for {pin corners} $pins {
    set off [expr {[dict get $corners slow] * 1e12 - $mean}]
    set name [get_name [$pin instance]]
    set leaf [get_full_name [get_nets -of_objects $pin]]
    if {abs($off) <= 35 || ![dict exists $registers $name]} {
      continue
    }
    if {[regexp {^(port_clock_\d+|clknet_.*_port_clk)$} $leaf]} {
      set tree clk_regs
    } elseif {![regexp {^clknet_leaf_\d+_(.+)$} $leaf -> tree]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set best $leaf
    set best_off $off
    dict for {candidate latencies} $leaves {
      if {![regexp {^clknet_leaf_\d+_(.+)$} $candidate -> candidate_tree] || $candidate_tree ne $tree} {
        continue
      }
      set driver [[dict get $leaf_nets $candidate] getFirstOutput]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        continue
      }
      set candidate_off [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $mean}]
      if {abs($candidate_off) < abs($best_off)} {
        set best $candidate
        set best_off $candidate_off
      }
    }
    if {$best ne $leaf} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [dict get $leaf_nets $best]
      puts [format "port register %s from %s (%+.1f ps) to %s (%+.1f ps)" $name $leaf $off $best $best_off]
    } else {
      puts [format "port register %s stays on %s (%+.1f ps), no leaf nearer the mean within reach" $name $leaf $off]
    }
  }
}
estimate_parasitics -placement

# TREE REPORT
report_cts
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_port_registers
report_tns -max
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup at SS, then hold at SS, TT and FF together with a margin above the
# 8 ps of hold uncertainty, which leaves room for the change from estimated
# to extracted wires. Setup is repaired to a margin of 15 ps: the netlist
# with the RTL's register names left the search unit's tag to peak_level
# paths at +3.0 ps after global route and +1.1 ps at sign-off when they were
# repaired to zero, which left the ECO rounds nothing to lose (-3.3 and
# -4.0 ps at SS after them).
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10

# The delay cells are barred from synthesis with the other *xp* cells. Hold
# repair may use them, which takes far fewer cells than plain buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage cts

# TIMING AFTER THE TREE
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_port_registers
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > build/flow/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> build/flow/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
