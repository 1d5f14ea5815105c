# Static IR drop of burrow_fmc on bumps: each rail is fed at its own bumps on
# M9, every partition draws its power at its supply pins, and each table SRAM
# its 5 mW. Runs in a layout session with the flow's environment; IR_STAGE
# names the database (default final, else place).

source flow/common.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
if {$stage eq "final" && [file exists $out/final/$level.odb]} {
    read_timing TT
    read_db $out/final/$level.odb
} else {
    if {![file exists $out/$stage.odb]} { set stage place }
    load_stage $stage TT
}
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "ir: $stage.odb at TT, $supply_volts V"

# M8 and M9 have no resistance in the platform's values, which stops the
# analysis, so both get the extraction rules' values first.
foreach {layer resistance capacitance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# activity and loads
set_power_activity -input -activity $input_activity
foreach inst [macros_of $partition_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw * 1e-3}]
}
foreach inst [macros_of $macro_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
}
report_power > $out/reports/ir_power.rpt

# bumps
# VDD and VSS alternate on a square array, so each rail has a bump every
# other pitch along a row and the rows are offset by one pitch. The chip's
# array runs on past the block, so it covers the block from edge to edge.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set columns [expr {int(ceil($width / $bump_pitch))}]
set rows [expr {int(ceil($height / $bump_pitch))}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} parity {0 1} volts [list $supply_volts 0.0] {
    set channel [open $out/reports/ir_$net.vsrc w]
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {($row + $column) % 2 != $parity} continue
            puts $channel [format "%.3f,%.3f,%.1f,%.3f" [expr {$x0 + $column * $bump_pitch}] \
                [expr {$y0 + $row * $bump_pitch}] $bump_size $volts]
            incr count
        }
    }
    close $channel
    set bumps($net) $count
}

# analysis
set worst 0.0
foreach net {VDD VSS} {
    set voltages $out/reports/ir_$net.voltage.csv
    analyze_power_grid -net $net -vsrc $out/reports/ir_$net.vsrc -voltage_file $voltages
    set channel [open $voltages]
    gets $channel
    set extreme [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {$volts eq ""} continue
        if {$net eq "VDD"} {
            set extreme [expr {min($extreme, $volts)}]
        } else {
            set extreme [expr {max($extreme, $volts)}]
        }
    }
    close $channel
    set drop [expr {abs($net eq "VDD" ? $supply_volts - $extreme : $extreme)}]
    set share [expr {100.0 * $drop / $supply_volts}]
    puts [format "ir: %s worst drop %.2f mV (%.2f %% of %.2f V) on %d bumps, limit %.2f %%" \
        $net [expr {1000 * $drop}] $share $supply_volts $bumps($net) $ir_limit_pct]
    set worst [expr {max($worst, $share)}]
}

if {$worst > $ir_limit_pct} {
    error [format "ir: %.2f %% over the top's share of %.2f %%" $worst $ir_limit_pct]
}
puts "ir: both rails within [format %.2f $ir_limit_pct] %"
