source flow/scripts/corners.tcl
source flow/scripts/eco_corners.tcl
set ::clock_tree_built 1

# JUDGEMENT OF AN ECO ROUND'S REPAIR
# The repair chooses its changes on estimated wires for the nets that it
# changed, and those nets are routed only afterwards: in the build of
# 5aca4a6, ECO 1's repair read +10.62 ps of setup at SS on its estimate,
# from +4.04 ps at its start, and sign-off read +0.8 on the routed layout.
# The repaired layout, routed, cleared and extracted, is timed here as the
# start was. It is dropped, and the start layout kept, when a figure that
# the repair is there to keep got worse and lies under its margin (setup
# under 10 ps, hold under 5 ps at any corner), or when it has more slew or
# capacitance misses than the start. ECO_JUDGE_DEF and ECO_JUDGE_SPEF name
# the repaired layout, ECO_JUDGE_BEFORE the start's figures written by
# eco.tcl, and ECO_JUDGE_OUT the file for the verdict.
load_def_corners $::env(ECO_JUDGE_DEF) $::env(ECO_JUDGE_SPEF)

set before {}
set file [open $::env(ECO_JUDGE_BEFORE)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "unparsed line in $::env(ECO_JUDGE_BEFORE): $line"
  }
  dict set before {*}$line
}
close $file
foreach key {setup hold slew_misses capacitance_misses setup_margin hold_margin} {
  if {![dict exists $before $key]} {
    error "$::env(ECO_JUDGE_BEFORE) gives no $key"
  }
}

set after [dict create \
  setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
  hold [expr {[sta::worst_slack_cmd min] * 1e12}] \
  slew_misses [sta::max_slew_violation_count] \
  capacitance_misses [sta::max_capacitance_violation_count]]

set faults {}
foreach {key margin} {setup setup_margin hold hold_margin} {
  set now [dict get $after $key]
  if {$now < [dict get $before $key] && $now < [dict get $before $margin]} {
    lappend faults [format "%s %+.2f ps, worse than the start's %+.2f and under the margin of %s ps" \
      $key $now [dict get $before $key] [dict get $before $margin]]
  }
}
foreach key {slew_misses capacitance_misses} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend faults "$key [dict get $after $key], the start had [dict get $before $key]"
  }
}

set verdict [expr {[llength $faults] ? "drop" : "keep"}]
set file [open $::env(ECO_JUDGE_OUT) w]
puts $file $verdict
puts $file [format "before: setup %+.2f ps, hold %+.2f ps, %d slew and %d capacitance misses" \
  [dict get $before setup] [dict get $before hold] [dict get $before slew_misses] [dict get $before capacitance_misses]]
puts $file [format "after: setup %+.2f ps, hold %+.2f ps, %d slew and %d capacitance misses" \
  [dict get $after setup] [dict get $after hold] [dict get $after slew_misses] [dict get $after capacitance_misses]]
foreach fault $faults {
  puts $file "worse: $fault"
}
close $file
puts "eco_judge: $verdict"
report_checks -path_delay max -scenes slow -format full_clock_expanded
