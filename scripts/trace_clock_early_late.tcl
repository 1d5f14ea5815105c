# Why a register's early and late clock arrivals differ in the clock report,
# which applies no derate: the spread of late minus early over the registers,
# and for the register where it is largest, each pin of its clock path with
# both arrivals and both transitions. Read as make clock-report reads a level
# (sta, one corner, partitions flat under their instances at the top).
#
# Inputs (environment): the clock report's CLOCK_* and KIT_DIR, and
# TRACE_REPORT.

set ::script_label early-late
source scripts/script_env.tcl

set level [need CLOCK_LEVEL]
set corner [need CLOCK_CORNER]
set kit [need KIT_DIR]
set report_path [need TRACE_REPORT]
set partitions [optional CLOCK_PARTITIONS]

foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty [need_file $lib]
}
if {[llength $partitions] > 0} { read_verilog [need_file [need CLOCK_PARTITION_NETLIST]] }
read_verilog [need_file [need CLOCK_NETLIST]]
link_design $level
read_spef [need_file [need CLOCK_SPEF]]
foreach instance $partitions { read_spef -path $instance [need_file [need CLOCK_PARTITION_SPEF]] }
set ::clock_tree_built 1
read_sdc [need_file [need CLOCK_SDC]]
set_propagated_clock [all_clocks]
unset_timing_derate

set report [open $report_path w]
proc say {text} {
    puts $::report $text
    puts $text
}

proc value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "early-late: FAIL no $property at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# late minus early at every register of clk (clock gates and spare flops
# left out, as the report's register rows do)
set rows {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set name [get_full_name $pin]
    if {[regexp {(^|/)spare_\d+_} $name]} continue
    lappend rows [list $name [expr {[value $pin arrival_max_rise] - [value $pin arrival_min_rise]}] $pin]
}
set gaps [lsort -real [lmap row $rows { lindex $row 1 }]]
set count [llength $gaps]
say "early and late clock arrivals of $level at $corner, no derate: $count registers of clk"
say [format "late - early (ps): min %.2f, median %.2f, 90th %.2f, max %.2f" [lindex $gaps 0] \
    [lindex $gaps [expr {$count / 2}]] [lindex $gaps [expr {$count * 9 / 10}]] [lindex $gaps end]]

# the register's clock path, from its clock pin up to the port
proc driver_of {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} { return $other }
    }
    return {}
}

foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 1] {
    lassign $row name gap pin
    say ""
    say [format "%s: late - early %.2f ps" $name $gap]
    say [format "  %-58s %-22s %8s %8s %7s %8s %8s" pin cell early late "l-e" "slew min" "slew max"]
    set path {}
    set at $pin
    while {$at ne ""} {
        lappend path $at
        set driver [driver_of $at]
        if {$driver eq ""} break
        lappend path $driver
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
        set at {}
        foreach input $inputs {
            if {[llength [get_property $input clocks]]} { set at $input; break }
        }
    }
    foreach step [lreverse $path] {
        set early [value $step arrival_min_rise]
        set late [value $step arrival_max_rise]
        set cell [get_property [get_cells -quiet -of_objects $step] ref_name]
        say [format "  %-58s %-22s %8.2f %8.2f %7.2f %8.2f %8.2f" [get_full_name $step] \
            [regsub {_ASAP7_75t_\w+$} $cell {}] $early $late [expr {$late - $early}] \
            [value $step slew_min_rise] [value $step slew_max_rise]]
    }
}
close $report
