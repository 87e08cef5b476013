source flow/scripts/load.tcl
load_stage scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# ABC buffers high fanout as deep chains of small buffers, eight deep on the
# search settings, so they are removed here and the nets are buffered again
# from placement.
remove_buffers

# CORE SIZE
# The core is twice as wide as high, width along the data flow, and keeps
# the size that the netlist of the first sign-off gave at the starting
# utilization, so that the die stays within the 53,600 um2 outline when
# the netlist changes. Sized from the utilization, the netlist with the
# RTL's register names gave a die of 53,691 um2.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
# Two belts along the south and north core edges hold the macros in
# data-flow order, west to east, in the columns of the first floorplan.
# Every macro stands upright with its pin edge facing its logic: R0 puts the
# pins west, MY east. A pin edge looks into a pin channel, which the two
# macros of a facing pair share, and macros back to back are a logic gap
# apart. A column starts where both belts have ended the one before, and no
# further west than its fraction of the core width.
set channel $::env(PIN_CHANNEL)
set gap $::env(LOGIC_GAP)
set columns {
  {0.00 {}
        {u_input.u_window.*                  R0}}
  {0.10 {u_fft.u_stage1.u_line.g_macro?0?.*  MY
         u_fft.u_stage1.u_line.g_macro?1?.*  R0
         u_fft.u_stage1.u_line.g_macro?2?.*  MY
         u_fft.u_stage1.u_line.g_macro?3?.*  R0}
        {u_fft.u_twiddle_a.*                 R0}}
  {0.34 {u_fft.u_stage2.u_line.g_macro?0?.*  MY
         u_fft.u_stage2.u_line.g_macro?1?.*  R0
         u_fft.u_stage3.u_line.*             MY
         u_fft.u_stage4.u_line.*             R0
         u_fft.u_stage5.u_line.*             R0}
        {u_fft.u_twiddle_b.*                 R0}}
  {0.60 {u_average.g_bank?0?.*               MY
         u_average.g_bank?1?.*               R0}
        {u_average.g_bank?2?.*               MY
         u_average.g_bank?3?.*               R0}}
  {0.80 {}
        {u_search.u_spectrum.*               MY
         u_search.u_candidates.*             R0}}
}

set placed {}
set belt_end $core_left
foreach column $columns {
  lassign $column fraction south north
  set start [expr {max($core_left + $fraction * $core_width, $belt_end + ($belt_end > $core_left ? $gap : 0))}]
  foreach belt {south north} {
    set x $start
    set previous_pins none
    foreach {pattern orientation} [set $belt] {
      set matches {}
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
          lappend matches $inst
        }
      }
      if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] macros"
      }
      set inst [lindex $matches 0]
      set master [$inst getMaster]
      set height [expr {[$master getHeight] / double($dbu)}]

      if {$previous_pins eq "east" || $orientation eq "R0"} {
        set x [expr {$x + $channel}]
      } elseif {$previous_pins ne "none"} {
        set x [expr {$x + $gap}]
      }

      # place_macro moves a macro up onto the M4 tracks, so a north macro
      # starts a track low to stay inside the core.
      if {$belt eq "south"} {
        set y $core_bottom
      } else {
        set y [expr {$core_top - $height - 0.048}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
      set previous_pins [expr {$orientation eq "MY" ? "east" : "west"}]
    }
    if {$previous_pins eq "east"} {
      set x [expr {$x + $channel}]
    }
    set belt_end [expr {max($belt_end, $x)}]
  }
}
if {$belt_end > $core_right} {
  error "the macro belts end at $belt_end um, beyond the core edge at $core_right um"
}
if {[llength $placed] != 18} {
  error "placed [llength $placed] macros, expected 18"
}

# A macro must lie inside the core and overlap no other.
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS AND TAPS
# A hard placement blockage rings each macro, and the rows under it are cut,
# so that cells keep off the macro edges in global and detailed placement.
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# M7 CORRIDORS
# A third of the M7 tracks is held for the top-level buses that cross the
# block. The corridors take the full-height columns that no macro occupies,
# so that every macro lies under fed M7 straps and only standard cells draw
# current from the M6 straps under a corridor. A column narrower than
# CORRIDOR_MIN_WIDTH is left to the straps. The blockage covers signal and
# supply wires alike.
set m7 [$tech findLayer M7]
set die_right [[$block getDieArea] xMax]
set edges [list [list $die_right $die_right]]
foreach inst $placed {
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -integer -index 0 $edges]
set corridors {}
set reach 0
foreach edge $edges {
  lassign $edge left right
  if {$left - $reach >= $::env(CORRIDOR_MIN_WIDTH) * $dbu} {
    lappend corridors [list $reach $left]
  }
  set reach [expr {max($reach, $right)}]
}
set held 0
foreach corridor $corridors {
  lassign $corridor left right
  odb::dbObstruction_create $block $m7 $left 0 $right [expr {round($die_height * $dbu)}]
  set held [expr {$held + $right - $left}]
  puts [format "M7 corridor %.3f to %.3f um, %.2f um" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {($right - $left) / double($dbu)}]]
}
set share [expr {double($held) / $die_right}]
puts [format "M7 corridors: %d, %.1f um, %.1f%% of the die width" [llength $corridors] [expr {$held / double($dbu)}] [expr {100 * $share}]]
if {$share < $::env(CORRIDOR_SHARE)} {
  error [format "the M7 corridors hold %.1f%% of the die width, below %.1f%%" [expr {100 * $share}] [expr {100 * $::env(CORRIDOR_SHARE)}]]
}

# PINS
# Each interface sits on the edge that faces its neighbour: the front end
# and the sample clock west, the channelizer south under the input stage,
# the register port, its clock and reset and the test pins north over the
# bridge. West and east pins are on M4, north and south pins on M5.
proc place_edge_pins {ports edge from to} {
  suppress_message PPL 70
  set pitch [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $pitch / 2}]
  foreach port $ports {
    switch $edge {
      west {
        place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $port -layer M5 -location [list $position $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set west_ports [port_names {fe0_valid fe0_i[*] fe0_q[*] clk rst_n fe1_valid fe1_i[*] fe1_q[*]}]
place_edge_pins $west_ports west [expr {0.25 * $die_height}] [expr {0.75 * $die_height}]

set south_ports [port_names {ch_valid ch_i[*] ch_q[*] ch_tune_ready ch_tune_valid ch_tune_decim[*] ch_tune_freq[*]}]
place_edge_pins $south_ports south [expr {$core_left + 1}] [expr {$core_left + 0.10 * $core_width}]

set north_ports [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_irq reg_rdata[*] scan_en test_mode scan_in[*] scan_out[*]}]
place_edge_pins $north_ports north [expr {$core_left + 0.34 * $core_width}] [expr {$core_left + 0.60 * $core_width}]

save_stage floorplan
