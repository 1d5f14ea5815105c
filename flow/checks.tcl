# Checks that stop a stage: constraints, macros and supplies

# Every endpoint is timed and every constraint reaches a clock. An input
# without an input delay passes when set_max_delay bounds every path from it,
# as the asynchronous resets at the top are constrained.
proc check_constraints {} {
    set path $::out/reports/check_setup.rpt
    check_setup -verbose > $path.raw
    set channel [open $path.raw]
    set raw [string trim [read $channel]]
    close $channel
    set gaps {}
    set accepted {}
    set heading ""
    set members {}
    foreach line [concat [split $raw "\n"] [list "end"]] {
        if {[string match {  *} $line]} {
            lappend members [string trim $line]
            continue
        }
        if {$heading ne ""} {
            if {[string match "*input ports missing set_input_delay*" $heading]} {
                set open {}
                foreach port $members {
                    if {[bounded_by_max_delay $port]} { lappend accepted $port } else { lappend open $port }
                }
                if {[llength $open]} { lappend gaps "[llength $open] input ports missing set_input_delay and set_max_delay" {*}[lmap port $open { string cat "  " $port }] }
            } else {
                lappend gaps $heading {*}[lmap member $members { string cat "  " $member }]
            }
        }
        set heading [string trim $line]
        set members {}
        if {$heading eq "" || $heading eq "end"} { set heading "" }
    }
    set channel [open $path w]
    foreach port $accepted { puts $channel "accepted: $port has no input delay, set_max_delay bounds it" }
    foreach line $gaps { puts $channel $line }
    close $channel
    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        error "constraints: check_setup found gaps, see $path"
    }
    if {[llength $accepted]} { puts "constraints: [llength $accepted] inputs bounded by set_max_delay alone ([join $accepted {, }])" }
}

proc bounded_by_max_delay {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 1]
    if {![llength $ends]} { return 0 }
    foreach end $ends {
        if {![$end is_path_delay]} { return 0 }
    }
    return 1
}

# Macros are placed and fixed, inside the core, clear of each other, and none
# is a withdrawn master.
proc check_macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set withdrawn {fakeram7_2048x39}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {[$master getName] in $withdrawn} { error "macros: $name is the withdrawn [$master getName]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macros: $name is [$inst getPlacementStatus], not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin is on its net and each net's grid is whole.
proc check_supplies {{option ""}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$option eq "-floorplan"} {
            check_power_grid -net $net -floorplanning -error_file $::out/reports/grid_$net.rpt
        } else {
            check_power_grid -net $net -error_file $::out/reports/grid_$net.rpt
        }
    }
    puts "supplies: every supply pin connected, grids of VDD and VSS whole"
}

# Each named input port drives exactly one buffer and nothing else, from
# placement on. The loads of each go to the stage's report, so the stage that
# breaks a port buffer can be read off.
proc check_port_buffers {stage ports} {
    set block [ord::get_db_block]
    set channel [open $::out/reports/$stage.port_loads w]
    set bad {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend bad "$name has no net"; continue }
        set loads {}
        set masters {}
        foreach iterm [[$bterm getNet] getITerms] {
            lappend masters [[[$iterm getInst] getMaster] getName]
            lappend loads "[[$iterm getInst] getName] ([lindex $masters end])"
        }
        puts $channel "$name: [join $loads {, }]"
        set single [expr {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]}]
        if {!$single} { lappend bad "$name drives [llength $loads] pins: [join $loads {, }]" }
    }
    close $channel
    if {[llength $bad]} { error "port buffers: [join $bad {; }]" }
    puts "port buffers: [join $ports {, }] each drive one buffer"
}
