source flow/scripts/load.tcl
load_stage gplace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT REPAIR
# Port buffers, then slew, capacitance and fanout, then setup at SS with the
# derates and the uncertainty of the constraints. Hold waits for the clock
# tree.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
save_stage resized

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage place
write_def build/flow/place.def

# TIMING AT SS
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} > build/flow/place_paths.txt
report_checks -path_delay max -from [get_ports ch_tune_ready] -format full_clock_expanded >> build/flow/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CHANNEL DENSITY
# The cell area in each pin channel, over the area of the strip. A channel
# is the strip of the configured width on the pin side of a macro, and a
# facing pair shares one. The strip includes the keep-out ring, so a full
# channel reads below 1.
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {round($::env(PIN_CHANNEL) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
  } else {
    set left [expr {[$box xMin] - $width}]
  }
  dict set channels [list $left [$box yMin] [expr {$left + $width}] [$box yMax]] [$inst getName]
}
set cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set inst
}]
puts "channel (x y um)              cell area um2   density"
dict for {channel name} $channels {
  lassign $channel left bottom right top
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set area [expr {$area + [$box getDX] * [$box getDY]}]
    }
  }
  set density [expr {$area / (double($right - $left) * ($top - $bottom))}]
  puts [format "%6.1f %6.1f %-16s %10.1f %9.2f" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [lindex [split $name .] end-1] [expr {$area / double($dbu * $dbu)}] $density]
}

# CONGESTION
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file build/flow/place_congestion.rpt
