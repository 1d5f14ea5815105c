# Routed netlist, SPEF and one mode's SDC of a hand-off, read back by the timer at one corner

set level $::env(LEVEL)
set problems {}

foreach lib $::env(NETLIST_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level

# Cells without a timing model must be physical only (fill, decap, taps).
set physical $::env(PHYSICAL_CELLS)
set unmodelled 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} continue
    set cell [get_property $inst ref_name]
    if {![llength [lmap pattern $physical { if {[string match $pattern $cell]} { set pattern } else continue }]]} {
        lappend problems "[get_full_name $inst] ($cell) has no timing model"
    }
    incr unmodelled
}

# The SPEF goes in ahead of the constraints, since the port budgets take the
# mean clock arrival when the SDC is read.
read_spef $::env(NETLIST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NETLIST_SDC)
set_propagated_clock [all_clocks]

# The committed SDC is written out as the timer holds it, with each port
# budget's reference register named, for a hand-off SDC of this corner.
if {[info exists ::env(NETLIST_WRITE_SDC)]} {
    write_sdc -no_timestamp $::env(NETLIST_WRITE_SDC)
}

# A driver without parasitics must drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend problems "$name drives [get_full_name $net] without parasitics"
    }
    incr unannotated
}

# Functional mode leaves no endpoint unconstrained. In shift the clock gates'
# test enable is held at 1, and the timer passes no clock edge through such a
# gate, so the registers behind the gates launch nothing here. Their shift
# paths are only counted, and sign-off's own shift timing judges them.
with_output_to_variable setup_checks { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $setup_checks "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        incr unconstrained
        if {!$::env(NETLIST_UNTIMED_OK)} { lappend problems "unconstrained endpoint $name" }
    } elseif {![regexp {unconstrained endpoints} $line] && [string trim $line] ne ""} {
        lappend problems "check_setup: $line"
    }
}
with_output_to_variable other_checks { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }
foreach line [split [string trim $other_checks] "\n"] {
    if {$line ne ""} { lappend problems "check_setup: $line" }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set endpoints [llength [sta::endpoints]]
if {$setup < 0} { lappend problems "setup slack $setup ps" }
if {$hold < 0} { lappend problems "hold slack $hold ps" }
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# worst setup and hold slack through each port, to hold one SDC against another
if {[info exists ::env(NETLIST_PORTS)]} {
    set rows [lmap port [concat [all_inputs] [all_outputs]] {
        list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }]
    set channel [open $::env(NETLIST_PORTS) w]
    puts $channel [join [lsort -index 0 $rows] "\n"]
    close $channel
}

foreach problem [lrange $problems 0 40] { puts "problem: $problem" }
puts [format "read_netlist: %s %s at %s: setup %+.2f ps, hold %+.2f ps, tns %.1f ps, %d endpoints, %d unconstrained, %d cells without a model (physical), %d unloaded drivers without parasitics, %d problems" \
    $level [file rootname [file tail $::env(NETLIST_SDC)]] $::env(CORNER) $setup $hold [total_negative_slack -max] \
    $endpoints $unconstrained $unmodelled $unannotated [llength $problems]]
if {[llength $problems]} { error "read_netlist: [llength $problems] problems" }
