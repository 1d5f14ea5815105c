# Each spare flop's clock path on a routed level at one corner: the tree net
# it is tapped from and that net's driver, every stage of its own buffer
# chain with its cell, place and the wire it drives, and the arrivals at the
# tap and at the flop. Timed as the clock report times (func SDC, no derate,
# extracted wires); at the top the partitions are their models.
#
# Inputs (environment): TRACE_DATABASE, TRACE_SPEF, TRACE_SDC, TRACE_CORNER,
# KIT_DIR, TRACE_PARTITION_LIB (top only), TRACE_REPORT.

set ::script_label spare-clocks
source scripts/script_env.tcl

set kit [need KIT_DIR]
set corner [need TRACE_CORNER]
foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list] \
                 [optional TRACE_PARTITION_LIB]] {
    read_liberty [need_file $lib]
}
read_db [need_file [need TRACE_DATABASE]]
read_spef [need_file [need TRACE_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need TRACE_SDC]]
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open [need TRACE_REPORT] w]
proc say {text} {
    puts $::report $text
    puts $text
}

proc arrival {name property} {
    set value [get_property [get_pins $name] $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "spare-clocks: FAIL no clock arrival at $name"
        exit 1
    }
    return $value
}

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $::dbu}]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc short {master} { return [regsub {_ASAP7_75t_\w+$} $master {}] }

# the level's own registers' window, as the clock report gives it
set low 1e9
set high -1e9
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || [string match fmc_slice* $cell]} continue
    if {[regexp {^spare_\d+_} $name]} continue
    set low [expr {min($low, [arrival $name arrival_min_rise])}]
    set high [expr {max($high, [arrival $name arrival_max_rise])}]
}
say [format "spare flop clocks of %s at %s: own registers %.1f to %.1f ps (early to late, no derate)" \
    [$block getName] $corner $low $high]

set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} continue
    set flop [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set stages {}
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {![string match "clkbuf_spare_*" [$cell getName]] && ![string match "*spare_*_flop*" [$cell getName]]} break
        set input [$cell findITerm A]
        set stages [linsert $stages 0 [list [$cell getName] [short [[$cell getMaster] getName]] [place_of $cell] [wire_length $net]]]
        set net [$input getNet]
    }
    set tap_driver [driver_iterm $net]
    set tap_cell [expr {$tap_driver eq "" ? "port" : "[[$tap_driver getInst] getName] ([short [[[$tap_driver getInst] getMaster] getName]])"}]
    set at_flop [arrival $flop/CLK arrival_max_rise]
    if {[llength $stages]} {
        set at_tap [arrival [lindex $stages 0 0]/A arrival_max_rise]
    } else {
        set at_tap $at_flop
    }
    say ""
    say [format "%s at %s: %.1f ps (early %.1f), tap %s from %s at %.1f ps, chain %.1f ps over %d stages" $flop [place_of $inst] \
        $at_flop [arrival $flop/CLK arrival_min_rise] [$net getName] $tap_cell $at_tap [expr {$at_flop - $at_tap}] [llength $stages]]
    set total 0.0
    foreach stage $stages {
        lassign $stage name master place length
        set total [expr {$total + $length}]
        say [format "    %-34s %-8s at %-14s drives %6.1f um, output at %.1f ps" $name $master $place $length \
            [arrival $name/Y arrival_max_rise]]
    }
    lappend rows [list $flop $at_flop [llength $stages] $total [expr {$at_flop - $at_tap}]]
}
say ""
say [format "%-16s %9s %7s %9s %9s" flop "late ps" stages "wire um" "chain ps"]
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row flop at count total chain
    say [format "%-16s %9.1f %7d %9.1f %9.1f" $flop $at $count $total $chain]
}
close $report
