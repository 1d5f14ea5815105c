# Hold path to one pin of the top at one corner, with the nets of its data and clock paths, in sta

set ::script_label "pin hold"
source [file join [file dirname [info script]] script_env.tcl]

set build [need TRACE_BUILD]
set corner [need TRACE_CORNER]
set spef [need_file [need TRACE_SPEF]]
set out [need TRACE_OUT]
set endpoint_name [optional TRACE_PIN]
if {$endpoint_name eq ""} { set endpoint_name {u_table.g_bank[0].u_sram.u_macro/wd_in[12]} }
set sdc [optional TRACE_SDC]
if {$sdc eq ""} { set sdc [file join [file dirname [file normalize $build]] constraints burrow_fmc.func.sdc] }
need_file $sdc
file mkdir $out

# libraries and netlist
# The partitions come in as their timing views, as sign-off reads them.
set kit $build/kit
foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list] \
                 [need_file $build/fmc_slice/views/fmc_slice_$corner.lib]] {
    read_liberty [need_file $lib]
}
read_verilog [need_file $build/burrow_fmc/final/burrow_fmc.v]
link_design burrow_fmc

# parasitics
# Sign-off's extraction writes | as its hierarchy divider and the layout
# tool's writes /, so the divider is taken from the file's own header.
set channel [open $spef]
set divider ""
for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
}
close $channel
if {$divider eq ""} {
    puts "$::script_label: FAIL no DIVIDER in the header of $spef"
    exit 1
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# hold path
set endpoint [get_pins -quiet $endpoint_name]
if {[llength $endpoint] != 1} {
    puts "$::script_label: FAIL no pin $endpoint_name"
    exit 1
}
set ends [find_timing_paths -to $endpoint -path_delay min -group_path_count 1]
if {![llength $ends]} {
    puts "$::script_label: FAIL no hold path to $endpoint_name"
    exit 1
}

# The path is read out before any other search or report, which frees it.
set path_end [lindex $ends 0]
set slack [get_property $path_end slack]
set launch_pin [get_property $path_end startpoint]
set capture_pin [get_property $path_end endpoint_clock_pin]
set points {}
foreach point [get_property $path_end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
}
unset path_end ends
report_checks -to $endpoint -path_delay min -format full_clock_expanded -fields {cap slew input_pins} -digits 2 \
    > $out/hold.rpt

# The launch register's clock pin is the startpoint, and the data path runs
# from its output.
set launch_cell [get_cells -of_objects $launch_pin]
set launch_clock {}
foreach pin [get_pins -of_objects $launch_cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend launch_clock $pin }
}
if {[llength $launch_clock] != 1} {
    puts "$::script_label: FAIL launch cell [get_full_name $launch_cell] has [llength $launch_clock] clock pins"
    exit 1
}

# clock paths
# Each clock path is followed back from its sink through the wire and cell
# arcs whose input carries the clock. Only buffers and clock gates are
# expected in the tree, so every pin sees the clock's rising edge.
proc clock_path {sink} {
    set pins [list $sink]
    set pin $sink
    while {1} {
        set from {}
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} continue
                if {![sta::is_clock [$edge from_pin]]} continue
                if {[$edge from_pin] ni $from} { lappend from [$edge from_pin] }
            }
            $edges finish
        }
        if {[llength $from] == 0} break
        if {[llength $from] > 1} {
            puts "$::script_label: FAIL [get_full_name $pin] has [llength $from] clock inputs"
            exit 1
        }
        set pin [lindex $from 0]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {^(BUF|ICG)} $cell]} {
                puts "$::script_label: FAIL clock path through $cell at [get_full_name $pin]"
                exit 1
            }
        }
        set pins [linsert $pins 0 $pin]
    }
    if {![[lindex $pins 0] is_top_level_port]} {
        puts "$::script_label: FAIL clock path of [get_full_name $sink] ends at [get_full_name [lindex $pins 0]]"
        exit 1
    }
    return $pins
}

proc cells_on {pins} {
    set count 0
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr count }
    }
    return $count
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "$::script_label: FAIL no arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# stages
# One row per net on a path: its driver and the sink on the path, with the
# arrivals at the driver's input, the driver's output and the sink.
set rows {}
proc add_stages {role pins arrivals} {
    set input_arrival ""
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        set next [lindex $pins $index+1]
        set is_port [$pin is_top_level_port]
        if {!$is_port && [get_property $pin direction] ne "output"} {
            set input_arrival [lindex $arrivals $index]
            continue
        }
        set net [expr {$is_port ? [get_nets -quiet [get_full_name $pin]] : [get_nets -quiet -of_objects $pin]}]
        if {[llength $net] != 1} {
            puts "$::script_label: FAIL no net on [get_full_name $pin]"
            exit 1
        }
        set net [get_full_name $net]
        set cell [expr {$is_port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        lappend ::rows [list $role $net [get_full_name $pin] $cell [get_full_name $next] \
                            $input_arrival [lindex $arrivals $index] [lindex $arrivals $index+1]]
    }
}

set launch_path [clock_path $launch_clock]
add_stages launch $launch_path [lmap pin $launch_path { arrival $pin arrival_min_rise }]
set capture_path [clock_path $capture_pin]
add_stages capture $capture_path [lmap pin $capture_path { arrival $pin arrival_max_rise }]

set data_pins [list $launch_clock]
set data_arrivals [list [arrival $launch_clock arrival_min_rise]]
foreach {pin time} $points {
    lappend data_pins $pin
    lappend data_arrivals $time
}
add_stages data $data_pins $data_arrivals

set launch_arrival [lindex $data_arrivals 0]
set data_arrival [lindex $data_arrivals end]
set capture_arrival [arrival $capture_pin arrival_max_rise]
set launch_late [arrival $launch_clock arrival_max_rise]
set capture_early [arrival $capture_pin arrival_min_rise]

# Every net on the three paths must carry its extracted wires. Drivers left
# out of the SPEF elsewhere (unused carries, reset synchronizers) are listed
# in annotation.rpt and do not stop the trace.
set channel [open $out/annotation.rpt]
set bare {}
set sections 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr sections
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        dict set bare $name 1
    }
}
close $channel
if {$sections != 2} {
    puts "$::script_label: FAIL cannot read $out/annotation.rpt"
    exit 1
}
foreach row $rows {
    set driver [lindex $row 2]
    if {[dict exists $bare $driver]} {
        puts "$::script_label: FAIL net [lindex $row 1] of [lindex $row 0] path has no full parasitics ($driver)"
        exit 1
    }
}

# required time
# The report's own lines give the uncertainty, pessimism credit and hold
# time, and together with the capture arrival they must add up to its
# required time.
set channel [open $out/hold.rpt]
set report [read $channel]
close $channel
set terms {}
foreach {key label} {uncertainty "clock uncertainty" pessimism "clock reconvergence pessimism"
                     hold_time "library hold time" required "data required time" reported_slack "slack \\(\\w+\\)"} {
    if {![regexp -line "^\\s+(-?\[0-9.\]+)\\s+(?:-?\[0-9.\]+\\s+)?$label\\s*$" $report -> value]} {
        puts "$::script_label: FAIL no line '$label' in $out/hold.rpt"
        exit 1
    }
    dict set terms $key $value
}
set sum [expr {$capture_arrival + [dict get $terms uncertainty] + [dict get $terms pessimism] + [dict get $terms hold_time]}]
if {abs($sum - [dict get $terms required]) > 0.02 || abs($data_arrival - $slack - $sum) > 0.02} {
    puts [format "$::script_label: FAIL required time %.2f from its parts, %.2f in the report, %.2f from the slack" \
              $sum [dict get $terms required] [expr {$data_arrival - $slack}]]
    exit 1
}

# table SRAMs
# Every SRAM's clock arrival, the last two buffers above its clock pin and
# the worst hold slack at its inputs, to set this endpoint beside the others.
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    set clock_pins {}
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        if {[sta::is_clock $pin]} { lappend clock_pins $pin } else { lappend inputs $pin }
    }
    if {[llength $clock_pins] != 1} {
        puts "$::script_label: FAIL [get_full_name $cell] has [llength $clock_pins] clock pins"
        exit 1
    }
    set tree [clock_path [lindex $clock_pins 0]]
    set buffers [lmap pin [lrange $tree 0 end-1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set instance [get_cells -of_objects $pin]
        format "%s (%s)" [get_full_name $instance] [get_property $instance ref_name]
    }]
    set worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
    if {![llength $worst]} {
        puts "$::script_label: FAIL no hold path into [get_full_name $cell]"
        exit 1
    }
    # The arrival below frees the path, so it is read out first.
    set worst [lindex $worst 0]
    set worst_slack [get_property $worst slack]
    set worst_end [get_full_name [get_property $worst endpoint]]
    set worst_start [get_full_name [get_property $worst startpoint]]
    unset worst
    lappend macros [list [get_full_name $cell] [arrival [lindex $clock_pins 0] arrival_max_rise] [llength $buffers] \
                        [lrange $buffers end-1 end] $worst_slack $worst_end $worst_start]
}
if {![llength $macros]} {
    puts "$::script_label: FAIL no SRAM in the netlist"
    exit 1
}

# register clock arrivals
set low 1e9
set high -1e9
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|ICG|fmc_slice)} [get_property $cell ref_name]]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set total [expr {$total + $value}]
    incr count
}
if {!$count} {
    puts "$::script_label: FAIL no register clocked by clk"
    exit 1
}

# stage table
set channel [open $out/stages.tsv w]
puts $channel [join {role net driver cell sink input_arrival driver_arrival sink_arrival} \t]
foreach row $rows {
    puts $channel [join [lmap value $row { expr {[string is double -strict $value] ? [format %.3f $value] : $value} }] \t]
}
close $channel

# summary
set channel [open $out/summary.txt w]
puts $channel "pin hold $corner: $endpoint_name"
puts $channel "spef $spef"
puts $channel "sdc $sdc"
puts $channel [format "slack_ps %.3f" $slack]
puts $channel [format "launch_clock_ps %.3f (late %.3f) %s depth %d" $launch_arrival $launch_late \
                   [get_full_name $launch_clock] [cells_on $launch_path]]
puts $channel [format "data_delay_ps %.3f" [expr {$data_arrival - $launch_arrival}]]
puts $channel [format "data_arrival_ps %.3f" $data_arrival]
puts $channel [format "capture_clock_ps %.3f (early %.3f) %s depth %d" $capture_arrival $capture_early \
                   [get_full_name $capture_pin] [cells_on $capture_path]]
foreach key {uncertainty pessimism hold_time required reported_slack} {
    puts $channel [format "%s_ps %s" $key [dict get $terms $key]]
}
puts $channel [format "registers_clk_ps count %d min %.3f mean %.3f max %.3f" $count $low [expr {$total / $count}] $high]
foreach macro [lsort -index 0 -dictionary $macros] {
    lassign $macro name clock_arrival depth buffers worst_slack worst_end worst_start
    puts $channel [format "sram %s clk_ps %.3f depth %d hold_ps %.3f at %s from %s below %s" $name $clock_arrival $depth \
                       $worst_slack [lindex [split $worst_end /] end] $worst_start [join $buffers " > "]]
}
close $channel

set channel [open $out/summary.txt]
puts -nonewline [read $channel]
close $channel
puts [format "$::script_label: %s %s slack %.2f ps" $corner $endpoint_name $slack]
