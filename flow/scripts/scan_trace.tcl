# SCAN CHAIN TRACING
# A chain is followed from its scan_in port through the SI pins to its
# scan_out port. Buffers and inverters that placement, repair or hold fixing
# put on a link are walked through, and an inverter flips the polarity.

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each scan target that the net reaches, as {object inversions}: an SI pin,
# or the scan_out port.
proc scan_targets {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inversions]
    } elseif {[scan_is_buffer $inst]} {
      set output [scan_output_net $inst]
      if {$output ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend found {*}[scan_targets $output [expr {$inversions + $flip}]]
      }
    }
  }
  return $found
}

# The clock port that a clock pin traces back to, through clock gates,
# buffers and inverters.
proc scan_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Every chain as a dict: port, clock, flops (in shift order), parity of each
# flop against scan_in, and the inversions from scan_in to scan_out.
proc scan_trace_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set parities {}
    set inversions 0
    set clocks {}
    while 1 {
      if {$net eq "NULL"} {
        error "chain $index is open after [llength $flops] flip-flops"
      }
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        error "chain $index forks or ends after [llength $flops] flip-flops ([llength $targets] targets)"
      }
      lassign [lindex $targets 0] target extra
      set inversions [expr {$inversions + $extra}]
      if {[string match scan_out* [$target getName]]} {
        if {[$target getName] ne "scan_out\[$index\]"} {
          error "chain $index ends on [$target getName]"
        }
        break
      }
      set inst [$target getInst]
      lappend flops $inst
      lappend parities [expr {$inversions % 2}]
      lappend clocks [scan_clock_port [[$inst findITerm CLK] getNet]]
      # SDFH has QN only, so every stage inverts.
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      error "chain $index mixes the clocks $clocks"
    }
    lappend chains [dict create index $index clock $clocks flops $flops parities $parities inversions $inversions]
  }
  return $chains
}

proc scan_write_report {chains summary order} {
  set file [open $summary w]
  puts $file [format "%-5s %-7s %6s %-8s %-44s %s" chain clock length polarity first last]
  foreach chain $chains {
    set flops [dict get $chain flops]
    set polarity [expr {[dict get $chain inversions] % 2 ? "inverted" : "true"}]
    puts $file [format "%-5d %-7s %6d %-8s %-44s %s" [dict get $chain index] [dict get $chain clock] [llength $flops] $polarity \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  puts $file ""
  puts $file "# scan_out\[n\] is scan_in\[n\] delayed by the chain's length, inverted where the polarity says so."
  puts $file "# The order file gives each flip-flop's parity against scan_in, in shift order."
  close $file

  set file [open $order w]
  puts $file "# chain position parity flip-flop"
  foreach chain $chains {
    set position 1
    foreach inst [dict get $chain flops] parity [dict get $chain parities] {
      puts $file "[dict get $chain index] $position $parity [$inst getName]"
      incr position
    }
  }
  close $file
}
