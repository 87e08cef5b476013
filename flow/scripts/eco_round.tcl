source flow/scripts/corners.tcl
source flow/scripts/scan_trace.tcl
source flow/scripts/eco_nets.tcl
set ::clock_tree_built 1

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set prefix $::env(ECO_PREFIX)
# ECO_ROUTE=0 stops before routing, for a trial on a placed copy.
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
source $::env(ECO_PLAN)

# START DATABASE
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners slow typical fast
foreach lib $::env(BSE_SLOW_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner typical [string map {_SS_ _TT_} $lib]
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $start
read_sdc constraints/bse_func.sdc
free_test_pins
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(BSE_DONT_USE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

remove_fillers
set before {}
set instances {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
puts "eco: start $start, [dict size $before] cells"

# NEW NETS
foreach name $plan_nets {
  if {[$block findNet $name] ne "NULL" || [dict exists $instances $name]} {
    error "$name exists in $start already"
  }
  odb::dbNet_create $block $name
}

set added {}
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# A constant gets a tie cell of its own beside the pin it drives.
set ties 0
proc plan_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
    }
    pin {
      if {![dict exists $::instances $name]} {
        error "plan names $name, which is not in the database"
      }
      set iterm [[dict get $::instances $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set net [$iterm getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    constant {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [master $master] ${::prefix}_tie[incr ::ties]]
      set net [odb::dbNet_create $::block ${::prefix}_tn$::ties]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::added $tie
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# OLD NETS TAKEN OVER
# The slack of the loads that each old net already drives, on placement
# parasitics, so that a net whose paths the new loads slow down can be
# found after placement.
estimate_parasitics -placement
proc load_slack {net skip} {
  set worst inf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $skip [[$iterm getInst] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set taken {}
set references {}
foreach record [concat $plan_registers $plan_gates] {
  foreach {pin reference} [lindex $record end] {
    lappend references $reference
  }
}
foreach record $plan_ends {
  lappend references [lindex $record 2]
}
foreach reference [lsort -unique $references] {
  if {[lindex $reference 0] in {pin port}} {
    set net [plan_net $reference]
    dict set taken [$net getName] [load_slack $net {}]
  }
}

# NEW REGISTERS
# The database's flip-flops are the scan twins of the synthesized ones
# (scan.tcl), so each new register becomes SDFH of the same drive and Vt.
# Clock and scan pins are connected once it is placed.
proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries of the database"
  }
  return $master
}

set registers {}
foreach record $plan_registers {
  lassign $record name master clock inversions output pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "new register $name is a $master, which has no scan twin"
  }
  if {$inversions} {
    error "new register $name has an inverted clock"
  }
  set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm QN] connect [$block findNet $output]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend added $inst
  lappend registers [list $inst $clock]
  dict set instances $name $inst
}

# NEW GATES
foreach record $plan_gates {
  lassign $record name master pins
  set inst [odb::dbInst_create $block [master $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend added $inst
}

# CHANGED END POINTS
set queue {}
foreach record $plan_ends {
  lassign $record name pin reference
  set iterm [[dict get $instances $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $reference]
  if {$old ne "NULL"} {
    lappend queue [$old getName]
    touch $old
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: [llength $plan_ends] end points rewired, [llength $registers] registers and [llength $plan_gates] gates added, $ties tie cells"

# DEAD CONES
# Every cell of the old cones that now drives nothing is removed, repair
# and hold buffers included, back to the registers, macros and clock gates.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set driver [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {[llength [lmap output $outputs {if {![loaded $output]} continue; set output}]]} {
    continue
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  dict unset instances [string map {\\ {}} [$driver getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
set buffers [llength [lmap item $removed {if {![regexp {^(BUF|HB)} [lindex $item 1]]} continue; set item}]]
puts "eco: [llength $removed] cells of the old cones removed, $buffers of them buffers"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells on its nets, and
# cells that meet only new cells follow in later passes.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [centre $neighbour] item_x item_y
          incr x $item_x
          incr y $item_y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# LEGALIZATION
# Every cell of the start database is locked, so that only the new cells
# move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# CLOCKS OF NEW REGISTERS
# A new register joins the nearest leaf net of its own clock gate's tree,
# or of the free clk tree outside the port registers' subtree, at most four
# new registers on one leaf.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A" && [$inst getName] ne "port_clock_root"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} $master]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

set joined {}
foreach item $registers {
  lassign $item inst clock
  lassign $clock kind name
  if {$kind eq "gate"} {
    set root [[[dict get $instances $name] findITerm GCLK] getNet]
  } elseif {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } else {
    error "[$inst getName] has the clock $clock"
  }
  lassign [centre $inst] x y
  set best {}
  foreach leaf [leaf_nets $root] {
    if {[dict exists $joined [$leaf getName]] && [dict get $joined [$leaf getName]] >= 4} {
      continue
    }
    lassign [centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq {}} {
    error "no clock leaf for [$inst getName] under $clock"
  }
  lassign $best distance leaf
  [$inst findITerm CLK] connect $leaf
  dict incr joined [$leaf getName]
  touch $leaf
  puts [format "eco: %-40s clock %-28s %6.1f um from its driver" [$inst getName] [$leaf getName] [expr {double($distance) / $dbu}]]
}

# SCAN CHAINS
# A new register goes into the chain of its clock beside the nearest chained
# flip-flop on its own clock leaf, or the nearest one on its clock where the
# leaf has none on a chain, between that flip-flop and the next one, and
# takes the scan enable from that flip-flop's SE net. A neighbour on another
# leaf of another gate's tree left hold misses of up to 46 ps at FF on the
# new links.
set chains [scan_trace_chains $block]
if {[info exists ::env(ECO_SCAN_ORDER)]} {
  scan_write_report $chains $out/start_scan_chains.txt $out/start_scan_order.txt
  if {[exec cat $out/start_scan_order.txt] ne [exec cat $::env(ECO_SCAN_ORDER)]} {
    error "the chains of $start differ from $::env(ECO_SCAN_ORDER)"
  }
}
set link_pins {}
foreach item $registers {
  lassign $item inst
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [centre $inst] x y
  set best {}
  foreach chain $chains {
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    foreach flop [lrange [dict get $chain flops] 0 end-1] {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {[[$flop findITerm CLK] getNet] ne $leaf} {
        set distance [expr {$distance + 1000000 * $dbu}]
      }
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $flop [dict get $chain index]]
      }
    }
  }
  if {$best eq {}} {
    error "no chain on $clock for [$inst getName]"
  }
  lassign $best distance flop index
  set targets [scan_targets [[$flop findITerm QN] getNet]]
  if {[llength $targets] != 1} {
    error "the chain after [$flop getName] forks"
  }
  set successor [lindex $targets 0 0]
  set link [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $link
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  touch $link
  touch [[$flop findITerm SE] getNet]
  lappend link_pins [$inst findITerm SI] $successor
  set same [expr {[[$flop findITerm CLK] getNet] eq $leaf ? "same leaf" : "other leaf"}]
  puts [format "eco: %-40s chain %2d after %s (%s)" [$inst getName] $index [$flop getName] $same]
  set chains [scan_trace_chains $block]
}
set chains [scan_trace_chains $block]
scan_write_report $chains $out/scan_chains.txt $out/scan_order.txt

# SHARED NETS
# An old net whose own loads now miss setup, and did better before the new
# loads came, drives the new loads through a buffer of its own.
estimate_parasitics -placement
set new_cells {}
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set split 0
dict for {name earlier} $taken {
  set net [$block findNet $name]
  set now [load_slack $net $new_cells]
  if {$now >= 0 || $now >= $earlier} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $new_cells [[$iterm getInst] getName]]} continue
    set iterm
  }]
  set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] ${prefix}_b[incr split]]
  set output [odb::dbNet_create $block ${prefix}_bn$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] item_x item_y
    incr x $item_x
    incr y $item_y
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $output
  puts [format "eco: %-40s %d new loads moved behind %s (old loads %s, were %s)" $name [llength $loads] [$buffer getName] $now $earlier]
}
if {$split} {
  legalize
}

# TIMING OF THE NEW LOGIC
# Placement parasitics for every net, since the new nets have no wires yet.
# The changed end points and the new registers are judged at SS for setup
# and at FF for hold.
set end_pins {}
foreach record $plan_ends {
  lassign $record name pin
  lappend end_pins [get_pins "[[dict get $instances $name] getName]/[string map {[ \\[ ] \\]} $pin]"]
}
foreach item $registers {
  lappend end_pins [get_pins "[[lindex $item 0] getName]/D"]
}
proc new_logic_slack {} {
  estimate_parasitics -placement
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set paths [find_timing_paths -to $::end_pins -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1]
  set ends_setup inf
  foreach path $paths {
    set ends_setup [expr {min($ends_setup, [$path slack])}]
  }
  set paths [find_timing_paths -to $::end_pins -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1]
  set ends_hold inf
  foreach path $paths {
    set ends_hold [expr {min($ends_hold, [$path slack])}]
  }
  puts [format "eco: changed end points setup %+.1f ps (SS), hold %+.1f ps (FF); whole block setup %+.1f ps, hold %+.1f ps" \
    [expr {$ends_setup * 1e12}] [expr {$ends_hold * 1e12}] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $ends_setup $ends_hold]
}
lassign [new_logic_slack] ends_setup ends_hold
report_checks -to $end_pins -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/round_paths_placed.txt
write_db $out/placed.odb

# REPAIR OF THE NEW LOGIC
# Every cell of the start database is set dont_touch and released
# afterwards. The resizer stops with an error on any move that would
# reconnect a pin of such a cell, so only Vt swaps and upsizing, which touch
# the new gates alone, are allowed. The extracted wires of ECO 1 came out
# 15 ps slower than the placement estimate on the half step's path, so the
# new logic is repaired to a margin of 30 ps. Where that is not enough, the
# old cells on the paths into the changed end points may take a faster Vt,
# which keeps their footprint and place.
set margin 30
proc hold_old {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}
hold_old 1
if {$ends_setup < $margin * 1e-12} {
  repair_timing -setup -sequence vt_swap,sizeup -setup_margin $margin -max_passes 10
  lassign [new_logic_slack] ends_setup ends_hold
}
if {$ends_setup < $margin * 1e-12} {
  set released 0
  foreach path [find_timing_paths -to $end_pins -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 10 -slack_max $margin] {
    # Pins run from the end point back to the launching register.
    foreach pin [lrange [[$path path] pins] 1 end] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        break
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        break
      }
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
      }
    }
  }
  puts "eco: $released old cells on the paths into the changed end points may swap Vt"
  repair_timing -setup -sequence vt_swap -setup_margin $margin -max_passes 10
}
hold_old 0
legalize

# HOLD ON THE NEW SCAN LINKS
# The resizer's hold repair would also take the base's own misses, whose
# cells it may not touch, so a link pin that misses hold at FF by the
# placement estimate gets hold buffers of its own, one more in each pass.
set hold_margin 15e-12
set holds 0
for {set pass 0} {$pass < 4 && [llength $link_pins]} {incr pass} {
  estimate_parasitics -placement
  set short {}
  foreach iterm $link_pins {
    set pin [get_pins "[[$iterm getInst] getName]/SI"]
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] && [[lindex $paths 0] slack] < $hold_margin} {
      lappend short [list $iterm [[lindex $paths 0] slack]]
    }
  }
  if {![llength $short]} {
    break
  }
  foreach item $short {
    lassign $item iterm slack
    set buffer [odb::dbInst_create $block [master HB4xp67_ASAP7_75t_L] ${prefix}_h[incr holds]]
    set output [odb::dbNet_create $block ${prefix}_hn$holds]
    set net [$iterm getNet]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    lassign [centre [$iterm getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    touch $net
    touch $output
    puts [format "eco: %-40s hold %+.1f ps at FF, buffer %s" [[$iterm getInst] getName] [expr {$slack * 1e12}] [$buffer getName]]
  }
  legalize
}
set added_after_repair {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added_after_repair $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
lassign [new_logic_slack] ends_setup ends_hold
check_placement -verbose

# CHANGES
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set file [open $out/round_changes.txt w]
puts $file "cells_added [llength $added_after_repair]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_moved $moved"
puts $file "cells_resized $resized"
puts $file "nets_touched [dict size $touched]"
foreach inst $added_after_repair {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $file "removed [lindex $item 0] [lindex $item 1]"
}
close $file
puts "eco: [llength $added_after_repair] cells added, [llength $removed] removed, $moved moved, $resized resized, [dict size $touched] nets touched"

if {!$route} {
  write_db $out/round.odb
  puts "eco: routing left out (ECO_ROUTE=0), [expr {[clock seconds] - $started}] s"
  exit
}

# WIRES OVER NEW CELLS
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set inst
}]
set crossing 0
foreach net [eco_crossing_nets $block $new_cells $touched] {
  touch $net
  incr crossing
}
puts "eco: $crossing more nets cross the new cells on M1 to M3"

# UNROUTED NETS
# The wires of every net whose pins changed are removed. eco_route.tcl
# routes those nets with the others held in place.
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set file [open $out/round_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: wires of $rerouted nets removed, [dict size $touched] nets to route"
write_db $out/patched.odb
write_def $out/patched.def
puts "eco: round took [expr {[clock seconds] - $started}] s"
