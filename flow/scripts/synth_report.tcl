source flow/scripts/load.tcl
load_stage synth

# CELL COUNT
set total 0
set buffers 0
set ties 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr total
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  } elseif {[regexp {^TIE} $master]} {
    incr ties
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    incr flops
  }
}
puts "cells $total, buffers $buffers, ties $ties, logic [expr {$total - $buffers - $ties}], flip-flops $flops"
report_design_area

# TIMING AT SS
check_setup -verbose -unconstrained_endpoints -no_clock
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > build/flow/synth_paths.txt
report_checks -path_delay max -group_path_count 1
