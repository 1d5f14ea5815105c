# Final files of a routed level: database, DEF, netlists, SPEF and SDC in
# out/final, as the finish stage and a metal change both leave them

proc write_final_files {} {
    set final $::out/final
    file mkdir $final
    write_db $final/$::level.odb
    write_def $final/$::level.def
    write_verilog $final/$::level.v
    write_verilog -include_pwr_gnd $final/$::level.pg.v

    # parasitics
    # The kit has one set of extraction rules, so every corner gets the same
    # SPEF and differs by its Liberty alone.
    read_constraints_on_wires extracted
    foreach corner {SS TT FF} {
        write_spef $final/${::level}_$corner.spef
    }
    write_sdc -no_timestamp $final/$::level.sdc
}
