# A routed layout from a DEF at SS, TT and FF with its extracted
# parasitics, as an ECO round's repair step and its judgement read it: the
# LEFs in ECO_LEFS, the functional constraints with the test pins free as
# in the stages, and the platform's wire parasitics for any net without
# wires.
proc load_def_corners {def spef} {
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  define_corners slow typical fast
  foreach lib $::env(BSE_SLOW_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $def
  read_sdc constraints/bse_func.sdc
  free_test_pins
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(BSE_DONT_USE)
  set_propagated_clock [all_clocks]
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
