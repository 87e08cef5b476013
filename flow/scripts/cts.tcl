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

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Each macro pin joins the leaf net below its own clock net, through tree
# buffers only, whose driver is nearest to the pin. A gate that clocks the
# macros alone got no tree, and its net takes the pins back as they were.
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

foreach pair $macro_pins {
  lassign $pair iterm root
  set pin_box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set best $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%-50s %-6s on %-40s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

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

# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival, and a register at a
# port may lie at most 5% of the period (50 ps on clk) from it. A port
# register more than 25 ps off moves to the leaf net of its own gate whose
# registers arrive nearest the mean, among the leaves driven within 40 um of
# it. Each register moved onto a leaf counts as 2 ps later, and a move must
# gain 10 ps. Two rounds, with the arrivals measured again in between.
# Nets further up a branch are no candidates: a few registers there slow
# down the whole branch below.
proc clock_gate_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set cell [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_port_registers {ports reach} {
  set leaf_latencies {}
  set register_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set latency [expr {[dict get $corners slow] * 1e12}]
    dict lappend leaf_latencies [$iterm getNet] $latency
    lappend register_pins [list $iterm $latency $pin]
  }
  set all [lmap item $register_pins {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set leaves {}
  dict for {net latencies} $leaf_latencies {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves [clock_gate_of $net] [list $net [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [$driver getInst]]
    }
  }

  set off_mean {}
  foreach item $register_pins {
    lassign $item iterm latency pin
    if {[dict exists $ports [get_name [$pin instance]]] && abs($latency - $mean) > 25} {
      lappend off_mean [list {*}$item [expr {abs($latency - $mean)}]]
    }
  }
  set added {}
  set moved 0
  foreach item [lsort -real -decreasing -index 3 $off_mean] {
    lassign $item iterm latency pin
    set candidates [dict get $leaves [clock_gate_of [$iterm getNet]]]

    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set best [$iterm getNet]
    set best_off [expr {abs($latency - $mean) - 10}]
    foreach candidate $candidates {
      lassign $candidate net net_latency driver
      lassign [centre $driver] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        continue
      }
      set count [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
      set off [expr {abs($net_latency + 2.0 * $count - $mean)}]
      if {$off < $best_off} {
        set best $net
        set best_off $off
      }
    }
    if {$best ne [$iterm getNet]} {
      puts [format "%-45s %6.1f ps off the mean, moves to %s (%5.1f)" [$inst getName] [expr {$latency - $mean}] [$best getName] $best_off]
      $iterm disconnect
      $iterm connect $best
      dict incr added $best
      incr moved
    }
  }
  return $moved
}

set ports [port_registers]
foreach round {1 2} {
  puts "port registers moved: [balance_port_registers $ports [expr {40 * $dbu}]]"
  estimate_parasitics -placement
}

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
# Setup at SS, then hold at FF with a margin above the 8 ps of hold
# uncertainty, which leaves room for the change from estimated to extracted
# wires.
repair_timing -setup -repair_tns 100 -max_passes 10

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
