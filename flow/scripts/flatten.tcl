# Synthesis keeps every module, so that ABC maps each one against its own
# critical path. On the flat netlist ABC stretched short logic (butterflies,
# adders) out to the depth of the slowest multiplier stage. The mapped
# netlist is flattened here, with the flat flow's names.
yosys read_verilog -sv build/flow/synth_hier.v
foreach lib $::env(BSE_SLOW_LIBS) {
  if {[string match *.gz $lib]} {
    exec sh -c "zcat $lib > build/flow/[file rootname [file tail $lib]]"
    set lib build/flow/[file rootname [file tail $lib]]
  }
  yosys read_liberty -lib $lib
}
yosys hierarchy -top bse
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys write_verilog -noattr build/flow/synth.v
