source flow/scripts/load.tcl
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Timing-driven, with net weights set at two overflows only. Each reweight
# rebuffers the whole netlist, and the default six took over 20 minutes.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -timing_driven -timing_driven_net_reweight_overflow {60 30}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, whose nets
# reach every macro's write mask and every reset synchronizer. Each load gets
# a tie cell of its own, placed beside it and legalized with the rest.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# SCAN STITCHING
# Each scan flip-flop belongs to the clock port that its clock pin traces
# back to, through clock gates and buffers. The clk flip-flops are cut into
# vertical strips of equal count, one chain a strip, and each chain runs
# north to south in 5 um bands, alternating direction from band to band.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set cell [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set ports {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $ports $net]} {
    dict set ports $net [clock_port $net]
  }
  dict lappend flops [dict get $ports $net] $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [location $inst] 0]}]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CLK)} {incr chain} {
  set first [expr {$chain * $count / $::env(SCAN_CHAINS_CLK)}]
  set last [expr {($chain + 1) * $count / $::env(SCAN_CHAINS_CLK) - 1}]
  lappend chains [lmap item [lrange $clk_flops $first $last] {lindex $item 0}]
}
lappend chains [dict get $flops reg_clk]

set band [expr {5 * $dbu}]
set index 0
foreach members $chains {
  set ordered {}
  foreach inst $members {
    lassign [location $inst] x y
    set row [expr {-($y / $band)}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set input [$block findBTerm "scan_in\[$index\]"]
  set source [$input getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $source
  }
  foreach item $ordered {
    set inst [lindex $item 0]
    odb::dbITerm_connect [$inst findITerm SI] $source
    set source [[$inst findITerm QN] getNet]
  }

  # The scan output leaves its tie cell for the last flip-flop of the chain.
  set output [$block findBTerm "scan_out\[$index\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect $source
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
  puts "chain $index: [llength $ordered] flip-flops"
  incr index
}

# CONSTRAINT CHECK
# With the chains stitched, the flow stops on an unconstrained endpoint, an
# unclocked register or a loop.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > build/flow/check_setup.txt
if {[file size build/flow/check_setup.txt] > 0} {
  puts [read [open build/flow/check_setup.txt]]
  error "check_setup found unconstrained or unclocked points"
}

save_stage gplace
