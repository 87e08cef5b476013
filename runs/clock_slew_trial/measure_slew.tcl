source flow/scripts/load.tcl

# TYPICAL VIEWS
# The TT view of each standard-cell library lies beside its SS view. The
# macros have a typical view only.
suppress_message STA 1212
suppress_message STA 1140
foreach lib $::env(BSE_SLOW_LIBS) {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(SLEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/bse_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A database after the tree is estimated from placement with clock wires on
# M5, as in the tree stage. A global-route database is estimated from its
# route guides, and "route" first routes a database that has none, with the
# global route stage's layer settings. The estimate comes after the last
# read_sdc, because placement parasitics estimated before it were lost.
set parasitics placement
if {[info exists ::env(SLEW_PARASITICS)]} {
  set parasitics $::env(SLEW_PARASITICS)
}
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  if {$parasitics eq "route"} {
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
    global_route -congestion_iterations 50
  }
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macros' Liberty gives slew between 20% and 80%, the cells' between 10%
# and 90%, and each pin is reported in its own library's terms, so a macro
# pin reads 0.75 of the same edge at a cell pin.
proc slew_ps {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc db_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Half perimeter of the pins' bounding box, in um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return 0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $::dbu}]
}

# CLOCK PINS
# Register clock pins, both clock pins of each macro, and the clock gates
# apart.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin register]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "name=~*clk"] {
  dict set sinks [get_full_name $pin] [list $pin macro]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "name==CLK"] {
  dict set sinks [get_full_name $pin] [list $pin gate]
}

# SLEW BY DRIVING NET
set nets {}
set counts {}
dict for {name item} $sinks {
  lassign $item pin kind
  set slew [slew_ps $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend nets $net [list $slew $kind $name]
  foreach limit {50 55 60} {
    if {$slew > $limit} {
      dict incr counts $kind,$limit
    }
  }
  if {![dict exists $counts $kind,worst] || $slew > [lindex [dict get $counts $kind,worst] 0]} {
    dict set counts $kind,worst [list $slew $name]
  }
  dict incr counts $kind,all
}

puts "SUMMARY [file tail $::env(SLEW_DB)] $parasitics TT"
foreach kind {register macro gate} {
  set above {}
  foreach limit {50 55 60} {
    lappend above [expr {[dict exists $counts $kind,$limit] ? [dict get $counts $kind,$limit] : 0}]
  }
  lassign [dict get $counts $kind,worst] worst worst_pin
  puts [format "%-8s pins %5d  above 50 ps %4d  above 55 ps %4d  above 60 ps %4d  worst %6.1f ps (%s)" \
    $kind [dict get $counts $kind,all] {*}$above $worst $worst_pin]
}

# OFFENDERS
# A net is cell-dominated when its driver's own output slew makes up most of
# the slew at its worst pin, and wire-dominated otherwise.
set threshold 50
if {[info exists ::env(SLEW_THRESHOLD)]} {
  set threshold $::env(SLEW_THRESHOLD)
}
set rows {}
dict for {net items} $nets {
  set worst [lindex [lsort -real -decreasing -index 0 $items] 0]
  if {[lindex $worst 0] <= $threshold} {
    continue
  }
  set offenders 0
  set kinds {}
  foreach item $items {
    if {[lindex $item 0] > $threshold} {
      incr offenders
      dict incr kinds [lindex $item 1]
    }
  }
  set drivers [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  set driver [lindex $drivers 0]
  set driver_slew [slew_ps $driver]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  set odb_net [db_net $net]
  set fanout [expr {[llength [$odb_net getITerms]] - 1}]
  set span [net_span $odb_net]
  set cause [expr {$driver_slew >= 0.75 * [lindex $worst 0] ? "cell" : "wire"}]
  lappend rows [list [lindex $worst 0] $net $driver_cell $driver_slew $fanout $span $offenders $kinds $cause]
}
puts "OFFENDERS by driving net, pins above $threshold ps"
puts [format "%7s %7s %-9s %5s %7s %4s %-5s %-22s %s" worst driver cell fanout span pins cause kinds net]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row worst net cell driver_slew fanout span offenders kinds cause
  puts [format "%7.1f %7.1f %-9s %5d %7.1f %4d %-5s %-22s %s" $worst $driver_slew [string map {_ASAP7_75t ""} $cell] $fanout $span $offenders $cause $kinds $net]
}

# PIN LIST
if {[info exists ::env(SLEW_PINS)]} {
  set handle [open $::env(SLEW_PINS) w]
  dict for {net items} $nets {
    foreach item $items {
      puts $handle [format "%7.1f %-8s %-45s %s" {*}$item $net]
    }
  }
  close $handle
}
