# Finish stage: final database, DEF, netlist and SPEF of the routed level

source flow/common.tcl
source flow/checks.tcl

load_stage eco SS
level_hook finish

file mkdir $out/final
write_db $out/final/$level.odb
write_def $out/final/$level.def
write_verilog $out/final/$level.v
write_verilog -include_pwr_gnd $out/final/$level.pg.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same
# SPEF and differs by its Liberty alone.
read_constraints_on_wires extracted
foreach corner {SS TT FF} {
    write_spef $out/final/${level}_$corner.spef
}
write_sdc -no_timestamp $out/final/$level.sdc

check_supplies
report_stage final none
