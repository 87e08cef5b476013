# Static IR drop of a stage's database, for judging the power grid before
# routing. Instance powers come from a table of a sign-off power run on the
# sustained workload (IR_POWER); a cell that the table does not name gets
# the mean power of its cell type there. The feed points are those of
# signoff/bse_power.toml unless IR_SOURCES names another file. Wires are at
# the platform's resistance per square.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/bse/power/instances.tsv"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/flow/ir_$stage"}]
file mkdir $out
read_db build/flow/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# LAYERS
# The platform gives kohm per um of a minimum-width wire and kohm per cut.
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / $units}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

# POWER
# The specification counts each macro's access power on top of its Liberty
# figure, as the sign-off does.
set extra {}
set limits [open signoff/bse.limits.toml]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw = \{(.*)\}} $line -> items]} {
    foreach item [split $items ,] {
      regexp {(\w+) = ([0-9.]+)} $item -> master milliwatts
      dict set extra $master [expr {$milliwatts * 1e-3}]
    }
  }
}
close $limits
if {![dict size $extra]} {
  error "no macro_mw in signoff/bse.limits.toml"
}

set powers {}
set by_cell {}
set table [open $power_table]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
  dict lappend by_cell $cell $total
}
close $table
set named 0
set typed 0
set unknown 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    incr named
  } elseif {[dict exists $by_cell $cell]} {
    set values [dict get $by_cell $cell]
    set watts [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    incr typed
  } else {
    incr unknown
    continue
  }
  if {[dict exists $extra $cell]} {
    set watts [expr {$watts + [dict get $extra $cell]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "power %.1f mW: %d instances by name, %d by cell type, %d without power (fill, taps)" [expr {$total * 1e3}] $named $typed $unknown]

# FEED POINTS
# The solver feeds a net over all its pins, so the M7 pins become plain
# straps and the feed points become the pins.
set toml [open [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/bse_power.toml"}]]
set sources {}
foreach line [split [read $toml] \n] {
  if {[regexp {^sources\.(\w+)} $line -> current]} {
    continue
  }
  if {[regexp {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $current [list $layer $x $y]
  }
}
close $toml

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set volts [expr {$name eq "VDD" ? 0.7 : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $volts
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set half [expr {round(0.272 * $units)}]
  foreach source [dict get $sources $name] {
    lassign $source layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "$name: [llength [dict get $sources $name]] feed points"
}

foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}
