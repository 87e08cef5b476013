source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
proc root_of {inst} {
  # up through the tree buffers to a clock gate, port_clock_root or the port
  set depth 0
  while 1 {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return [list "?[[$inst getMaster] getName]" $depth] }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "?unconnected" $depth] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list [$net getName] $depth] }
    set dinst [$driver getInst]
    set master [[$dinst getMaster] getName]
    incr depth
    if {[string match ICG* $master] || [$dinst getName] eq "port_clock_root"} { return [list [$dinst getName] $depth] }
    set inst $dinst
  }
}
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  if {$clock ne "clk"} continue
  dict for {pin corners} $pins {
    set lat [expr {[dict get $corners slow] * 1e12}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    lassign [root_of $inst] root depth
    dict lappend groups $root [list $lat $depth]
  }
}
set rows {}
dict for {root items} $groups {
  set lats [lmap i $items {lindex $i 0}]
  set depths [lmap i $items {lindex $i 1}]
  lappend rows [list $root [llength $lats] [tcl::mathfunc::min {*}$lats] [tcl::mathfunc::max {*}$lats] [expr {[tcl::mathop::+ {*}$lats]/[llength $lats]}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
foreach r [lsort -real -index 4 $rows] {
  puts [format "%-55s %5d  %6.1f %6.1f mean %6.1f spread %5.1f depth %d-%d" {*}[lrange $r 0 1] {*}[lrange $r 2 4] [expr {[lindex $r 3]-[lindex $r 2]}] {*}[lrange $r 5 6]]
}
