source flow/scripts/load.tcl
load_stage synth

set block [ord::get_db_block]
set db [ord::get_db]

# KEPT PLAIN
# The reset synchronizers and the first stage of every level synchronizer
# stay plain flip-flops. A scan mux ahead of a first stage would put a second
# foreign path into the synchronizer, and the reset synchronizers must keep
# working while the chains shift.
set reset_syncs {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] && [regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
    lappend reset_syncs $prefix
  }
}
if {[llength $reset_syncs] == 0} {
  error "no reset synchronizer found"
}
puts "reset synchronizers: [lsort -unique $reset_syncs]"

# SWAP
# DFFHQNxN and SDFHxN both give QN = !D when SE is low, so the swap keeps the
# function and the chains invert at every stage. The scan flop has two more
# pins, which swapMaster refuses, so each flop is made anew under its name.
set swapped 0
set plain 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set keep 0
  foreach prefix $reset_syncs {
    if {[string first "$prefix." $name] == 0} {
      set keep 1
    }
  }
  if {[regexp {^(.*)\.stage1(\[\d+\])?\$} $plain_name]} {
    set keep 1
  }
  if {$keep} {
    incr plain
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$inst findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$inst findITerm SE] $scan_enable
  incr swapped
}
puts "scan flip-flops $swapped, plain flip-flops $plain"

# Scan inputs stay open until the chains are stitched by location after
# global placement.
save_stage scan
