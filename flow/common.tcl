# Set-up shared by the layout stages of every level

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports

source flow/settings.tcl
source flow/$level/settings.tcl

proc read_list {path} {
    set channel [open $path]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# clock nets
# The signal pin of a cell, its input (input 1) or its output.
proc signal_mterm {master input} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$input && [$mterm getIoType] eq "INPUT"} { return [$mterm getName] }
        if {!$input && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Arrival of $clock's rising edge at a pin at one corner, midway between
# early and late, as sign-off's SDC procedures take a register's latency;
# "" where that clock does not reach the pin.
proc midway_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

# {net inverted} of each net that the clock reaches from $root through
# buffers and inverters, breadth first and $root first. Cells whose names
# match $skip are not walked through.
proc clock_tree_nets {root {skip {}}} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lappend found $entry
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} continue
            if {$skip ne "" && [regexp $skip [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
    return $found
}

# Partition views at the top come in through EXTRA_LEFS and EXTRA_LIBS_<corner>.
proc read_physical {} {
    foreach lef [concat [read_list $::kit/tech.lef.list] [read_list $::kit/cells.lef.list] \
                     [read_list $::kit/macros.lef.list] [env_list EXTRA_LEFS]] {
        read_lef $lef
    }
}

proc read_timing {corner} {
    set corner [string tolower $corner]
    foreach lib [concat [read_list $::kit/cells_$corner.lib.list] [read_list $::kit/macros.lib.list] \
                     [env_list EXTRA_LIBS_[string toupper $corner]]] {
        read_liberty $lib
    }
}

proc read_constraints {{mode func}} {
    read_sdc constraints/$::level.$mode.sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    level_hook constraints
}

# After the tree the port budgets take the mean clock arrival of the
# registers when the SDC is read, so it is read once more after the wires
# are estimated or extracted (parasitics: placement, global_routing or
# extracted).
proc read_constraints_on_wires {parasitics {mode func}} {
    set ::clock_tree_built 1
    read_constraints $mode
    set_propagated_clock [all_clocks]
    estimate_wires $parasitics
    read_constraints $mode
    set_propagated_clock [all_clocks]
    estimate_wires $parasitics
}

proc estimate_wires {parasitics} {
    if {$parasitics eq "extracted"} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $::out/extracted.spef
        read_spef $::out/extracted.spef
    } else {
        estimate_parasitics -$parasitics
    }
}

proc load_stage {stage {corner SS}} {
    read_timing $corner
    read_db $::out/$stage.odb
}

# Several corners in one session, for repair. Views and sign-off time each
# corner alone.
proc load_stage_corners {stage corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set name [string tolower $corner]
        foreach lib [concat [read_list $::kit/cells_$name.lib.list] [read_list $::kit/macros.lib.list] \
                         [env_list EXTRA_LIBS_$corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::out/$stage.odb
}

# Hold repair on the level's margin, with the hold cells freed for it alone.
# A level may name stages that leave hold to the later ones
# (hold_repair_stages).
proc repair_hold {stage} {
    if {[info exists ::hold_repair_stages] && $stage ni $::hold_repair_stages} {
        puts "$stage: hold is left to the stages [join $::hold_repair_stages {, }]"
        return
    }
    unset_dont_use $::hold_cells
    set guard [expr {[info exists ::hold_setup_margin] ? [list -setup_margin $::hold_setup_margin] : {}}]
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent \
        {*}$guard {*}[tool_options repair_timing_hold]
    set_dont_use $::hold_cells
}

proc save_stage {stage} {
    write_db $::out/$stage.odb
    write_def $::out/$stage.def
}

# Steps that only one layout tool offers live beside that tool's make include.
proc hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set script $::env(LAYOUT_HOOKS)/$name.tcl
    if {[file exists $script]} { source $script }
}

# A level adds steps of its own through flow/LEVEL/NAME.tcl, sourced where a
# stage names the point.
proc level_hook {name} {
    set script flow/$::level/$name.tcl
    if {[file exists $script]} { source $script }
}

# Options that only one layout tool takes for a command come from its hooks
# (tools/hooks/options.tcl), so the stages stay portable.
proc tool_options {command} {
    if {![info exists ::tool_options]} { hook options }
    if {[info exists ::tool_options($command)]} { return $::tool_options($command) }
    return {}
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# utilization as sign-off counts it: cells, taps and macros over the core
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return [expr {$used / $core_area}]
}

# parasitics: placement, global_routing, or none where they were read or
# extracted already
proc report_stage {stage {parasitics placement}} {
    set reports $::out/reports
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
    set channel [open $reports/$stage.summary w]
    puts $channel "wns_ps [format %.1f [worst_slack -max]]"
    puts $channel "tns_ps [format %.1f [total_negative_slack -max]]"
    puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
    if {[llength [sta::scenes]] > 1} {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            puts $channel "wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
            puts $channel "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
        }
    }
    puts $channel "utilization [format %.4f [utilization]]"
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    close $channel
    puts [exec cat $reports/$stage.summary]
    if {[info exists ::reset_ports]} { check_port_buffers $stage $::reset_ports }
}
