# What sets a level's timing model clock tree paths: the model written as the
# views script writes it, the sinks with the latest and earliest derated
# arrivals, and the model written again with the spare flops' clock pins
# disconnected. One corner a session, as the views are written.
#
# Inputs (environment): LEVEL, OUT_DIR (a build's level folder with final/),
# KIT_DIR, PLATFORM_DIR, CORNER, EXTRA_LIBS_<CORNER> (the partition's model at
# the top), TRACE_DIR (scratch folder), TRACE_REPORT.

set ::script_label model-clock
source scripts/script_env.tcl
source flow/common.tcl

set corner [need CORNER]
set scratch [need TRACE_DIR]
set report_path [need TRACE_REPORT]
file mkdir $scratch
set report [open $report_path w]
proc say {text} {
    puts $::report $text
    puts $text
}

read_timing $corner
read_db [need_file $out/final/$level.odb]
set source [open constraints/$level.func.sdc]
set filtered [open $scratch/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)\M} $line]} continue
    puts $filtered $line
}
close $source
close $filtered
set ::clock_tree_built 1
read_spef [need_file $out/final/${level}_$corner.spef]
read_sdc $scratch/$level.$corner.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# The first entry of each table is at an input transition of 0, as the
# arrivals below are.
proc model_paths {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "pin(\"clk\")" $text]
        set at [string first "timing_type : $type;" $text $at]
        if {$at < 0} {
            puts "model-clock: FAIL no $type on clk in $path"
            exit 1
        }
        set rise [string first "cell_rise" $text $at]
        set fall [string first "cell_fall" $text $at]
        foreach {edge from} [list rise $rise fall $fall] {
            if {![regexp -start $from {values\("([^"]+)"\)} $text -> values]} {
                puts "model-clock: FAIL no $type $edge table in $path"
                exit 1
            }
            set values [split $values ,]
            dict set found $type $edge [list [lindex $values 0] [lindex $values end]]
        }
    }
    return $found
}

proc say_model {label paths} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
        lassign [dict get $paths $type rise] rise_first rise_last
        lassign [dict get $paths $type fall] fall_first fall_last
        say [format "%-22s %-20s rise %7.2f .. %7.2f  fall %7.2f .. %7.2f" $label $type \
            $rise_first $rise_last $fall_first $fall_last]
    }
}

proc is_spare {name} { return [regexp {(^|/)spare_\d+_flop/} $name] }

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} { return {} }
    return $value
}

# sinks: register and macro clock pins, clock gates left out; a partition
# instance's clock pin counts with its model's own tree path on top.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set name [get_full_name $pin]
    set kind [expr {[is_spare $name] ? "spare" : ([string match fakeram* $cell] ? "sram" : \
        ([string match fmc_slice* $cell] ? "partition" : "register"))}]
    set late [arrival $pin arrival_max_rise]
    set early [arrival $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    lappend sinks [list $name $kind $early $late]
}
say "model clock tree paths of $level at $corner ([llength $sinks] clock sinks of clk, derated as the model is)"
say "latest late arrivals:"
foreach row [lrange [lsort -real -decreasing -index 3 $sinks] 0 5] {
    lassign $row name kind early late
    say [format "  %-60s %-9s late %7.2f early %7.2f" $name $kind $late $early]
}
say "earliest early arrivals:"
foreach row [lrange [lsort -real -increasing -index 2 $sinks] 0 5] {
    lassign $row name kind early late
    say [format "  %-60s %-9s early %7.2f late %7.2f" $name $kind $early $late]
}
foreach kind {register sram partition spare} {
    set rows [lsearch -all -inline -index 1 $sinks $kind]
    if {![llength $rows]} continue
    set early [lsort -real [lmap row $rows { lindex $row 2 }]]
    set late [lsort -real [lmap row $rows { lindex $row 3 }]]
    say [format "  %-10s %6d  early %7.2f .. %7.2f  late %7.2f .. %7.2f" $kind [llength $rows] \
        [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $scratch/${level}_$corner.lib
say_model "as written" [model_paths $scratch/${level}_$corner.lib]

# the same model with the spare flops off the clock
set spares 0
foreach inst [get_cells -quiet spare_*_flop] {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $pin]} continue
    set net [get_nets -of_objects $pin]
    disconnect_pin [get_full_name $net] $pin
    incr spares
}
write_timing_model -library_name ${level}_$corner -cell_name $level $scratch/${level}_${corner}_nospare.lib
say_model "spares off ($spares)" [model_paths $scratch/${level}_${corner}_nospare.lib]
close $report
