# ONE CLEARING PASS OF A ROUND'S ROUTE
# The round routes its nets in a scratch session that holds every other net
# as special wiring (eco_route.tcl), and the router does not hold special
# wiring to the LEF58 corner spacing and end-of-line rules. The markers
# between a routed net and a held one therefore show only when the spliced
# layout is read with every net regular, as here. A pass runs the router's
# check on the tiles where the layout changed, keeps the markers on the
# counted nets (the round's, the previous revision's counted nets, and held
# nets that an earlier pass patched), and then, by ECO_CLEAR_MODE:
#   patch  writes a metal patch for each corner spacing marker that one can
#          mend (below), or, when none can be mended, does as route;
#   route  unroutes the counted nets of the markers and writes the layout
#          twice, once as it is and once with a routing blockage over each
#          marker, which eco_clear.sh routes with eco_route.tcl;
#   check  writes the markers only.
# eco_clear.sh runs the passes and reads the lines that start with "eco:".
#
# Environment:
#   ECO_LEFS            technology and cell LEFs
#   ECO_CLEAR_DEF       layout to check
#   ECO_CLEAR_COUNTED   counted nets, one a line
#   ECO_CLEAR_CHANGED   nets whose wiring the last step changed, or "all"
#                       to check the tiles of every counted net
#   ECO_CLEAR_BEFORE    markers of the pass before (absent on a full check)
#   ECO_CLEAR_REROUTED  nets that earlier route passes routed, one a line
#   ECO_PASS_DIR        folder of the pass
#   ECO_CLEAR_MODE      patch, route or check
# Out, in ECO_PASS_DIR: markers.txt (one line a marker, "type layer x0 y0
# x1 y1: nets", um), checked.txt (the boxes checked, dbu), and patches.txt
# or reroute_nets.txt, unrouted.def and patched.def.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_CLEAR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set pass $::env(ECO_PASS_DIR)
set mode $::env(ECO_CLEAR_MODE)
set started [clock seconds]
if {$mode ni {patch route check}} {
  error "unknown ECO_CLEAR_MODE $mode"
}

# The lists hold names as the DEF writes them, with the brackets of the
# hierarchy escaped; the check's report writes them plain. Each dictionary
# maps the plain name to the listed one.
proc read_names {path} {
  set names {}
  foreach name [split [string trim [exec cat $path]] \n] {
    if {$name ne ""} {
      dict set names [string map {\\ {}} $name] $name
    }
  }
  return $names
}

# A held net's name comes plain from the check's report, and the DEF may
# escape some of its brackets and not others (a generate block's index but
# not a bus bit), so the last resort is an index of every net by its plain
# name, built once.
proc find_net {block name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![info exists ::plain_nets]} {
    set ::plain_nets {}
    foreach net [$block getNets] {
      dict set ::plain_nets [string map {\\ {}} [$net getName]] $net
    }
  }
  if {[dict exists $::plain_nets $plain]} {
    return [dict get $::plain_nets $plain]
  }
  error "net $name is not in the layout"
}

# Shapes of a net's wiring on one layer, or on every layer with "": wires,
# and the via enclosures on that layer. Each is {layer x0 y0 x1 y1}.
proc net_shapes {net layer} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        foreach box [$via getBoxes] {
          set boxlayer [$box getTechLayer]
          if {$boxlayer eq "NULL" || [$boxlayer getType] ne "ROUTING"} {
            continue
          }
          if {$layer eq "" || [$boxlayer getName] eq $layer} {
            lappend shapes [list [$boxlayer getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
              [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]]
          }
        }
      } elseif {$layer eq "" || [[$shape getTechLayer] getName] eq $layer} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set counted [read_names $::env(ECO_CLEAR_COUNTED)]
if {![dict size $counted]} {
  error "no counted nets in $::env(ECO_CLEAR_COUNTED)"
}
set before {}
if {[info exists ::env(ECO_CLEAR_BEFORE)] && [file exists $::env(ECO_CLEAR_BEFORE)]} {
  foreach line [split [string trim [exec cat $::env(ECO_CLEAR_BEFORE)]] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(.+) (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+): (.*)$} $line -> type layer x0 y0 x1 y1 nets]} {
      error "unparsed marker line in $::env(ECO_CLEAR_BEFORE): $line"
    }
    dict set before "$type $layer $x0 $y0 $x1 $y1" [split [string map {" and " "\n"} $nets] \n]
  }
}

# TILES
# The check takes about 1.3 GB for each 1,000 um2 that it covers, so it runs
# on the tiles of 20 um that the changed nets' wires touch, and on the tiles
# of the markers before that name a changed net, a run of tiles in one
# column at a time, each box 1 um wider on every side so that a marker on a
# tile edge is seen whole. A full check takes the tiles of every counted
# net.
set tile [expr {20 * $dbu}]
set margin [expr {1 * $dbu}]
set changed_names [expr {$::env(ECO_CLEAR_CHANGED) eq "all" ? $counted : [read_names $::env(ECO_CLEAR_CHANGED)]}]
set tiles {}
proc add_tiles {tilesVar tile x0 y0 x1 y1} {
  upvar $tilesVar tiles
  for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
    for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
      dict set tiles $x $y 1
    }
  }
}
dict for {plain raw} $changed_names {
  foreach shape [net_shapes [find_net $block $raw] ""] {
    add_tiles tiles $tile {*}[lrange $shape 1 end]
  }
}
dict for {key nets} $before {
  foreach name $nets {
    if {[dict exists $changed_names $name]} {
      lassign [lrange $key end-3 end] x0 y0 x1 y1
      add_tiles tiles $tile [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      break
    }
  }
}
set die [$block getDieArea]
set boxes {}
foreach x [lsort -integer [dict keys $tiles]] {
  set rows [lsort -integer [dict keys [dict get $tiles $x]]]
  set first [lindex $rows 0]
  set last $first
  foreach y [concat [lrange $rows 1 end] end] {
    if {$y ne "end" && $y == $last + 1} {
      set last $y
      continue
    }
    lappend boxes [list [expr {max([$die xMin], $x * $tile - $margin)}] [expr {max([$die yMin], $first * $tile - $margin)}] \
      [expr {min([$die xMax], ($x + 1) * $tile + $margin)}] [expr {min([$die yMax], ($last + 1) * $tile + $margin)}]]
    set first $y
    set last $y
  }
}
set file [open $pass/checked.txt w]
foreach box $boxes {
  puts $file $box
}
close $file

# CHECK
set reports {}
set index 0
foreach box $boxes {
  set report $pass/markers_[incr index].rpt
  file delete $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    error "the router's check wrote no report for the box $box"
  }
  lappend reports $report
}
puts "eco: router check of [llength $boxes] boxes on [dict size $changed_names] changed nets, [expr {[clock seconds] - $started}] s"

# MARKERS ON COUNTED NETS
# A marker counts when one of its nets is a counted net; one between two
# held nets, or of one held net against a cell, stands in the previous
# revision as well. A marker found in two boxes counts once. Markers before
# whose centre lies outside every checked box carry over.
proc inside {boxes dbu x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 1
    }
  }
  return 0
}
set kept {}
dict for {key nets} $before {
  if {![inside $boxes $dbu {*}[lrange $key end-3 end]]} {
    dict set kept $key $nets
  }
}
set carried [dict size $kept]
foreach report $reports {
  set file [open $report]
  set type ""
  set sources {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {[string trim $line] ne ""} {
        error "unparsed line in $report: $line"
      }
      continue
    }
    if {$type eq ""} {
      error "marker without a type in $report: $line"
    }
    set nets [lmap source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      string map {\\ {}} $name
    }]
    if {[llength [lmap name $nets {expr {[dict exists $counted $name] ? $name : [continue]}}]]} {
      dict set kept "[string trim $type] $layer $x0 $y0 $x1 $y1" $nets
    }
    set type ""
    set sources {}
  }
  close $file
}
set types {}
set file [open $pass/markers.txt w]
dict for {key nets} $kept {
  puts $file "$key: [join $nets { and }]"
  dict incr types "[lrange $key 0 end-5]/[lindex $key end-4]"
}
close $file
set summary [join [lmap {name count} [lsort -stride 2 -index 0 $types] {set _ "$count $name"}] ", "]
puts "eco: [dict size $kept] router markers on counted nets ($carried carried over; [expr {$summary eq "" ? "none" : $summary}])"
if {![dict size $kept] || $mode eq "check"} {
  puts "eco: action none"
  exit
}

# PATCHES
# Most markers are corner spacing between the corner of a wire or via
# enclosure of one net and that of a shape on the next track, less than the
# layer's spacing apart in one direction at least. A patch extends the
# shape that touches the marker box at a corner across the gap, 2 nm past
# it, so that the two shapes run side by side at the other gap, which must
# be at least the spacing. Where both gaps are, it extends across the
# shorter one, and along the layer's direction when they are equal. A
# counted net's shape goes first, and a held net that is patched counts
# from then on. The check after the patches judges them.
if {$mode eq "patch"} {
  set patches {}
  foreach {key nets} $kept {
    if {![regexp {^Corner Spacing (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $key -> layer x0 y0 x1 y1]} {
      continue
    }
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set gx [expr {$mx1 - $mx0}]
    set gy [expr {$my1 - $my0}]
    set space [[$tech findLayer $layer] getSpacing]
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    if {$gx >= $space && $gy < $space} {
      set across y
    } elseif {$gy >= $space && $gx < $space} {
      set across x
    } elseif {$gx >= $space && $gy >= $space} {
      set across [expr {$gx < $gy ? "x" : ($gy < $gx ? "y" : ($vertical ? "y" : "x"))}]
    } else {
      continue
    }
    set order [concat [lmap n $nets {expr {[dict exists $counted $n] ? $n : [continue]}}] \
      [lmap n $nets {expr {[dict exists $counted $n] ? [continue] : $n}}]]
    set done 0
    foreach name $order {
      set raw [expr {[dict exists $counted $name] ? [dict get $counted $name] : $name}]
      foreach shape [net_shapes [find_net $block $raw] $layer] {
        lassign $shape - sx0 sy0 sx1 sy1
        set left [expr {$sx1 == $mx0}]
        set right [expr {$sx0 == $mx1}]
        set below [expr {$sy1 == $my0}]
        set above [expr {$sy0 == $my1}]
        if {!($left || $right) || !($below || $above)} {
          continue
        }
        if {$across eq "y"} {
          set patch [expr {$below ? [list $sx0 $sy1 $sx1 [expr {$my1 + 2}]] : [list $sx0 [expr {$my0 - 2}] $sx1 $sy0]}]
        } else {
          set patch [expr {$left ? [list $sx1 $sy0 [expr {$mx1 + 2}] $sy1] : [list [expr {$mx0 - 2}] $sy0 $sx0 $sy1]}]
        }
        lappend patches "$raw $layer $patch"
        set done 1
        break
      }
      if {$done} {
        break
      }
    }
  }
  if {[llength $patches]} {
    set file [open $pass/patches.txt w]
    puts $file [join $patches \n]
    close $file
    puts "eco: action patch, [llength $patches] patches for [dict size $kept] markers, [expr {[clock seconds] - $started}] s"
    exit
  }
  puts "eco: no marker can take a patch"
}

# UNROUTE
# The counted nets of the markers lose their wiring. The layout is written
# as it is, for the splice, and with a routing blockage over each marker,
# bloated by 10 nm, for the route, so that the router takes another way
# there. A marker on M1, where the cells' pins lie, gets no blockage.
# Where a counted net of a marker was routed by an earlier pass already
# (ECO_CLEAR_REROUTED), the marker stood against a held neighbour, whose
# special wiring the router does not hold to the LEF58 rules: the held
# signal nets of that marker lose their wiring too and are routed with it,
# as regular nets, and count from then on. Clock and supply nets stay held,
# and so do nets of more than 16 pins, whose route would change wiring far
# from the marker.
set rerouted {}
if {[info exists ::env(ECO_CLEAR_REROUTED)] && [file exists $::env(ECO_CLEAR_REROUTED)] &&
    [file size $::env(ECO_CLEAR_REROUTED)]} {
  set rerouted [read_names $::env(ECO_CLEAR_REROUTED)]
}
set reroute {}
set neighbours {}
foreach {key nets} $kept {
  set again 0
  foreach name $nets {
    if {[dict exists $counted $name]} {
      dict set reroute $name [dict get $counted $name]
      if {[dict exists $rerouted $name]} {
        set again 1
      }
    }
  }
  if {!$again} {
    continue
  }
  foreach name $nets {
    if {[dict exists $counted $name]} {
      continue
    }
    set net [find_net $block $name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
      continue
    }
    if {[llength [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]}}]]} {
      continue
    }
    dict set reroute $name [$net getName]
    dict set neighbours $name 1
  }
}
set file [open $pass/reroute_nets.txt w]
foreach raw [dict values $reroute] {
  puts $file $raw
  set net [find_net $block $raw]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
write_def $pass/unrouted.def
set blockages 0
foreach key [dict keys $kept] {
  lassign [lrange $key end-4 end] layer x0 y0 x1 y1
  if {$layer eq "M1"} {
    continue
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x0 * $dbu) - 10}] [expr {round($y0 * $dbu) - 10}] \
    [expr {round($x1 * $dbu) + 10}] [expr {round($y1 * $dbu) + 10}]
  incr blockages
}
write_def $pass/patched.def
puts "eco: action route, [dict size $reroute] nets unrouted, $blockages blockages, [dict size $neighbours] held neighbours among them, [expr {[clock seconds] - $started}] s"
