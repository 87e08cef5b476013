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
