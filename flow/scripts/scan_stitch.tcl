source flow/scripts/load.tcl
source flow/scripts/scan_trace.tcl
load_stage place

set block [ord::get_db_block]

# SYNCHRONIZER FLIP-FLOPS
# Global placement stitches the chains by location, and this stage checks
# and reports them. No flip-flop of a reset synchronizer may be on a chain,
# nor the first stage of a level synchronizer (stage1, one bit or a vector).
# A reset synchronizer is known by its asynchronous first stage.
set reset_syncs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [regexp {^(.*)\.stage1\$} $name -> prefix]} {
    lappend reset_syncs $prefix
  }
}
set reset_syncs [lsort -unique $reset_syncs]
puts "reset synchronizers: $reset_syncs"

set swapped {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set synchronizer [regexp {\.stage1(\[\d+\])?\$} $name]
  foreach prefix $reset_syncs {
    if {[string first "$prefix." $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend swapped $name
  }
}
if {[llength $swapped]} {
  error "synchronizer flip-flops made scan flip-flops: $swapped"
}

# CHECKS
# Every scan flip-flop is on exactly one chain, every chain has one clock,
# and every SE pin is driven from scan_en.
set chains [scan_trace_chains $block]
set on_chain 0
foreach chain $chains {
  incr on_chain [llength [dict get $chain flops]]
}
set scan_flops 0
set enable_sources {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend enable_sources [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
}
set enable_sources [lsort -unique $enable_sources]
if {$on_chain != $scan_flops} {
  error "$on_chain of $scan_flops scan flip-flops are on a chain"
}
if {$enable_sources ne "scan_en"} {
  error "SE pins are driven from: $enable_sources"
}

set lengths {}
foreach chain $chains {
  if {[dict get $chain clock] eq "clk"} {
    lappend lengths [llength [dict get $chain flops]]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "[llength $chains] chains, $scan_flops scan flip-flops, clk chains $shortest to $longest long"
if {$longest - $shortest > 1} {
  error "the clk chains are unbalanced ($shortest to $longest)"
}

scan_write_report $chains build/flow/scan_chains.txt build/flow/scan_order.txt
puts [read [open build/flow/scan_chains.txt]]

save_stage scan_stitch
