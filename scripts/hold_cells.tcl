# Hold-repair cells of one routed level by the path that asked for them

set ::script_label holdcells
source scripts/script_env.tcl

set level [need HOLD_LEVEL]
set kit [need KIT_DIR]
set corner [need HOLD_CORNER]
set netlist [need_file [need HOLD_NETLIST]]
set spef [need_file [need HOLD_SPEF]]
set sdc [need_file [need HOLD_SDC]]
set report [need HOLD_REPORT]

# the level's repair margin, from the flow's settings
source flow/settings.tcl
source flow/$level/settings.tcl
set margin $hold_margin
set partition_libs {}
if {[info exists ::env(HOLD_PARTITION_LIB)] && $::env(HOLD_PARTITION_LIB) ne ""} {
    set partition_libs [need_file $::env(HOLD_PARTITION_LIB)]
}

foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list] $partition_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min > /dev/null

# kinds of pins
proc port_group {name} {
    foreach {pattern group} {
        evict* eviction  fab_* fabric  ring_* ring  scan_in* scan_in  scan_out* scan_out  scan_en scan_en
        egr_* egress  desc_req_* desc_request  desc_rsp_* desc_response  cfg_* configuration  sts_* status
        *rst_n reset  test_mode test_mode
    } {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

# A few names confuse the timer's object lookup; those pins are counted, not followed.
proc quiet {script} {
    if {[catch {uplevel 1 $script} result]} {
        incr ::unread
        return {}
    }
    return $result
}

proc is_hold_cell {inst} { expr {$inst ne "" && [string match hold* [get_name $inst]]} }

# {kind detail} of a cell pin that starts or ends a path, or {} for logic
proc pin_kind {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} { return [list other [get_full_name $pin]] }
    set ref [get_property $inst ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeram* $ref]} { return [list sram [regsub {\[.*} $name {}]] }
    if {$ref eq "fmc_slice"} { return [list partition [port_group [regsub {\[.*} $name {}]]] }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $ref]} { return [list register $name] }
    return {}
}

proc ends_from {pin depth} {
    set found {}
    if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq ""} {
        incr ::unread
        return {}
    }
    if {[catch {get_ports -quiet -of_objects $net} ports]} { incr ::unread; set ports {} }
    foreach port $ports {
        if {[get_property $port direction] eq "output"} { lappend found [list output [port_group [get_name $port]]] }
    }
    foreach load [quiet {get_pins -quiet -of_objects $net -filter "direction == input"}] {
        set inst [get_cells -of_objects $load]
        set kind [pin_kind $load]
        if {[llength $kind]} {
            lappend found $kind
        } elseif {[is_hold_cell $inst] || $depth < 6} {
            foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend found {*}[ends_from $out [expr {[is_hold_cell $inst] ? $depth : $depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

proc starts_to {pin depth} {
    set found {}
    if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq ""} {
        incr ::unread
        return {}
    }
    if {[catch {get_ports -quiet -of_objects $net} ports]} { incr ::unread; set ports {} }
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend found [list input [port_group [get_name $port]]] }
    }
    foreach driver [quiet {get_pins -quiet -of_objects $net -filter "direction == output"}] {
        set inst [get_cells -of_objects $driver]
        set kind [pin_kind $driver]
        if {[llength $kind]} {
            lappend found [list [lindex $kind 0] [expr {[lindex $kind 0] eq "register" ? "Q" : [lindex $kind 1]}]]
        } elseif {[is_hold_cell $inst] || $depth < 4} {
            foreach in [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                lappend found {*}[starts_to $in [expr {[is_hold_cell $inst] ? $depth : $depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

set ::unread 0

# chains: a head is a hold cell that no hold cell drives
set holds [get_cells hold*]
puts "holdcells: [llength $holds] hold cells"
set classes {}
foreach cell $holds {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [is_hold_cell [get_cells -quiet -of_objects $driver]]} continue

    # the chain's cells and the pins at its end
    set members {}
    set queue [list $cell]
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue here]
        lappend members $here
        set out [get_pins -of_objects $here -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
            set inst [get_cells -of_objects $load]
            if {[is_hold_cell $inst]} { lappend queue $inst } else { lappend ends [get_full_name $load] }
        }
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects $out]] { lappend ends [get_full_name $port] }
    }
    set captures [ends_from [get_pins -of_objects [lindex $members 0] -filter "direction == output"] 0]
    set launches [starts_to $input 0]

    set capture_kinds [lsort -unique [lmap kind $captures {
        if {[lindex $kind 0] eq "register"} {
            expr {[lindex $kind 1] eq "SI" ? "register SI" : [lindex $kind 1] eq "SE" ? "register SE" : "register D"}
        } else { join $kind " " }
    }]]
    set launch_kinds [lsort -unique [lmap kind $launches { join $kind " " }]]
    if {![llength $launch_kinds]} { set launch_kinds {{deep logic}} }
    set key [list [join $launch_kinds ", "] [join $capture_kinds ", "]]
    dict lappend classes $key [list [llength $members] [get_name [lindex $members end]] [lindex $ends 0]]
}

# A typical path of each class is the chain of median length, timed through
# its last cell. The figures come from the report: the launch and capture
# clock arrivals (at a partition, its clock pin, whose model holds the rest),
# uncertainty and reconvergence, the hold time and the data delay without the
# hold cells.
proc path_figures {text} {
    set block launch
    set launch ""
    set capture ""
    set previous ""
    set holds 0.0
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            if {$block eq "launch"} { regexp {^\s+(-?[0-9.]+)\s+data arrival} $line -> arrival }
            set block capture
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} {
            if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {}
            continue
        }
        if {$block eq "launch"} {
            if {[regexp {/CLK \(|u_slice./clk \(|u_macro/clk \(} $what] && $launch eq ""} { set launch $time }
            if {[string match "*input external delay*" $what]} { set launch $previous }
            if {[regexp {hold\w*/} $what]} { set holds [expr {$holds + $delay}] }
            set arrival $time
        } else {
            if {[regexp {/CLK \(|u_slice./clk \(|u_macro/clk \(} $what]} { set capture $time }
            if {[string match "*output external delay*" $what]} { set capture $previous }
            if {[string match "*clock uncertainty*" $what]} { set uncertainty $delay }
            if {[string match "*reconvergence*" $what]} { set crpr $delay }
            if {[string match "*library hold*" $what] || [string match "*output external delay*" $what]} { set hold $delay }
        }
        set previous $time
    }
    foreach name {launch capture uncertainty crpr hold slack arrival} {
        if {![info exists $name] || [set $name] eq ""} { return {} }
    }
    return [list [expr {$capture - $launch}] $uncertainty $crpr $hold \
                [expr {$arrival - $launch - $holds}] $holds [expr {$slack - $holds}] $slack]
}

proc mode_of {capture launch} {
    if {[string match "*SI*" $capture] || [string match "*scan*" $launch] || [string match "*scan*" $capture]} { return shift }
    return func
}

set channel [open $report w]
puts $channel "Hold-repair cells of $level by launch and capture, $corner, repair margin $margin ps"
puts $channel "Typical path: the chain of median length; skew is capture minus launch clock arrival (a partition's at its"
puts $channel "clock pin, whose model holds the rest); data is the path's delay without its hold cells; ps."
puts $channel ""
puts $channel [format "%-36s %-36s %-5s %6s %6s %6s %6s %5s %5s %6s %6s %6s %6s" \
    launch capture mode cells chains skew uncert crpr hold data cells_ps slack_0 slack]
set total 0
set rows {}
set paths [open $report.paths w]
dict for {key chains} $classes {
    lassign $key launch capture
    set cells [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 0 }]]
    incr total $cells
    set sorted [lsort -integer -index 0 $chains]
    lassign [lindex $sorted [expr {[llength $sorted] / 2}]] length last end
    report_checks -path_delay min -through [get_pins $last/Y] -format full_clock_expanded -digits 2 > $report.path
    set path_channel [open $report.path]
    set report_text [read $path_channel]
    close $path_channel
    puts $paths "class {$key}, typical chain of $length ending at $end\n$report_text"
    set figures [path_figures $report_text]
    if {![llength $figures]} { set figures [lrepeat 8 -] } else { set figures [lmap value $figures { format %.1f $value }] }
    lappend rows [list $cells [format "%-36s %-36s %-5s %6d %6d %6s %6s %5s %5s %6s %6s %6s %6s" \
        [string range $launch 0 35] [string range $capture 0 35] [mode_of $capture $launch] $cells [llength $chains] {*}$figures]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] { puts $channel [lindex $row 1] }
puts $channel "total $total"
close $channel
close $paths
file delete $report.path
puts "holdcells: $::unread pins not followed"
puts "holdcells: pass $total cells in [dict size $classes] classes, $report"
