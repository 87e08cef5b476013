# Libraries at SS, a stage's database, the functional constraints and the
# platform's wire parasitics.
proc load_stage {stage} {
  suppress_message STA 1212
  foreach lib $::env(BSE_SLOW_LIBS) {
    read_liberty $lib
  }
  read_db build/flow/$stage.odb
  read_sdc constraints/bse_func.sdc

  # The flow leaves the test pins free, so that the shift paths from each
  # scan output to the next scan input are timed and get hold repair. The
  # test pins themselves are static in both sign-off modes, where case
  # analysis holds them, so the flow bounds their own paths by the shift
  # period only. At 1 ns the 14,000-pin enable tree took all of repair.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(BSE_DONT_USE)
}

proc save_stage {stage} {
  write_db build/flow/$stage.odb
}
