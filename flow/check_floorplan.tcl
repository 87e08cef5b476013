set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/stages.mk"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/gplace.odb"}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# SETTINGS
set settings {}
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

set utilization [dict get $settings CORE_UTILIZATION]
verdict settings:utilization [expr {$utilization == 46}] "CORE_UTILIZATION $utilization, target 46"
set aspect [dict get $settings CORE_ASPECT_RATIO]
verdict settings:aspect [expr {abs($aspect - 0.5) < 0.01}] "CORE_ASPECT_RATIO $aspect, target 0.5 (2:1)"
set layers {M1 M2 M3 M4 M5 M6 M7}
set low [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]]
set high [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]]
verdict settings:layers [expr {$low >= 0 && $high == 6}] "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], target within M1 to M7 and up to M7"
set halo [dict get $settings MACRO_HALO]
verdict settings:halo [expr {$halo >= 2.0}] "MACRO_HALO $halo um, at least 2 um"
set chains_clk [dict get $settings SCAN_CHAINS_CLK]
set chains_reg [dict get $settings SCAN_CHAINS_REG_CLK]
verdict settings:chains [expr {$chains_clk == 16 && $chains_reg == 1}] "$chains_clk chains on clk, $chains_reg on reg_clk, target 16 and 1"

# START OF THE FLOORPLAN
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file dirname $placed_db]/floorplan.odb
set block [[$start_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set start [expr {100.0 * $used / $core_area}]
verdict floorplan:utilization [expr {abs($start - 46.0) < 1.0}] [format "%.1f%% of the core at the start, target 46%%" $start]
set ratio [expr {[$core dx] / double([$core dy])}]
verdict floorplan:outline [expr {$ratio > 1.9 && $ratio < 2.1}] [format "core %.1f x %.1f um, ratio %.2f, target 2:1" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $ratio]

# PLACED DESIGN
set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
set channel [expr {round([dict get $settings PIN_CHANNEL] * $dbu)}]
set halo_dbu [expr {round($halo * $dbu)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
verdict macros:count [expr {[llength $macros] == 18}] "[llength $macros] macros, target 18"

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# MACROS
# Each macro stands upright against the north or south core edge, inside the
# core, with its pin edge (west in R0, east in MY) facing a free pin channel.
set track [expr {round(0.048 * $dbu)}]
set bad_orientation {}
set bad_edge {}
set bad_channel {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box [$inst getBBox]] left bottom right top
  if {$orient ni {R0 MY}} {
    lappend bad_orientation "$name $orient"
    continue
  }
  if {abs($bottom - [$core yMin]) > $track && abs($top - [$core yMax]) > $track} {
    lappend bad_edge $name
  }
  if {$left < [$core xMin] || $right > [$core xMax]} {
    lappend bad_edge $name
  }
  if {$orient eq "R0"} {
    set strip [list [expr {$left - $channel}] $bottom $left $top]
  } else {
    set strip [list $right $bottom [expr {$right + $channel}] $top]
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
    lappend bad_channel "$name (beyond the core)"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box [$other getBBox]]]} {
      lappend bad_channel "$name (faces [$other getName])"
    }
  }
}
verdict macros:orientation [expr {[llength $bad_orientation] == 0}] "R0 or MY only [join $bad_orientation {, }]"
verdict macros:edges [expr {[llength $bad_edge] == 0}] "flush with the north or south core edge, within one M4 track [join $bad_edge {, }]"
verdict macros:channels [expr {[llength $bad_channel] == 0}] "pin edge faces a free channel of [dict get $settings PIN_CHANNEL] um [join $bad_channel {, }]"

# KEEP-OUTS
# Each macro is ringed by a hard placement blockage of the halo and no row
# runs under the ring. Once the cells are legalized, none may sit there.
set blockages [lmap blockage [$block getBlockages] {box [$blockage getBBox]}]
set unguarded {}
foreach inst $macros {
  lassign [box [$inst getBBox]] left bottom right top
  set ring [list [expr {$left - $halo_dbu}] [expr {max($bottom - $halo_dbu, [$core yMin])}] [expr {$right + $halo_dbu}] [expr {min($top + $halo_dbu, [$core yMax])}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= [lindex $ring 0] && $y0 <= [lindex $ring 1] && $x1 >= [lindex $ring 2] && $y1 >= [lindex $ring 3]} {
      set covered 1
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $ring [box [$row getBBox]]]} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend unguarded [$inst getName]
  }
}
verdict macros:keepout [expr {[llength $unguarded] == 0}] "blockage ring of $halo um and no row under it [join $unguarded {, }]"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legalized 1
foreach cell [lrange $cells 0 999] {
  if {([[$cell getBBox] yMin] - [$core yMin]) % $row_height != 0} {
    set legalized 0
  }
}
if {$legalized} {
  set intruders 0
  foreach inst $macros {
    lassign [box [$inst getBBox]] left bottom right top
    set keepout [list [expr {$left - $halo_dbu}] [expr {$bottom - $halo_dbu}] [expr {$right + $halo_dbu}] [expr {$top + $halo_dbu}]]
    foreach cell $cells {
      if {[overlaps $keepout [box [$cell getBBox]]]} {
        incr intruders
      }
    }
  }
  verdict macros:clearance [expr {$intruders == 0}] "$intruders legalized cells within $halo um of a macro"
} else {
  puts "NOTE macros:clearance: cells not legalized yet, clearance left to the blockage ring"
}

# PINS
set sides {
  west {fe0_* fe1_* clk rst_n}
  south {ch_*}
  north {reg_* scan_* test_mode}
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [box [[lindex $pins 0] getBBox]] left bottom right top
  if {$left == [$die xMin]} {
    set side west
  } elseif {$right == [$die xMax]} {
    set side east
  } elseif {$bottom == [$die yMin]} {
    set side south
  } elseif {$top == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set expected none
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] "$signal_ports ports on their interface's edge [join [lrange $misplaced 0 9] {, }]"

# M7 CORRIDORS
# Full-height M7 blockages of at least CORRIDOR_MIN_WIDTH each, holding a
# third of the die width together, over columns that no macro occupies,
# with no supply or signal wire inside. The third is the specification's and
# does not follow the flow's own CORRIDOR_SHARE.
set corridors {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if {[[$rect getTechLayer] getName] eq "M7"} {
    lappend corridors [box $rect]
  }
}
set minimum [dict get $settings CORRIDOR_MIN_WIDTH]
set share [expr {1.0 / 3}]
set held 0
set reach [$die xMin]
foreach corridor [lsort -integer -index 0 $corridors] {
  lassign $corridor left bottom right top
  if {$right > $reach} {
    set held [expr {$held + $right - max($left, $reach)}]
    set reach $right
  }
}
set narrow {}
foreach corridor $corridors {
  lassign $corridor left bottom right top
  if {$right - $left < $minimum * $dbu || $bottom > [$die yMin] || $top < [$die yMax]} {
    lappend narrow [format "%.1f to %.1f um" [expr {$left / $dbu}] [expr {$right / $dbu}]]
  }
}
set held_share [expr {double($held) / [$die dx]}]
verdict corridors:share [expr {[llength $corridors] > 0 && $held_share >= $share}] [format "%d M7 blockages hold %.3f%% of the die width, target %.3f%%" [llength $corridors] [expr {100 * $held_share}] [expr {100 * $share}]]
verdict corridors:size [expr {[llength $narrow] == 0}] "each full height and at least $minimum um wide [join $narrow {, }]"
set covered {}
foreach inst $macros {
  foreach corridor $corridors {
    lassign $corridor left bottom right top
    lassign [box [$inst getBBox]] x_min y_min x_max y_max
    if {$x_min < $right && $left < $x_max} {
      lappend covered [$inst getName]
    }
  }
}
verdict corridors:macros [expr {[llength $covered] == 0}] "[llength $covered] macros under a corridor [join $covered {, }]"
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M7"} {
        foreach corridor $corridors {
          if {[overlaps [box $shape] $corridor]} {
            incr crossing
          }
        }
      }
    }
  }
}
verdict corridors:clear [expr {$crossing == 0}] "$crossing supply shapes on M7 inside a corridor"

# SCAN CHAINS
# Every scan flip-flop sits on exactly one chain from scan_in[i] to
# scan_out[i]; only synchronizer flip-flops stay plain.
set scan_flops 0
set plain {}
set scanned_syncs {}
set reset_syncs {}
foreach inst $cells {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
    lappend reset_syncs $prefix
  }
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set first_stage [regexp {\.stage1(\[\d+\])?\$} $name]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {$first_stage} {
      lappend scanned_syncs $name
    }
  } elseif {[string match DFF* $master] && !$first_stage} {
    set inside 0
    foreach prefix $reset_syncs {
      if {[string first "$prefix." $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend plain $name
    }
  }
}
verdict scan:synchronizers [expr {[llength $scanned_syncs] == 0}] "[llength $scanned_syncs] synchronizer first stages made scan flip-flops [join $scanned_syncs {, }]"
verdict scan:swap [expr {[llength $plain] == 0}] "$scan_flops scan flip-flops, [llength $plain] plain outside the synchronizers [join [lrange $plain 0 4] {, }]"

set visited 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains_clk + $chains_reg} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
    if {$length > $scan_flops} {
      break
    }
  }
  set ends_at_port 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ends_at_port 1
      }
    }
  }
  if {!$ends_at_port} {
    lappend broken $chain
  }
  lappend lengths $length
  incr visited $length
}
verdict scan:chains [expr {[llength $broken] == 0 && $visited == $scan_flops}] "lengths [join $lengths { }], $visited of $scan_flops flip-flops reached, broken chains: [join $broken { }]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
