# Each timing model is written in a session of its own with one corner and
# one mode loaded. With both corners in one session, the fast model takes
# the slow clock-to-output, which hides hold misses at the top level.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_tag [dict get {slow SS fast FF} $corner]
set handoff build/flow/handoff
file mkdir $handoff

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::env(BSE_SLOW_LIBS) {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
read_db build/flow/final.odb
read_spef build/flow/final.spef

# CONSTRAINTS
# The model is written from a copy of the constraints without the input
# driving cell, which write_timing_model would otherwise count into every
# arc, the clock's too.
set file [open constraints/bse_$mode.sdc]
set constraints [read $file]
close $file
set drivers [regexp -all -line -inline {^set_driving_cell .*$} $constraints]
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set file [open build/flow/views_$mode.sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc build/flow/views_$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bse_${mode}_$corner -cell_name bse $handoff/bse_${mode}_$corner.lib

# HAND-OFF CONSTRAINTS
# As the timer holds them after the tree, with the driving cell put back.
if {$corner eq "slow"} {
  unset_clock_latency -source [all_clocks]
  write_sdc -no_timestamp $handoff/bse_$mode.sdc
  set file [open $handoff/bse_$mode.sdc a]
  puts $file [join $drivers \n]
  close $file
}

# ABSTRACT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so both corners take the same
# parasitics.
if {$corner eq "slow" && $mode eq "func"} {
  # The M7 corridor blockages would become obstructions of the abstract and
  # close the corridors to the top-level buses. They are taken out of this
  # session's copy of the layout, which is not saved.
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $handoff/bse.lef
  file copy -force build/flow/final.v $handoff/bse.v
  file copy -force build/flow/final.spef $handoff/bse_slow.spef
  file copy -force build/flow/final.spef $handoff/bse_fast.spef
}
