# Port arcs of a level at one corner, from its routed netlist or from its Liberty model

set level $::env(LEVEL)
set corner $::env(CORNER)
set source_kind $::env(ARCS_FROM)

proc pairs {name} {
    if {![info exists ::env($name)]} { return {} }
    return $::env($name)
}

# design
if {$source_kind eq "routed"} {
    foreach lib $::env(ARCS_LIBS) { read_liberty $lib }
    read_verilog $::env(ARCS_NETLIST)
    link_design $level
    read_spef $::env(ARCS_SPEF)
} elseif {$source_kind eq "model"} {
    read_liberty $::env(ARCS_MODEL)
    set ports {}
    foreach {port clock} [concat [pairs ARCS_CLOCKS] [pairs ARCS_INPUTS] [pairs ARCS_OUTPUTS] [pairs ARCS_CASE]] {
        if {$port ni $ports} { lappend ports $port }
    }
    set wrapper [file join [file dirname $::env(ARCS_OUT)] ${level}_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${level}_wrapper ([join $ports {, }]);"
    foreach port $ports {
        set lib_pin [get_lib_pins */$level/$port]
        if {[llength $lib_pin] != 1} { error "compare_arcs: $level model has no single pin $port" }
        puts $channel "  [expr {[get_property $lib_pin direction] eq "output" ? "output" : "input"}] $port;"
    }
    puts $channel "  $level u_$level ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_wrapper
} else {
    error "compare_arcs: ARCS_FROM must be routed or model"
}

# constraints
# Ports are timed against the bare clock edge at the clock port, with no
# uncertainty, derate or driving cell, as the model was written.
foreach {port period} [pairs ARCS_CLOCKS] {
    create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
foreach {port value} [pairs ARCS_CASE] {
    set_case_analysis $value [get_ports $port]
}
foreach {port clock} [pairs ARCS_INPUTS] {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} [pairs ARCS_OUTPUTS] {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# arcs
# setup and hold: what the port needs before and after the clock edge
# clock to output: the latest and earliest arrival at the port, which an
# output delay of 0 turns into the setup slack's complement and the hold slack
proc slack_of {direction args} {
    set paths [find_timing_paths -path_delay $direction {*}$args -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set results [open $::env(ARCS_OUT) w]
foreach {port clock} [pairs ARCS_INPUTS] {
    set period [get_property [get_clocks $clock] period]
    set setup [slack_of max -from [get_ports $port]]
    set hold [slack_of min -from [get_ports $port]]
    if {$setup eq "" || $hold eq ""} { error "compare_arcs: no timed path from $port in the $source_kind $level" }
    puts $results [format "%s %s setup %.1f" $corner $port [expr {$period - $setup}]]
    puts $results [format "%s %s hold %.1f" $corner $port [expr {-$hold}]]
}
foreach {port clock} [pairs ARCS_OUTPUTS] {
    set period [get_property [get_clocks $clock] period]
    set setup [slack_of max -to [get_ports $port]]
    set hold [slack_of min -to [get_ports $port]]
    if {$setup eq "" || $hold eq ""} { error "compare_arcs: no timed path to $port in the $source_kind $level" }
    puts $results [format "%s %s clock_to_output_max %.1f" $corner $port [expr {$period - $setup}]]
    puts $results [format "%s %s clock_to_output_min %.1f" $corner $port $hold]
}
close $results
puts "arcs: $source_kind $level $corner, [expr {[llength [pairs ARCS_INPUTS]] / 2}] inputs and [expr {[llength [pairs ARCS_OUTPUTS]] / 2}] outputs written to $::env(ARCS_OUT)"
