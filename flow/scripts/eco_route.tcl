set out $::env(ECO_OUT)

# SCRATCH SESSION
# A detailed route on the whole database takes up to 39 GB, however few
# nets changed, because the router rips up and routes every net again in
# its first pass. Here every routed net of the patched layout is made a
# special net, whose wires the router only avoids, so that it routes the
# changed nets alone. The session starts from the DEF, since the conversion
# crashes on a database read from an .odb, and its routing is spliced back
# into the patched DEF by eco_splice.py.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $out/patched.def

set block [ord::get_db_block]
set started [clock seconds]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set open [llength [lmap net [$block getNets] {if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue; set net}]]
puts "eco: $held routed nets held as special nets ($shapes shapes), $open nets to route, [expr {[clock seconds] - $started}] s"

# ROUTE
# Layers and adjustments as in the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
global_route -congestion_report_file $out/route_congestion.rpt -verbose
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_def $out/routed_nets.def
puts "eco: scratch route took [expr {[clock seconds] - $started}] s"
