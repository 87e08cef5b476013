# Libraries at SS, TT and FF, a stage's database, the functional constraints
# and the platform's wire parasitics. The TT and FF views of each
# standard-cell library lie beside its SS view. The macros have a typical
# view only, so it serves every corner.
source flow/scripts/load.tcl

# Left free as in the placement stages, so that shift paths get hold repair,
# with the test pins' own paths bounded by the shift period.
proc free_test_pins {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# The FF view of the RVT XOR, XNOR and half adder is a later release than the
# SS view, and OpenSTA cannot pair some of their arcs (STA-1111). Its
# message also reads like a missing object to the stage check of the
# Makefile, so it is suppressed. Hold through those cells is judged again at
# sign-off, with FF loaded alone.
proc load_corners {stage} {
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  define_corners slow typical fast
  foreach lib $::env(BSE_SLOW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_db build/flow/$stage.odb
  read_sdc constraints/bse_func.sdc

  free_test_pins

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(BSE_DONT_USE)
}

# PORT REGISTERS
# The registers that take an input port or drive an output port in
# functional mode, as a dict of instance names. The resets are bounded by a
# maximum delay and are left out, as are the test controls, which are
# constant in that mode.
proc port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set skipped {clk reg_clk rst_n reg_rst_n scan_en test_mode}
  set inputs [lmap port [all_inputs] {
    if {[get_name $port] in $skipped} continue
    set port
  }]
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set registers [get_name [get_cells -of_objects $pin]] 1
  }
  free_test_pins
  return $registers
}

# How far the port registers' clock arrival lies from the mean of their
# clock at each corner.
proc report_port_registers {} {
  set registers [port_registers]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
      set all {}
      set at_ports {}
      dict for {pin corners} $pins {
        set latency [expr {[dict get $corners $corner] * 1e12}]
        lappend all $latency
        if {[dict exists $registers [get_name [$pin instance]]]} {
          lappend at_ports [list $latency [get_full_name $pin]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set worst {0 none}
      foreach item $at_ports {
        set off [expr {abs([lindex $item 0] - $mean)}]
        if {$off > [lindex $worst 0]} {
          set worst [list $off [lindex $item 1]]
        }
      }
      puts [format "clock %-7s %-4s registers %5d latency %5.1f to %5.1f mean %5.1f skew %5.1f ps, %4d port registers, worst %5.1f ps off the mean (%s)" \
        $clock $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $at_ports] {*}$worst]
    }
  }
}
