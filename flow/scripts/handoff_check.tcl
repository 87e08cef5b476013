# Plain OpenSTA, without the layout and without the sign-off installation,
# reads the hand-off constraints against the kit's Liberty, the hand-off
# netlist and SPEF.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side [dict get {ss max ff min} $corner]
set out $::env(HANDOFF_DIR)

# STANDALONE
# No script sourced, no variable set or read, no reference pin, and every
# port delay a plain number. Names in braces may hold a dollar sign.
set file [open $out/bse_$mode.sdc]
set text [read $file]
close $file
set faults {}
set delays 0
foreach line [split $text \n] {
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[regexp {^\s*(source|set|proc|if|foreach|namespace)\s} $line] || [regexp {reference_pin|clock_arrival|mean_arrival|\$|\[expr} $bare]} {
    lappend faults $line
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {![regexp {^set_(input|output)_delay -?[0-9]+\.[0-9]+ -clock \[get_clocks \{\w+\}\] -(min|max) } $line]} {
      lappend faults $line
    }
  }
}
if {![regexp -line {^set_driving_cell } $text]} {
  lappend faults "no set_driving_cell"
}
puts [format "bse_%s.sdc: %d port delays, %d lines that do not stand alone" $mode $delays [llength $faults]]
foreach fault [lrange $faults 0 9] {
  puts "does not stand alone: $fault"
}
if {!$delays || [llength $faults]} {
  puts "FAIL handoff constraints $mode $corner"
  exit 1
}

# LIBRARIES, NETLIST AND PARASITICS
suppress_msg 1212
foreach lib $::env(BSE_SLOW_LIBS) {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_verilog $out/bse.v
link_design bse
read_spef $out/bse_$corner.spef

# CONSTRAINTS
# Every warning while reading them is a fault, since it names an object or
# an option that the netlist does not have.
sta::redirect_string_begin
set read_failed [catch {read_sdc $out/bse_$mode.sdc} read_error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
  puts "Error: $read_error"
}
set warnings [llength [regexp -all -line -inline {^(Warning|Error).*$} $messages]]
report_worst_slack -max
report_worst_slack -min

# PORT SLACK
# Each port must take the slack that the session with the reference pins
# gave it: the setup slack at SS, where the -max delays were resolved, and
# the hold slack at FF, where the -min delays were.
set file [open $out/reports/ports_${mode}_$corner.txt]
set expected [split [string trim [read $file]] \n]
close $file
set checked 0
set worst_difference 0.0
set misses {}
foreach line $expected {
  lassign $line name slack_max slack_min
  set want [set slack_$side]
  set got [get_property [get_ports $name] slack_$side]
  if {$got ne $want} {
    if {[string is double -strict $want] && [string is double -strict $got] && ![string match -nocase *inf* $got$want]} {
      set difference [expr {abs($got - $want)}]
      set worst_difference [expr {max($worst_difference, $difference)}]
      if {$difference > 0.01} {
        lappend misses "$name $got against $want"
      }
    } else {
      lappend misses "$name $got against $want"
    }
  }
  incr checked
}
puts [format "ports %d, %s slack as with the reference pins within %.4f ps, %d differ" \
  $checked $side $worst_difference [llength $misses]]
foreach miss [lrange $misses 0 19] {
  puts "differs: $miss"
}

# TIMING MODEL
# Its pins must be the netlist's ports, bit for bit.
set library bse_${mode}_$corner
read_liberty $out/$library.lib
set model_pins [lmap pin [get_lib_pins $library/bse/*] {get_name $pin}]
set missing {}
foreach port [get_ports *] {
  if {[get_name $port] ni $model_pins} {
    lappend missing [get_name $port]
  }
}
set bits [llength [lsearch -all $model_pins {*\[*}]]
set port_bits [llength [lsearch -all [lmap port [get_ports *] {get_name $port}] {*\[*}]]
puts [format "model %s: %d pins, %d netlist ports missing, %d bus bits against %d" \
  $library [llength $model_pins] [llength $missing] $bits $port_bits]

if {$read_failed || $warnings || $checked == 0 || [llength $misses] || [llength $missing] || $bits != $port_bits} {
  puts "FAIL handoff constraints $mode $corner"
  exit 1
}
puts "PASS handoff constraints $mode $corner"
