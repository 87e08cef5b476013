source flow/scripts/corners.tcl
source flow/scripts/scan_trace.tcl
set ::clock_tree_built 1
load_corners eco
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# FILL
# Plain fillers only, in each Vt, since the placer fills every gap with the
# implant of its neighbours. Decap cells carry M1 shapes that can break
# spacing to the wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# SCAN CHAINS
# Repair buffers and hold buffers must have kept every chain in its order.
set chains [scan_trace_chains $block]
scan_write_report $chains build/flow/final_scan_chains.txt build/flow/final_scan_order.txt
if {[exec cat build/flow/final_scan_order.txt] ne [exec cat build/flow/scan_order.txt]} {
  error "the scan chains differ from those of the scan stitch stage"
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} build/flow/final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/flow/final.spef
read_spef -corner slow build/flow/final.spef
read_spef -corner typical build/flow/final.spef
read_spef -corner fast build/flow/final.spef

# SIGN-OFF VIEW OF TIMING
report_parasitic_annotation
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_port_registers
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > build/flow/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> build/flow/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
