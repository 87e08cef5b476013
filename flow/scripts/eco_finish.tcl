source flow/scripts/corners.tcl
source flow/scripts/scan_trace.tcl
set ::clock_tree_built 1
set out $::env(ECO_OUT)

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
read_def $out/repaired.def
read_sdc constraints/bse_func.sdc
free_test_pins
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ROUTING CHECKS
set antennas [check_antennas -report_file $out/final_antennas.rpt]
puts "eco: antenna violations $antennas"
if {$antennas} {
  error "$antennas antenna violations"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLY PINS
# The global connection rules live in the database, not in the DEF, so they
# are set again as the power grid stage sets them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# SCAN CHAINS
# Routing must have kept the chains as the round left them.
set chains [scan_trace_chains $block]
scan_write_report $chains $out/final_scan_chains.txt $out/final_scan_order.txt
if {[exec cat $out/final_scan_order.txt] ne [exec cat $out/scan_order.txt]} {
  error "the scan chains differ from those that the round wrote"
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/final.v

# EXTRACTION
# One set of extraction rules serves every corner, as in the base.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner typical $out/final.spef
read_spef -corner fast $out/final.spef

# SIGN-OFF VIEW OF TIMING
report_parasitic_annotation
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_port_registers
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $out/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
