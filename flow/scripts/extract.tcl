# Parasitics of a routed layout for an ECO repair. The database is not
# written again, because extraction drops the router's patches. The base's
# ECO stage reads the routed database; an ECO round's repair sets
# EXTRACT_DEF and EXTRACT_SPEF to its cleared DEF and the SPEF to write,
# with the LEFs in ECO_LEFS.
if {[info exists ::env(EXTRACT_DEF)]} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  # The layers' resistances as the platform sets them, which the stage
  # databases carry and a DEF does not: without them the wires came out
  # with a tenth of their resistance, and ECO 2's repair read +17.6 ps of
  # setup and +1.4 ps of hold where sign-off reads -4.0 and -16.1. Those
  # values are in the units of the Liberty files, which are read first.
  foreach lib $::env(BSE_SLOW_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set spef $::env(EXTRACT_SPEF)
} else {
  read_db build/flow/droute.odb
  set spef build/flow/droute.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
