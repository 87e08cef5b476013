# Clock insertion delay and port-register skew of clk and reg_clk at SS, TT
# and FF, one session a corner, on the clock-tree or final database with the
# functional constraints. Arrivals are the mean of early and late at each
# register's active clock pin (macros left out), as the constraints' port
# budgets count them. A port register takes its D from an input port or
# drives an output port through logic alone; it must lie within 5% of the
# period or 30 ps, whichever is larger, of the clock's mean arrival over all
# registers. Seen to fail on a trial tree built with the tree builder's
# defaults, whose clk port registers lie up to 124 ps from the mean at SS.

suppress_message STA 1212

set limit_share 0.05
set limit_floor 30.0

# The flow's latest database unless one is named.
if {![info exists ::env(CHECK_DB)]} {
  foreach stage {final droute route groute cts} {
    if {[file exists build/flow/$stage.odb]} {
      set ::env(CHECK_DB) build/flow/$stage.odb
      break
    }
  }
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL clock_skew: no database found (CHECK_DB)"
  exit 1
}

# CORNERS
# Without a corner named, the script runs itself once for each corner and
# sums up.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  set figures {}
  foreach corner {SS TT FF} {
    set ::env(CHECK_CORNER) $corner
    catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] < /dev/null 2>@1} output
    puts [join [lsearch -all -inline -regexp [split $output \n] {^(SS|TT|FF|CORNER) }] \n]
    if {![regexp -line {^CORNER \w+ (PASS|FAIL) (.*)$} $output -> verdict worst]} {
      puts $output
      puts "FAIL clock_skew: no result at $corner"
      exit 1
    }
    lappend figures "$corner $worst"
    if {$verdict eq "FAIL"} {
      set failed 1
    }
  }
  if {$failed} {
    puts "FAIL clock_skew: a port register is off the mean arrival by more than its limit ([join $figures {; }])"
    exit 1
  }
  puts "PASS clock_skew: port registers within their limit of the mean arrival ([join $figures {; }])"
  exit 0
}

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach library [glob $library_folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $library_folder/$macro.lib
}
read_db $database

# PARASITICS
# Extracted when the database is routed, else estimated from placement with
# clock wires at M5's resistance. extract_parasitics alone leaves the timer
# without wires, so the extraction is read back as SPEF: the flow's own,
# written beside the database, when it is newer than the database.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $database].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    file mkdir build/checks
    set spef build/checks/clock_skew_[file rootname [file tail $database]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/bse_func.sdc
if {$routed} {
  read_spef $spef
  puts "parasitics from $spef"
}
set_propagated_clock [all_clocks]

# PORT REGISTERS
set port_pins {}
set inputs [all_inputs -no_clocks]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_check]} {
    dict set port_pins [get_full_name [[$path_end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins [get_full_name $pin] 1
}

# ARRIVALS
set worst {}
set verdict PASS
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set all {}
  set at_ports {}
  dict for {pin corners} $pins {
    set arrival [expr {1e12 * [lindex [dict values $corners] 0]}]
    lappend all $arrival
    if {[dict exists $port_pins [get_full_name $pin]]} {
      lappend at_ports [list $arrival [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set period [expr {1e12 * [[sta::find_clock $clock] period]}]
  set limit [expr {max($limit_share * $period, $limit_floor)}]
  puts [format "%s %s: %d registers, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $corner $clock [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  if {![llength $at_ports]} {
    puts "$corner $clock: no port register"
    continue
  }
  set port_arrivals [lmap item $at_ports {lindex $item 0}]
  set farthest [lindex [lsort -real -decreasing -index 0 [lmap item $at_ports {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
  lassign $farthest offset pin
  puts [format "%s %s: %d port registers, arrival min %.1f mean %.1f max %.1f ps, farthest %s at %.1f ps from the mean, limit %.1f ps" \
    $corner $clock [llength $at_ports] [tcl::mathfunc::min {*}$port_arrivals] \
    [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}] [tcl::mathfunc::max {*}$port_arrivals] \
    $pin $offset $limit]
  if {$offset > $limit} {
    set verdict FAIL
  }
  lappend worst [format "%s %.1f of %.1f ps" $clock $offset $limit]
}
if {![llength $worst]} {
  set verdict FAIL
  lappend worst "no port register with a clock arrival"
}
puts "CORNER $corner $verdict [join $worst {, }]"
