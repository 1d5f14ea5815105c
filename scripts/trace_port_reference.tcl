# Reference pin of the top's port budgets at one corner, top alone or flat, in sta

set ::script_label trace
source scripts/script_env.tcl

set build [need TRACE_BUILD]
set corner [string toupper [need TRACE_CORNER]]
set session [need TRACE_SESSION]
if {$session ni {top flat}} {
    puts "trace: FAIL TRACE_SESSION is '$session', not top or flat"
    exit 1
}
set out [need TRACE_OUT]
file mkdir $out
set kit $build/kit
set partitions [optional TRACE_PARTITIONS]
if {$partitions eq ""} { set partitions {u_slice0 u_slice1 u_slice2 u_slice3} }
set sdc [optional TRACE_SDC]
if {$sdc eq ""} { set sdc [file dirname $build]/constraints/burrow_fmc.func.sdc }
need_file $sdc

# Flat timing reads sign-off's own export and extraction unless told
# otherwise, so that is the default here too.
set source [optional TRACE_SOURCE]
if {$source eq ""} { set source signoff }
switch -- $source {
    signoff {
        set top_netlist $build/signoff-full/burrow_fmc/layout/final.v
        set top_spef $build/signoff-full/burrow_fmc/parasitics/$corner.spef
        set partition_netlist $build/signoff-full/fmc_slice/layout/final.v
        set partition_spef $build/signoff-full/fmc_slice/parasitics/$corner.spef
    }
    flow {
        set top_netlist $build/burrow_fmc/final/burrow_fmc.v
        set top_spef $build/burrow_fmc/final/burrow_fmc_$corner.spef
        set partition_netlist $build/fmc_slice/final/fmc_slice.v
        set partition_spef $build/fmc_slice/final/fmc_slice_$corner.spef
    }
    default {
        puts "trace: FAIL TRACE_SOURCE is '$source', not signoff or flow"
        exit 1
    }
}

# libraries
foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty [need_file $lib]
}
if {$session eq "top"} {
    read_liberty [need_file $build/fmc_slice/views/fmc_slice_$corner.lib]
}

# netlists
if {$session eq "flat"} {
    read_verilog [need_file $partition_netlist]
}
read_verilog [need_file $top_netlist]
link_design burrow_fmc
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "fmc_slice"} {
        puts "trace: FAIL no fmc_slice instance $instance"
        exit 1
    }
}

# parasitics
read_spef [need_file $top_spef]
if {$session eq "flat"} {
    need_file $partition_spef
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Unused outputs may go without parasitics, a clock net never.
with_output_to_variable report report_parasitic_annotation -report_unannotated
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    puts "trace: FAIL no parasitic annotation summary"
    exit 1
}
foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_property [get_pins $name] clocks]] > 0} {
        puts "trace: FAIL clock driver $name has no parasitics"
        exit 1
    }
}

puts "trace: $session $corner, [file tail $top_netlist] of $source, [llength [get_cells -hierarchical *]] instances,\
$unannotated unannotated drivers"

# sinks counted by the SDC
# at_mean_arrival gives each register's clock arrival as the midpoint of its early
# and late arrival. Every group below is counted by the mean unless it is
# empty; at_mean_arrival skips no macro in sta, where there is no layout database.
proc kind_of {pin} {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "fmc_slice"} { return "partition views" }
    if {[string match fakeram* $cell]} { return SRAMs }
    set kind registers
    if {[regexp {(^|/)spare_\d+_} $name]} { set kind "spare flops" }
    if {[regexp {^u_slice\d+/} $name]} { set kind "partition $kind" }
    return $kind
}

set kinds {registers "spare flops" "partition registers" "partition spare flops" SRAMs "partition views"}
set sinks [open $out/sinks.tsv w]
set figures [open $out/figures.tsv w]
foreach clock_name {clk ring_clk} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict size $pins] || [dict size $means] != 1} {
        puts "trace: FAIL the SDC saw no propagated arrivals on $clock_name"
        exit 1
    }
    set mean [sta::time_sta_ui [lindex $means 1]]
    set groups {}
    dict for {pin corners} $pins {
        set arrival [sta::time_sta_ui [lindex $corners 1]]
        set kind [kind_of $pin]
        dict lappend groups $kind [list $pin $arrival]
        puts $sinks [join [list $clock_name [get_full_name $pin] $kind [format %.4f $arrival]] \t]
    }

    set chosen [array names ::clock_arrival::chosen $name,*]
    if {[llength $chosen] != 1} {
        puts "trace: FAIL at_mean_arrival chose [llength $chosen] reference pins for $name"
        exit 1
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    puts [format "trace: %s mean %.2f ps over %d sinks; reference %s early %.2f late %.2f mid %.2f" \
              $clock_name $mean [dict size $pins] [get_full_name $reference] $early $late [expr {($early + $late) / 2}]]
    puts $figures [join [list reference $clock_name [get_full_name $reference] $early $late $mean [dict size $pins]] \t]

    foreach kind $kinds {
        if {![dict exists $groups $kind]} continue
        set times [lmap entry [dict get $groups $kind] { lindex $entry 1 }]
        puts [format "trace: %s   %-22s %6d  mean %7.2f  min %7.2f  max %7.2f" $clock_name $kind [llength $times] \
                  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts $figures [join [list group $clock_name $kind [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \t]
    }

    # The register each narrower count would have chosen, with its early
    # arrival in this session. at_mean_arrival takes the nearest midpoint.
    # Sign-off's top run in openroad skips the SRAMs and partition views, so
    # it counts top registers and spares.
    foreach {label members} {
        "top registers and spares" {registers {spare flops}}
        "top registers alone" {registers}
        "partition registers" {{partition registers} {partition spare flops}}
    } {
        set pool {}
        foreach kind $members {
            if {[dict exists $groups $kind]} { lappend pool {*}[dict get $groups $kind] }
        }
        if {![llength $pool]} continue
        set subset_mean [expr {[tcl::mathop::+ {*}[lmap entry $pool { lindex $entry 1 }]] / [llength $pool]}]
        set best {}
        foreach entry $pool {
            set off [expr {abs([lindex $entry 1] - $subset_mean)}]
            if {$best eq "" || $off < [lindex $best 0]} { set best [list $off {*}$entry] }
        }
        lassign $best off pin arrival
        puts [format "trace: %s   if counting %s: mean %.2f, nearest %s mid %.2f early %.2f" $clock_name $label \
                  $subset_mean [get_full_name $pin] $arrival [get_property $pin arrival_min_rise]]
    }
}
close $sinks

# headline path
set from [optional TRACE_FROM]
if {$from eq ""} { set from fab_ready }
set to [optional TRACE_TO]
if {$to eq ""} { set to {u_merge.u_out.skid_valid*/D} }
set to_pins [get_pins -quiet $to]
if {![llength [get_ports -quiet $from]] || ![llength $to_pins]} {
    puts "trace: FAIL no port $from or no pin $to"
    exit 1
}
set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
set launch [get_property $reference arrival_min_rise]

# A path end lasts only until the next search, which reading a pin's
# arrival may start, so its figures are taken at once.
set ends [find_timing_paths -path_delay min -from [get_ports $from] -to $to_pins -group_path_count 1]
if {![llength $ends]} {
    puts "trace: FAIL no hold path from $from to $to"
    exit 1
}
set end [lindex $ends 0]
set end_pin [get_full_name [$end pin]]
set arrival [sta::time_sta_ui [$end data_arrival_time]]
set required [sta::time_sta_ui [$end data_required_time]]
set capture [sta::time_sta_ui [$end target_clk_delay]]
set hold [sta::time_sta_ui [$end margin]]
set slack [sta::time_sta_ui [$end slack]]
set data [expr {$arrival - $launch}]
set rest [expr {$required - $capture - $hold}]
puts [format "trace: path %s -> %s hold slack %.2f ps" $from $end_pin $slack]
puts [format "trace: path launch (reference early) %.2f + data %.2f = arrival %.2f" $launch $data $arrival]
puts [format "trace: path capture clock %.2f + hold %.2f + uncertainty less CRPR %.2f = required %.2f" \
          $capture $hold $rest $required]
puts $figures [join [list path $from $end_pin $slack $launch $data $capture $hold $rest] \t]

# every port on a clock
# One worst hold path a port: from an input, to an output.
set near [optional TRACE_NEAR]
if {$near eq ""} { set near 20 }
set ports [open $out/ports.tsv w]
set counted 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
        set ends [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
    } else {
        continue
    }
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
        puts $ports [join [list $name $direction - - -] \t]
        continue
    }
    set clock [expr {$direction eq "input" ? [get_property $worst startpoint_clock] : [$worst target_clk]}]
    set clock_name [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
    set other [expr {$direction eq "input" ? [get_full_name [$worst pin]] : [get_full_name [get_property $worst startpoint]]}]
    puts $ports [join [list $name $direction $clock_name [format %.3f [sta::time_sta_ui [$worst slack]]] $other] \t]
    incr counted
}
close $ports
if {!$counted} {
    puts "trace: FAIL no port has a hold path"
    exit 1
}
puts "trace: $counted ports with a hold path written to $out/ports.tsv"
close $figures

# against another session
# TRACE_COMPARE names the output folder of the other session (the same build
# and corner), whose figures are set against these.
set compare [optional TRACE_COMPARE]
if {$compare ne ""} {
    proc read_rows {path} {
        set channel [open [need_file $path]]
        set rows [lmap line [split [string trim [read $channel]] "\n"] { split $line \t }]
        close $channel
        return $rows
    }
    set theirs {}
    foreach row [read_rows $compare/figures.tsv] {
        if {[lindex $row 0] eq "reference"} { dict set theirs reference [lindex $row 1] [lrange $row 2 end] }
        if {[lindex $row 0] eq "path"} { dict set theirs path [lrange $row 1 end] }
    }
    if {![dict exists $theirs path] || ![dict exists $theirs reference clk]} {
        puts "trace: FAIL $compare/figures.tsv has no path or clk reference"
        exit 1
    }
    foreach clock_name {clk ring_clk} {
        lassign [dict get $theirs reference $clock_name] their_pin their_early their_late their_mean
        set ours [lindex [array get ::clock_arrival::chosen $clock_name,*] 1]
        set here [get_pins -quiet $their_pin]
        set here_early [expr {[llength $here] ? [format %.2f [get_property $here arrival_min_rise]] : "absent"}]
        puts [format "trace: %s reference there %s (early %.2f, mean %.2f); here %s (early %.2f, mean from sinks above);\
the other reference reads early %s here" $clock_name $their_pin $their_early $their_mean \
                  [get_full_name $ours] [get_property $ours arrival_min_rise] $here_early]
    }
    lassign [dict get $theirs path] their_from their_to their_slack their_launch their_data their_capture their_hold their_rest
    set their_required [expr {$their_capture + $their_hold + $their_rest}]
    puts [format "trace: path slack here minus there %+.2f = launch %+.2f + data %+.2f - capture %+.2f - hold %+.2f - rest %+.2f" \
              [expr {$slack - $their_slack}] [expr {$launch - $their_launch}] [expr {$data - $their_data}] \
              [expr {$capture - $their_capture}] [expr {$hold - $their_hold}] [expr {$rest - $their_rest}]]

    set there {}
    foreach row [read_rows $compare/ports.tsv] { dict set there [lindex $row 0] $row }
    foreach direction {input output} {
        set deltas {}
        set close {}
        foreach row [read_rows $out/ports.tsv] {
            lassign $row name way clock_name slack_here other
            if {$way ne $direction || $clock_name ne "clk" || ![dict exists $there $name]} continue
            set slack_there [lindex [dict get $there $name] 3]
            if {![string is double -strict $slack_there]} continue
            lappend deltas [expr {$slack_here - $slack_there}]
            if {$slack_here < $near || $slack_there < $near} { lappend close [list $slack_here $slack_there $name $other] }
        }
        if {![llength $deltas]} {
            puts "trace: FAIL no $direction port on clk in both sessions"
            exit 1
        }
        set deltas [lsort -real $deltas]
        puts [format "trace: clk %s ports %d, hold slack here minus there: min %+.2f median %+.2f max %+.2f" \
                  $direction [llength $deltas] [lindex $deltas 0] [lindex $deltas [expr {[llength $deltas] / 2}]] [lindex $deltas end]]
        puts "trace: clk $direction ports under $near ps in either session: [llength $close]"
        foreach entry [lrange [lsort -real -index 0 $close] 0 9] {
            lassign $entry slack_here slack_there name other
            puts [format "trace:   %-18s here %7.2f there %7.2f  (%s)" $name $slack_here $slack_there $other]
        }
    }
}
puts "trace: done"
