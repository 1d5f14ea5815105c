# Finish stage: final database, DEF, netlist and SPEF of the routed level

source flow/common.tcl
source flow/checks.tcl
source flow/final.tcl

load_stage eco SS
level_hook finish

write_final_files

check_supplies
report_stage final none
