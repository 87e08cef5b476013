# SLVT share: standard cells of the SLVT flavour (*_SL) over all standard
# cells, with fill, decap, taps and macros left out, at most 25%. Reads a
# database (.odb) or a netlist (.v). Seen to fail on a copy of the placed
# database with every RVT buffer and inverter swapped to SLVT (27.2%).

# The flow's latest database unless one is named.
if {![info exists ::env(CHECK_DB)]} {
  foreach stage {final droute route groute cts place gplace} {
    if {[file exists build/flow/$stage.odb]} {
      set ::env(CHECK_DB) build/flow/$stage.odb
      break
    }
  }
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL slvt: no database found (CHECK_DB)"
  exit 1
}

set design $::env(CHECK_DB)
set limit 0.25
set left_out {^(FILLER|DECAP|TAPCELL)}

set total 0
set slvt 0
if {[string match *.v $design]} {
  set netlist [open $design]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(L|R|SL))\s} $line -> master flavour] && ![regexp $left_out $master]} {
      incr total
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  close $netlist
} else {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $left_out [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

if {$total == 0} {
  puts "FAIL slvt: no standard cells found in $design"
  exit 1
}
set share [expr {double($slvt) / $total}]
set figure [format "%d SLVT of %d standard cells (%.1f%%), limit %.0f%%, in %s" $slvt $total [expr {100 * $share}] [expr {100 * $limit}] $design]
if {$share <= $limit} {
  puts "PASS slvt: $figure"
} else {
  puts "FAIL slvt: $figure"
  exit 1
}
