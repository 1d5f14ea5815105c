# Setup paths from one input port of burrow_fmc, and where their clock gates hang in the tree, in sta

set ::script_label trace
source [file join [file dirname [file normalize [info script]]] script_env.tcl]

set build [need TRACE_BUILD]
set corner [string toupper [need TRACE_CORNER]]
set mode [expr {[optional TRACE_MODE] eq "" ? "func" : [optional TRACE_MODE]}]
set port_name [expr {[optional TRACE_PORT] eq "" ? "fab_ready" : [optional TRACE_PORT]}]
set endpoint_count [expr {[optional TRACE_ENDPOINTS] eq "" ? 5 : [optional TRACE_ENDPOINTS]}]
set root [file dirname [file normalize $build]]
set kit $build/kit

proc fail {message} {
    puts "trace: FAIL $message"
    exit 1
}

# libraries
# The partitions come in as their own Liberty view of this corner.
foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty [need_file $lib]
}
read_liberty [need_file $build/fmc_slice/views/fmc_slice_$corner.lib]

# netlist
read_verilog [need_file $build/burrow_fmc/final/burrow_fmc.v]
link_design burrow_fmc

# parasitics
# Sign-off extracts its own SPEF. Builds without a sign-off run fall back on
# the flow's final one, and the report says which was read.
set spef [optional TRACE_SPEF]
if {$spef eq ""} {
    set spef $build/signoff-full/burrow_fmc/parasitics/$corner.spef
    if {![file isfile $spef]} { set spef $build/burrow_fmc/final/burrow_fmc_$corner.spef }
}
read_spef [need_file $spef]

set unannotated {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no parasitic annotation summary"
}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# constraints
# The tree is built, so the SDC's at_mean_arrival picks a reference pin for
# the port budgets.
set sdc [need_file [expr {[optional TRACE_SDC] eq "" ? "$root/constraints/burrow_fmc.$mode.sdc" : [optional TRACE_SDC]}]]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

set port [get_ports -quiet $port_name]
if {[llength $port] != 1} { fail "no port $port_name" }

# placement
# Locations in um from the final DEF, backslashes dropped to match the
# netlist's names.
set def [need_file $build/burrow_fmc/final/burrow_fmc.def]
set places [dict create]
set channel [open $def]
set section ""
set dbu 0
set pin_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS)} $line]} { set section ""; continue }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
            dict set places [string map {\\ {}} $name] [list $x $y]
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*- (\S+) } $line -> name]} { set pin_name [string map {\\ {}} $name] }
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            dict set places $pin_name [list $x $y]
        }
    }
}
close $channel
if {$dbu == 0 || [dict size $places] == 0} { fail "no placement read from $def" }

proc place_of {name} {
    if {![dict exists $::places $name]} { fail "no placement of $name" }
    lmap value [dict get $::places $name] { expr {double($value) / $::dbu} }
}

proc owner {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc distance {from to} {
    lassign [place_of $from] x1 y1
    lassign [place_of $to] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc where {name} {
    format "(%.1f, %.1f)" {*}[place_of $name]
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc cell_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

# paths from the port
puts "trace: $build $corner $mode, port $port_name"
puts "trace: parasitics [file normalize $spef]"
puts "trace: constraints $sdc"
puts ""
report_checks -from $port -path_delay max -fields {cap slew fanout} -digits 1

# Path ends go stale at the timer's next search, so every figure is taken
# off them before anything else is asked.
set ends {}
foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set direction [get_property $pin direction]
        set cell [expr {$direction eq "output" ? [cell_of $pin] : ""}]
        lappend points [list [get_full_name $pin] [get_property $point arrival] $direction $cell]
    }
    lappend ends [dict create \
        endpoint [get_full_name [get_property $path_end endpoint]] \
        clock_pin [get_full_name [get_property $path_end endpoint_clock_pin]] \
        clock [get_name [get_property $path_end startpoint_clock]] \
        slack [get_property $path_end slack] \
        points $points]
}
if {[llength $ends] == 0} { fail "no setup path from $port_name" }
set clock_name [dict get [lindex $ends 0] clock]

# reference pin
# sdc.tcl keeps the pin it chose for each clock. Inside sta it has no
# database to tell macros apart, so the SRAMs and partition pins count in
# the mean here but not in sign-off, and the two may choose different pins.
set reference ""
foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
    set reference [get_pins [string range $key [string length "$clock_name,"] end]]
}
if {$reference eq ""} { fail "the SDC chose no reference pin for $clock_name" }
set mean [mean_clock_arrival $clock_name]

set signoff_reference ""
set effective $build/signoff-full/burrow_fmc/timing/$mode/$corner/effective.sdc
if {[file isfile $effective]} {
    set pattern [format {-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{%s\}\]} $port_name]
    set channel [open $effective]
    while {[gets $channel line] >= 0} {
        if {[string match "set_input_delay *-max *" $line] &&
            [regexp -- $pattern $line -> name]} {
            set signoff_reference [get_pins -quiet $name]
            if {$signoff_reference eq ""} { fail "sign-off's reference pin $name is not in this netlist" }
        }
    }
    close $channel
}

puts ""
puts [format "reference pin (this session): %s  late %.1f  early %.1f  mean of the registers %.1f" \
          [get_full_name $reference] [arrival $reference max] [arrival $reference min] $mean]
if {$signoff_reference ne ""} {
    puts [format "reference pin (sign-off):     %s  late %.1f  early %.1f" \
              [get_full_name $signoff_reference] [arrival $signoff_reference max] [arrival $signoff_reference min]]
} else {
    puts "reference pin (sign-off):     not found in $effective"
}

# endpoints
# The capture edge is the early arrival at the clock pin and the launch is
# the late arrival at the reference pin, so their gap comes straight off
# the slack.
set reference_late [arrival $reference max]
puts ""
puts [format "%-46s %-20s %7s %7s %7s %7s %6s %5s %6s %6s %6s" \
          endpoint cell slack data clock gap stages cells wires port-um gate-um]
set gates {}
set shown {}
set path_cells {}
foreach path_end $ends {
    set end_pin [get_pins [dict get $path_end endpoint]]
    set clock_pin [get_pins [dict get $path_end clock_pin]]
    set cell [cell_of $end_pin]
    if {[string match ICG* $cell]} { lappend gates $clock_pin }
    if {[llength $shown] >= $endpoint_count} continue
    lappend shown $clock_pin

    set previous ""
    set stages 0
    set cell_delay 0
    set wire_delay 0
    set first_cell ""
    set cells {}
    foreach point [dict get $path_end points] {
        lassign $point name time direction point_cell
        if {$previous ne ""} {
            if {$direction eq "output"} {
                set cell_delay [expr {$cell_delay + $time - $previous}]
                incr stages
                lappend cells [format "%s %s %.1f" [owner [get_pins $name]] $point_cell [expr {$time - $previous}]]
                if {$first_cell eq ""} { set first_cell [owner [get_pins $name]] }
            } else {
                set wire_delay [expr {$wire_delay + $time - $previous}]
            }
        }
        set previous $time
        if {[dict exists $::unannotated $name]} {
            fail "$name on the path from $port_name has no parasitics"
        }
    }
    set end_cell [owner $end_pin]
    if {$first_cell eq ""} { set first_cell $port_name }
    puts [format "%-46s %-20s %7.1f %7.1f %7.1f %7.1f %6d %5.1f %6.1f %6.1f %6.1f" \
              [get_full_name $end_pin] $cell [dict get $path_end slack] $previous \
              [arrival $clock_pin min] [expr {$reference_late - [arrival $clock_pin min]}] \
              $stages $cell_delay $wire_delay [distance $port_name $first_cell] [distance $first_cell $end_cell]]
    lappend path_cells [join $cells ", "]
}
puts "stages: cells after the port; cells, wires: their delay in ps; port-um: port to its first cell, gate-um: that cell to the endpoint (Manhattan)"
puts "port $port_name at [where $port_name]"
foreach pin $shown cells $path_cells {
    puts "  [owner $pin] at [where [owner $pin]]: $cells"
}
if {[llength $gates] == 0} { puts "no clock gate among the endpoints of $port_name" }

# clock chains
# From a clock pin back to the clock's port through buffers and gates.
proc clock_chain {pin} {
    set chain {}
    while {[llength $chain] < 64} {
        set net [get_nets -of_objects $pin]
        set source [get_ports -quiet -of_objects $net]
        if {[llength $source] > 0} {
            set top_pin [sta::find_pin [get_full_name $source]]
            if {$top_pin eq "NULL" || $top_pin eq ""} { fail "no pin for port [get_full_name $source]" }
            return [linsert $chain 0 $top_pin]
        }
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} { set driver $candidate }
        }
        if {$driver eq ""} { fail "no driver on [get_full_name $net]" }
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            fail "clock driver [get_full_name $driver] has no parasitics"
        }
        set chain [linsert $chain 0 $driver]
        set pin ""
        foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
            if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]] > 0} {
                set pin $input
            }
        }
        if {$pin eq ""} { fail "no clock input on [owner $driver]" }
    }
    fail "clock chain of [get_full_name $pin] does not end at a port"
}

proc sinks_below {driver} {
    set kinds [dict create]
    set waiting [list $driver]
    while {[llength $waiting] > 0} {
        set waiting [lassign $waiting pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $load direction] ne "input"} continue
            set cell [cell_of $load]
            set name [owner $load]
            if {[string match ICG* $cell]} {
                set kind gates
            } elseif {[string match fakeram* $cell]} {
                set kind SRAMs
            } elseif {$cell eq "fmc_slice"} {
                set kind partitions
            } elseif {[regexp {^spare_} $name]} {
                set kind spares
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [get_pins -of_objects [get_cells -of_objects $load]] {
                    if {[get_property $output direction] eq "output"} { lappend waiting $output }
                }
                continue
            } else {
                set kind registers
            }
            dict incr kinds $kind
        }
    }
    set words {}
    dict for {kind count} $kinds { lappend words "$count $kind" }
    return [join $words ", "]
}

proc print_chain {label pin} {
    set chain [clock_chain $pin]
    set buffers [expr {[llength $chain] - 1}]
    puts ""
    puts [format "%s [get_full_name $pin] at %s: %d cells from the port, early %.1f late %.1f" \
              $label [where [owner $pin]] $buffers [arrival $pin min] [arrival $pin max]]
    foreach driver $chain {
        set net [get_nets -of_objects $driver]
        set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
        set cell [expr {[get_property $driver is_port] ? "port" : [cell_of $driver]}]
        if {[get_property $driver is_port]} { set fanout - }
        puts [format "  %-44s %-20s fanout %3s  %-16s early %6.1f late %6.1f" \
                  [get_full_name $driver] $cell $fanout [where [owner $driver]] \
                  [arrival $driver min] [arrival $driver max]]
    }
    return $chain
}

foreach name [lsort -unique [lmap pin [concat $gates $shown] { get_full_name $pin }]] {
    set pin [get_pins $name]
    set kind [expr {[string match ICG* [cell_of $pin]] ? "gate" : "register"}]
    set chain [print_chain $kind $pin]

    # The branch point above the pin's own leaf, with every buffer hung
    # on it and what each one clocks.
    if {[llength $chain] < 3} continue
    set branch [lindex $chain end-1]
    puts "  on [owner $branch] ([cell_of $branch]):"
    foreach load [get_pins -of_objects [get_nets -of_objects $branch]] {
        if {[get_property $load direction] ne "input"} continue
        set load_name [owner $load]
        set cell [cell_of $load]
        set below ""
        if {[regexp {^(BUF|INV|HB)} $cell]} {
            foreach output [get_pins -of_objects [get_cells -of_objects $load]] {
                if {[get_property $output direction] eq "output"} { set below [sinks_below $output] }
            }
        }
        puts [format "    %-44s %-20s %-16s %5.1f um  %s" $load_name $cell [where $load_name] \
                  [distance $load_name [owner $pin]] $below]
    }
}

foreach {label pin} [list "reference (this session)" $reference "reference (sign-off)" $signoff_reference] {
    if {$pin eq ""} continue
    print_chain $label $pin
}

puts ""
puts "trace: done $corner $mode, [llength $ends] endpoints from $port_name, [llength $gates] clock gates"
