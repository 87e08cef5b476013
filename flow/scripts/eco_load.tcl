# The ECO stage's database is read again from the spliced and cleared DEF. The global
# connection rules live in the database, not in the DEF, so they are set
# again as the power grid stage sets them.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def build/flow/eco/cleared.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
write_db build/flow/eco.odb
