# Port arcs of a level's Liberty view against flat timing through its netlists

set ::script_label view_arcs
source [file join [file dirname [info script]] script_env.tcl]

proc fail {message} {
    puts "view_arcs: FAIL $message"
    exit 1
}

set side [need ARCS_SIDE]
set corner [need ARCS_CORNER]
set level [need ARCS_LEVEL]
set kit [need KIT_DIR]
set liberty [need_file [need ARCS_LIBERTY]]
set sdc [need_file [need ARCS_SDC]]
set out [need ARCS_OUT]
if {$side ni {view flat}} { fail "ARCS_SIDE must be view or flat, not $side" }

# arcs of the view
# Every line of the cell group must be read. The clock pins' groups
# (pulse width, period, tree paths) are counted but not timed, since the
# timer reads them as no path.
set arcs {}
set skipped 0
set stack {}
set pin ""
set direction ""
set bus_direction ""
set continued 0
set number 0
set channel [open $liberty]
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$continued} {
        if {[regexp {^"[^"]*"\);$} $line]} {
            set continued 0
        } elseif {![regexp {^"[^"]*",\s*\\$} $line]} {
            fail "$liberty line $number not read: $line"
        }
        continue
    }
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
        lappend stack $group
        switch $group {
            pin { set pin $name; set direction $bus_direction }
            bus { set bus_direction "" }
            timing { set related ""; set kind ""; set edges {} }
            rise_constraint - cell_rise { lappend edges rise }
            fall_constraint - cell_fall { lappend edges fall }
        }
        continue
    }
    if {$line eq "\}"} {
        if {![llength $stack]} { fail "$liberty line $number closes a group that was never opened" }
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$group eq "timing" && "cell" in $stack} {
            switch $kind {
                setup_rising - hold_rising - rising_edge {
                    if {$related eq ""} { fail "$liberty line $number: $pin has a $kind group with no related pin" }
                    set arc [string map {_rising "" rising_edge clock_to_output} $kind]
                    set known [expr {[dict exists $arcs $pin $related $arc] ? [dict get $arcs $pin $related $arc] : {}}]
                    dict set arcs $pin $related $arc [lsort -unique [concat $known $edges]]
                }
                min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path { incr skipped }
                default { fail "$liberty line $number: $pin has a $kind arc, which this check does not time" }
            }
        }
        if {$group eq "pin"} { set pin "" }
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
        switch $key {
            direction {
                if {$pin eq ""} { set bus_direction $value } else { set direction $value }
                if {$pin ne ""} { dict set directions $pin $value }
            }
            related_pin { set related $value }
            timing_type { set kind $value }
        }
        continue
    }
    if {[regexp {^\w+\s*\(.*\)\s*;$} $line]} continue
    if {[regexp {^\w+\s*\(\s*"[^"]*",\s*\\$} $line]} {
        set continued 1
        continue
    }
    fail "$liberty line $number not read: $line"
}
close $channel
if {[llength $stack] || $continued} { fail "$liberty ends inside a group" }
if {![dict size $arcs]} { fail "$liberty holds no setup, hold or clock-to-output arc" }

# design
foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty $lib
}
if {$side eq "view"} {
    read_liberty $liberty
    set wrapper [file rootname $out].v
    set widths {}
    dict for {name value} $directions {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict set widths $base [expr {[dict exists $widths $base] ? max($bit, [dict get $widths $base]) : $bit}]
        } else {
            dict set widths $name -1
        }
        dict set bases [regsub {\[\d+\]$} $name {}] [expr {$value eq "output" ? "output" : "input"}]
    }
    set channel [open $wrapper w]
    puts $channel "module ${level}_view ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        puts $channel "  [dict get $bases $base] [expr {$width < 0 ? "" : "\[$width:0\] "}]$base;"
    }
    puts $channel "  $level u_view ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_view
} else {
    set partitions [need ARCS_PARTITIONS]
    set partition_netlist [need_file [need ARCS_PARTITION_NETLIST]]
    set partition_spef [need_file [need ARCS_PARTITION_SPEF]]
    read_verilog $partition_netlist
    read_verilog [need_file [need ARCS_NETLIST]]
    link_design $level
    read_spef [need_file [need ARCS_SPEF]]
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}

# constraints
# The view was written from the func SDC without its port delays, driving
# cells and uncertainty, so both sides are timed from the bare clock edge at
# the clock port with zero slew on every input. Derates stay in unless
# ARCS_DERATE is 0: the flat side then carries the block's own variation, and
# the view side applies it to the model's arcs as a chip would.
set derate [expr {[optional ARCS_DERATE] ne "0"}]
set dropped {set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty|source|.*at_mean_arrival}
if {!$derate} { append dropped {|set_timing_derate} }
# The core period comes from CORE_PERIOD_PS through the SDC's own variable,
# which the clock definition needs.
set kept {create_clock|set_load|set_case_analysis|set core_period}
if {$derate} { append kept {|set_timing_derate} }
# The view writer times a port under a max delay without clock latency (an
# asynchronous reset) as a plain check against its related clock. The flat
# side leaves out the SDC lines that ARCS_UNCLOCKED matches to do the same.
set unclocked [optional ARCS_UNCLOCKED]
set channel [open $sdc]
set commands {}
foreach line [split [read $channel] "\n"] {
    if {[regexp "^\\s*(set \\w+ \\\[)?($dropped)\\M" $line]} continue
    if {$side eq "view" && ![regexp "^\\s*($kept)\\M" $line]} continue
    if {$side eq "flat" && $unclocked ne "" && [regexp $unclocked $line]} continue
    append commands $line "\n"
}
close $channel
set filtered [file rootname $out].sdc
set channel [open $filtered w]
puts -nonewline $channel $commands
close $channel
set ::clock_tree_built 1
read_sdc -echo $filtered
set_propagated_clock [all_clocks]

set clocks [dict create]
dict for {port related} $arcs {
    if {![llength [get_ports -quiet $port]]} { fail "$port of the view is no port of the $side $level" }
    dict for {clock kinds} $related {
        if {![llength [get_clocks -quiet $clock]]} { fail "$port is related to $clock, which the SDC does not define" }
        if {[dict get $directions $port] eq "output"} {
            set_output_delay 0 -add_delay -clock $clock [get_ports $port]
        } else {
            set_input_delay 0 -add_delay -clock $clock [get_ports $port]
        }
        dict lappend clocks $port $clock
    }
}

# values
# With the port delays at 0, a setup arc is the period less the port's setup
# slack, a hold arc the negative of its hold slack, and the clock-to-output
# range the period less the setup slack and the hold slack themselves.
proc port_slack {port delay edge} {
    set slack [get_property [get_ports $port] slack_${delay}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    return $slack
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set values {}
dict for {port related} $arcs {
    if {[llength [dict get $clocks $port]] > 1} { fail "$port is related to more than one clock, which its slack cannot tell apart" }
    dict for {clock kinds} $related {
        set period [get_property [get_clocks $clock] period]
        dict for {kind edges} $kinds {
            foreach edge {rise fall} {
                set setup [port_slack $port max $edge]
                set hold [port_slack $port min $edge]
                switch $kind {
                    setup { set found [list setup [expr {$setup eq "" ? "" : $period - $setup}]] }
                    hold { set found [list hold [expr {$hold eq "" ? "" : -$hold}]] }
                    clock_to_output {
                        set found [list clock_to_output_max [expr {$setup eq "" ? "" : $period - $setup}] \
                                       clock_to_output_min $hold]
                    }
                }
                foreach {name value} $found {
                    if {$edge ni $edges} {
                        # an edge that the view leaves out must have no path here either
                        if {$value ne ""} { dict set values "$port $clock $name $edge" $value }
                    } elseif {$value eq ""} {
                        fail "no timed path for the $name arc of $port ($edge) and $clock in the $side $level at $corner"
                    } else {
                        dict set values "$port $clock $name $edge" $value
                    }
                }
            }
        }
    }
}

# Ports that the view gives no arc must have no timed path here either.
set bare 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $arcs $name] || $name in $clock_ports} continue
    incr bare
    foreach delay {max min} {
        foreach edge {rise fall} {
            set slack [port_slack $name $delay $edge]
            if {$slack ne ""} { dict set values "$name - untimed_$delay $edge" $slack }
        }
    }
}

set channel [open $out w]
dict for {key value} $values {
    puts $channel [format "%s %.2f" $key $value]
}
close $channel
puts "view_arcs: $side $level $corner, [dict size $arcs] ports with [dict size $values] values by edge, $bare ports with no arc, $skipped clock-pin groups not timed, derates [expr {$derate ? "in" : "out"}], written to $out"
if {$side eq "view"} { exit 0 }

# comparison with the view
# The difference is the view's value less flat timing's. Below zero on a
# setup or hold arc, or above zero on a clock-to-output minimum, the view asks
# less of the chip than the netlists do, so it is optimistic.
set limit [expr {[optional ARCS_LIMIT] eq "" ? 1.0 : [optional ARCS_LIMIT]}]
set view [dict create]
set number 0
foreach line [read_list [need_file [need ARCS_VIEW_VALUES]]] {
    incr number
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        fail "[need ARCS_VIEW_VALUES] line $number not read: $line"
    }
    dict set view [join [lrange $line 0 3]] [lindex $line 4]
}
foreach key [dict keys $view] {
    if {![dict exists $values $key]} { fail "the view side has $key, which flat timing does not time" }
}
foreach key [dict keys $values] {
    if {![dict exists $view $key]} { fail "flat timing has $key, which the view side does not time" }
}

set report [open [need ARCS_REPORT] w]
puts $report [format "%-24s %-8s %-20s %-4s %9s %9s %8s  %s" port clock arc edge view flat diff "view for hold, setup"]
set over 0
set worst {0 ""}
dict for {key flat} $values {
    lassign $key port clock kind edge
    set diff [expr {[dict get $view $key] - $flat}]
    switch -glob $kind {
        hold { set sign [expr {$diff < 0 ? "optimistic for hold" : "pessimistic for hold"}] }
        setup { set sign [expr {$diff < 0 ? "optimistic for setup" : "pessimistic for setup"}] }
        clock_to_output_min { set sign [expr {$diff > 0 ? "optimistic for hold" : "pessimistic for hold"}] }
        clock_to_output_max { set sign [expr {$diff < 0 ? "optimistic for setup" : "pessimistic for setup"}] }
        default { set sign "" }
    }
    if {abs($diff) > abs([lindex $worst 0])} { set worst [list $diff $key] }
    if {abs($diff) <= $limit} continue
    incr over
    puts $report [format "%-24s %-8s %-20s %-4s %9.2f %9.2f %+8.2f  %s" $port $clock $kind $edge [dict get $view $key] $flat $diff $sign]
}
close $report
puts [format "view_arcs: %s %s, %d of %d values differ from flat timing by more than %.1f ps, largest %+.2f ps at %s, listed in %s" \
          $level $corner $over [dict size $values] $limit {*}$worst [need ARCS_REPORT]]
