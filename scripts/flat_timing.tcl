# Flat timing of burrow_fmc with its partitions read as netlists, one corner
# and one mode a session. Run in sta, or in openroad with FLAT_STEP=estimate
# to write a placed level's estimated SPEF before routed parasitics exist.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc read_list {path} {
    if {![file exists $path]} {
        puts "flat: FAIL no file $path"
        exit 1
    }
    set channel [open $path]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

proc optional {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

proc read_file {path} {
    if {![file exists $path]} {
        puts "flat: FAIL no file $path"
        exit 1
    }
}

set kit [need KIT_DIR]
set corner [string tolower [need FLAT_CORNER]]

# estimated parasitics of one placed level
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
    foreach lef [concat [read_list $kit/tech.lef.list] [read_list $kit/cells.lef.list] \
                     [read_list $kit/macros.lef.list] [optional EXTRA_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat [read_list $kit/cells_$corner.lib.list] [read_list $kit/macros.lib.list]] {
        read_liberty $lib
    }
    read_def [need FLAT_DEF]
    source [need PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file [need FLAT_SPEF]
    puts "flat: wrote [need FLAT_SPEF]"
    exit 0
}

set mode [need FLAT_MODE]
set top [need FLAT_TOP]
set out [need FLAT_OUT]
file mkdir $out

# libraries
# The partitions come in as netlists, so their Liberty views stay out.
foreach lib [concat [read_list $kit/cells_$corner.lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty $lib
}

# netlists
set partition_netlist [need FLAT_PARTITION_NETLIST]
set top_netlist [need FLAT_TOP_NETLIST]
read_file $partition_netlist
read_file $top_netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

# parasitics
set instances [need FLAT_PARTITIONS]
read_file [need FLAT_TOP_SPEF]
read_spef [need FLAT_TOP_SPEF]
foreach instance $instances {
    read_file [need FLAT_PARTITION_SPEF]
    read_spef -path $instance [need FLAT_PARTITION_SPEF]
}

# constraints
# Placed netlists have no clock tree, so their clocks stay ideal. With a tree,
# clock_tree_built makes the SDC count port budgets from the mean arrival at
# the registers of both levels.
set clocks [need FLAT_CLOCKS]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [need FLAT_SDC]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The shift SDC holds scan_en at 1, and OpenSTA passes no edge through an ICG
# whose SE is constant, which leaves every gated register untimed. Here the
# constant goes to the flops' SE pins only, and the gates' SE pins, now
# without a timing check, are left out of the count of untimed endpoints.
set gate_enables {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set flop_enables {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDF* $cell]} {
            lappend flop_enables $pin
        } elseif {[string match ICG* $cell]} {
            dict set gate_enables [get_full_name $pin] 1
        }
    }
    set_case_analysis 1 $flop_enables
    puts "flat: scan_en held at 1 on [llength $flop_enables] flop pins"
}

# untimed endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set channel [open $out/unconstrained.rpt]
set untimed 0
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || [dict exists $gate_enables $name]} continue
    incr untimed
}
close $channel

# reports
set label "$corner $mode"
report_checks -path_delay max -group_path_count 10 -digits 1 -format full_clock_expanded \
    > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded \
    > $out/hold.rpt
# The worst hold slack through each input pin of each partition, to set
# against the top's own timing of that pin on the partition's model, and the
# hold slack of every endpoint, to set each partition end against the
# partition alone. Both serve the study of the repair margins only.
if {[info exists ::env(FLAT_PIN_SLACK)] && $::env(FLAT_PIN_SLACK)} {
    report_checks -path_delay min -format end -group_path_count 10000000 -endpoint_path_count 1 -digits 2 \
        > $out/hold_ends.rpt
    set channel [open $out/hold_pins.rpt w]
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "input"} continue
            set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
            if {![llength $ends]} continue
            puts $channel "[get_full_name $pin] [format %.2f [get_property [lindex $ends 0] slack]]"
        }
    }
    close $channel
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

set channel [open $out/summary w]
puts $channel "setup_wns_ps [format %.1f $setup]"
puts $channel "setup_tns_ps [format %.1f $setup_tns]"
puts $channel "hold_wns_ps [format %.1f $hold]"
puts $channel "hold_tns_ps [format %.1f $hold_tns]"
puts $channel "untimed_endpoints $untimed"
close $channel

set verdict pass
if {$setup < 0 || $hold < 0 || $untimed > 0} { set verdict FAIL }
puts [format "flat: %s %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f) untimed %d" \
          $verdict $label $setup $setup_tns $hold $hold_tns $untimed]
exit [expr {$verdict eq "pass" ? 0 : 1}]
