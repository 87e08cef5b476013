# Each timing model is written in a session of its own with one corner and
# one mode loaded. With several corners in one session, the fast model takes
# the slow clock-to-output, which hides hold misses at the top level.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_tag [string toupper $corner]
set out $::env(HANDOFF_DIR)
set reports $out/reports

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::env(BSE_SLOW_LIBS) {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# MODEL CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, the
# clock's too, so the model is written from a copy without it.
set file [open constraints/bse_$mode.sdc]
set constraints [read $file]
close $file
set drivers [regexp -all -line -inline {^set_driving_cell .*$} $constraints]
if {![llength $drivers]} {
  error "constraints/bse_$mode.sdc sets no driving cell"
}
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set file [open $reports/model_$mode.sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $reports/model_$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, so in shift mode the gated registers would lose their clock and the
# scan pins of their chains every arc. For the model alone, scan_en is held
# at the scan flip-flops' own enables and left free at the clock gates.
set scan_enables {}
if {$mode eq "shift"} {
  foreach pin [get_pins */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}
report_worst_slack -max
report_worst_slack -min
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bse_${mode}_$corner -cell_name bse $out/bse_${mode}_$corner.lib
unset_clock_latency -source [all_clocks]
if {[llength $scan_enables]} {
  unset_case_analysis $scan_enables
  set_case_analysis 1 [get_ports scan_en]
}

# HAND-OFF CONSTRAINTS
# From here on the session times the block with the mode's own constraints
# and the driving cells back on the inputs.
foreach line $drivers {
  uplevel #0 $line
}
report_worst_slack -max
report_worst_slack -min

# Clock latency at this corner, midway between early and late, over the
# registers that the port budgets count from.
set latency [open $reports/clocks_${mode}_$corner.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set all [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e12}}]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $latency [format "%s %s %s registers %d latency %.1f to %.1f mean %.1f ps" $mode $corner $clock \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
}

# Worst slack through every data port, as the constraints with reference
# pins give it. The check of the written constraints compares against it.
set ports [open $reports/ports_${mode}_$corner.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $ports [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $ports

# An input or output delay against a reference pin counts from the clock's
# arrival at that pin, the late one for -max and the early one for -min.
# The arrival is added into the delay (taken off for an output), so that the
# constraints need no layout and no helper. Each written line must carry one
# of -min or -max and a rising clock edge.
write_sdc -no_timestamp $reports/raw_${mode}_$corner.sdc
set file [open $reports/raw_${mode}_$corner.sdc]
set lines [split [read $file] \n]
close $file

set resolved {}
set references {}
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend resolved $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay before pin after]} {
    error "unparsed reference pin line: $line"
  }
  set sides [regexp -all -inline -- {-min|-max} "$before $after"]
  if {[llength $sides] != 1 || [string match *-clock_fall* $line]} {
    error "reference pin line without one side or on a falling edge: $line"
  }
  set side [string range [lindex $sides 0] 1 end]
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no $side clock arrival at reference pin $pin"
  }
  dict set references "$pin $side" $arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  lappend resolved [format "%s %.4f %s %s" $command [expr {$delay + $sign * $arrival}] $before $after]
}
dict for {key arrival} $references {
  puts $latency [format "%s %s reference %s %s arrival %.2f ps" $mode $corner {*}$key $arrival]
}
close $latency

set file [open $reports/bse_${mode}_$corner.sdc w]
puts -nonewline $file [join $resolved \n]
close $file
