# Accumulate slack: worst setup slack at SS, with the functional constraints
# and the extracted wires of the routed database, of the paths from the
# averager's bank read registers through the saturating add to the sum
# registers. The read registers are those in the fan-out of the bank macros'
# read data, and the sum registers those that drive their write data. The
# slack must be at least 150 ps, the margin kept for the rounding operand of
# ECO 1, and a database without such a path fails. CHECK_SLACK_LIMIT (ps)
# sets another limit. Seen to fail with a limit of 450 ps on the first
# pass's database (+433.84 ps), and on a copy of it with the read registers
# bypassed, where the read data reaches the sum registers directly. The
# paths from any start point were seen to fail with CHECK_ANY_LIMIT=10 on
# the ECO 2 database (+4.67 ps).

suppress_message STA 1212

set limit 150.0
if {[info exists ::env(CHECK_SLACK_LIMIT)]} {
  set limit $::env(CHECK_SLACK_LIMIT)
}

# The flow's latest routed database unless one is named.
if {![info exists ::env(CHECK_DB)]} {
  foreach stage {final droute} {
    if {[file exists build/flow/$stage.odb]} {
      set ::env(CHECK_DB) build/flow/$stage.odb
      break
    }
  }
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL accumulate_slack: no routed database found (CHECK_DB)"
  exit 1
}

set database $::env(CHECK_DB)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach library [glob $library_folder/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $library_folder/$macro.lib
}
read_db $database

# PARASITICS
# The flow's own SPEF beside the database when it is newer than the
# database, else a fresh extraction written to the checks folder and read
# back, since extract_parasitics alone leaves the timer without wires.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL accumulate_slack: $database is not routed"
  exit 1
}
file mkdir build/checks
set spef [file rootname $database].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  set spef build/checks/accumulate_[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}

set ::clock_tree_built 1
read_sdc constraints/bse_func.sdc
read_spef $spef
set_propagated_clock [all_clocks]
puts "database $database, parasitics from $spef"

# READ AND SUM REGISTERS
# A read register takes the bank's read data at its D pin. Scan inputs are
# left out, because the scan chains also run through this logic.
set banks [get_cells -quiet -filter "ref_name =~ fake*" u_average.*]
set launch {}
set capture {}
if {[llength $banks]} {
  set read_pins [get_pins -of_objects $banks -filter "direction == output"]
  set write_pins [get_pins -of_objects $banks -filter "lib_pin_name =~ wd_in*"]
  set read_inputs [lmap pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set pin
  }]
  if {[llength $read_inputs]} {
    set launch [get_cells -of_objects $read_inputs]
  }
  set capture [get_cells -quiet -of_objects [get_fanin -to $write_pins -startpoints_only -flat] -filter "ref_name !~ fake*"]
}
puts [format "%d bank macros, %d read registers, %d sum registers" [llength $banks] [llength $launch] [llength $capture]]
if {![llength $launch] || ![llength $capture]} {
  puts "FAIL accumulate_slack: no bank read register or no sum register found in $database"
  exit 1
}

set read_names [lmap cell $launch {get_full_name $cell}]
set unregistered [lmap cell $capture {
  if {[get_full_name $cell] ni $read_names} continue
  get_full_name $cell
}]
if {[llength $unregistered]} {
  puts "FAIL accumulate_slack: the bank read data reaches [llength $unregistered] sum registers without a read register, [lindex $unregistered 0] among them"
  exit 1
}

set sum_inputs [get_pins -of_objects $capture -filter "lib_pin_name == D"]
set paths [find_timing_paths -from $launch -to $sum_inputs -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  puts "FAIL accumulate_slack: no path from a bank read register to a sum register in $database"
  exit 1
}

# SLACK
# The path ends are read before report_checks, which frees them.
set worst {}
set below 0
foreach path_end $paths {
  set slack [expr {1e12 * [$path_end slack]}]
  if {$slack < $limit} {
    incr below
  }
  if {$worst eq {} || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  }
}
lassign $worst slack start end
report_checks -from $launch -to $sum_inputs -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout input_pins} > build/checks/accumulate_paths.txt

# ANY START POINT
# In the revisions the rounding operand of ECO 1 reaches the sum registers
# from the shift setting, not from the read registers, so every path into
# them must also keep CHECK_ANY_LIMIT (ps, default 0).
set any_limit 0.0
if {[info exists ::env(CHECK_ANY_LIMIT)]} {
  set any_limit $::env(CHECK_ANY_LIMIT)
}
set any_paths [find_timing_paths -to $sum_inputs -path_delay max -group_path_count 1 -endpoint_path_count 1]
set any_path [lindex $any_paths 0]
set any_slack [expr {1e12 * [$any_path slack]}]
set any_start [get_full_name [get_property $any_path startpoint]]
set any_end [get_full_name [$any_path pin]]

set figure [format "worst setup slack %+.2f ps at SS, limit %.0f ps, %d of %d sum register inputs below it, %s to %s; from any start point %+.2f ps, limit %.0f ps, %s to %s" \
  $slack $limit $below [llength $paths] $start $end $any_slack $any_limit $any_start $any_end]
if {$slack >= $limit && $any_slack >= $any_limit} {
  puts "PASS accumulate_slack: $figure"
} else {
  puts "FAIL accumulate_slack: $figure"
  exit 1
}
