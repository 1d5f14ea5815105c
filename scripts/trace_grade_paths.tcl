# Setup paths of one level, or of the flat block, at one core period, sorted
# into the classes of the design: for each class its worst path's slack, logic
# depth, wire delay and clock skew, and the number of ends within reach.
# Run in sta from the project's root, on a build whose sign-off run left its
# netlists and extraction (build/signoff-full):
#
#   CORE_PERIOD_PS=909 TRACE_LEVEL=fmc_slice|burrow_fmc|flat TRACE_BUILD=build \
#   TRACE_OUT=FILE sta -no_init -no_splash -exit scripts/trace_grade_paths.tcl
#
# TRACE_ENDS (default 20000) ends are read, worst first, one path each. A
# class with no path among them is reported as above the last slack read.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trace: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "trace: FAIL no file $path"
        exit 1
    }
    return $path
}

proc read_list {path} {
    set channel [open [need_file $path]]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

set level [need TRACE_LEVEL]
set build [need TRACE_BUILD]
set out [need TRACE_OUT]
set period [need CORE_PERIOD_PS]
set ends [expr {[info exists ::env(TRACE_ENDS)] ? $::env(TRACE_ENDS) : 20000}]
set kit $build/kit
set signoff $build/signoff-full

foreach lib [concat [read_list $kit/cells_ss.lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty $lib
}
switch -- $level {
    fmc_slice {
        read_verilog [need_file $signoff/fmc_slice/layout/final.v]
        link_design fmc_slice
        read_spef [need_file $signoff/fmc_slice/parasitics/SS.spef]
    }
    burrow_fmc {
        read_liberty [need_file $build/fmc_slice/views/fmc_slice_SS.lib]
        read_verilog [need_file $signoff/burrow_fmc/layout/final.v]
        link_design burrow_fmc
        read_spef [need_file $signoff/burrow_fmc/parasitics/SS.spef]
    }
    flat {
        read_verilog [need_file $signoff/fmc_slice/layout/final.v]
        read_verilog [need_file $signoff/burrow_fmc/layout/final.v]
        link_design burrow_fmc
        read_spef [need_file $signoff/burrow_fmc/parasitics/SS.spef]
        foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
            read_spef -path $instance [need_file $signoff/fmc_slice/parasitics/SS.spef]
        }
    }
    default {
        puts "trace: FAIL TRACE_LEVEL $level is not fmc_slice, burrow_fmc or flat"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc [need_file constraints/[expr {$level eq "fmc_slice" ? "fmc_slice" : "burrow_fmc"}].func.sdc]
set_propagated_clock [all_clocks]

# Classes, first match wins, on "START END" with START and END the names of
# the launching and capturing instance or port ("port:NAME").
set partition_classes {
    "partition input pins"                {^port:\S+ }
    "partition output pins"               { port:\S+$}
    "slot lookup and allocation"          {^u_ingress\.}
    "count add and forwarding"            { u_merge\.(g_slot|c_last)\S*$}
    "plane delta sum"                     { u_merge\.c_(delta|base)\S*$}
    "64-sample decode and popcount"       { u_merge\.d_(inc|dec)\S*$}
    "sector read, forward and merge"      { u_merge\.(a_|m_)\S*$}
    "store SRAM inputs"                   { u_store\.g_lane\S*u_sram\S*$}
    "store reads and write queue"         {^u_store\.}
    "egress and renumber"                 {(^| )u_(egress|renumber)\.}
}
set top_classes {
    "eviction ports"                      {(^port:evict|port:evict\S*$)}
    "fabric port and fab_ready"           {(^port:fab_ready |port:fab_\S*$)}
    "other top ports"                     {(^port:| port:)}
    "table read, bank select, tag, ECC"   {^u_table\.g_bank\S*u_sram\S* }
    "table requests into the SRAMs"       { u_table\.g_bank\S*u_sram\S*$}
    "table queue, writeback and response" {(^| )u_(table|queue|victims)\.}
    "into a partition's pins"             { u_slice[0-3]$}
    "out of a partition's pins"           {^u_slice[0-3] }
    "fabric merge"                        {(^| )u_(merge|pair)\.}
    "ring, bridge and status"             {(^| )u_(ring|bridge|status|flush|core_reset|ring_reset)}
}
set flat_classes {
    "eviction ports"                      {(^port:evict|port:evict\S*$)}
    "fabric port and fab_ready"           {(^port:fab_ready |port:fab_\S*$)}
    "other top ports"                     {(^port:| port:)}
    "partition to top"                    {^u_slice[0-3]/\S+ u_(?!slice)}
    "top to partition"                    {^u_(?!slice)\S+ u_slice[0-3]/}
}

proc end_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0 && [get_ports -quiet $name] ne ""} { return "port:$name" }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc classify {key} {
    global level partition_classes top_classes flat_classes
    if {$level eq "fmc_slice"} {
        set rules $partition_classes
    } elseif {$level eq "burrow_fmc"} {
        set rules $top_classes
    } else {
        # Inside one partition the partition's classes apply, after its prefix.
        if {[regexp {^(u_slice[0-3])/(\S+) (u_slice[0-3])/(\S+)$} $key -> a start b end] && $a eq $b} {
            foreach {name pattern} $partition_classes {
                if {[regexp $pattern "$start $end"]} { return "partition: $name" }
            }
            return "partition: other"
        }
        set rules [concat $flat_classes $top_classes]
    }
    foreach {name pattern} $rules {
        if {[regexp $pattern $key]} { return $name }
    }
    return "other"
}

# {early late} arrival of clk's rising edge at the clock pin of an instance,
# or "" where it has none
proc clock_arrival {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] ni {CLK clk}} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    }
    return ""
}

# logic depth (cells after the launch), wire delay and clock skew (the
# capture clock pin's arrival less the launch clock pin's, each midway
# between early and late, so that the derates stay out) of a path
proc figures {path_end} {
    set points [get_property $path_end points]
    set depth 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        if {$previous ne "" && [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
            incr depth
        }
        set previous $arrival
    }
    # The launch register's own clock-to-output is not logic. The skew is
    # taken once every path is read, since a timing query frees the paths.
    set launch [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$launch ne ""} { incr depth -1 }
    set capture [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    set skew [list $launch $capture]
    return [list $depth $wire $skew]
}

set paths [find_timing_paths -path_delay max -group_path_count $ends -endpoint_path_count 1 -sort_by_slack]
set worst {}
set count {}
set last ""
set unread 0
foreach path_end $paths {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL" || [get_full_name $clock] ne "clk"} continue
    if {[catch {
        set start [end_name [get_property $path_end startpoint]]
        set end [end_name [get_property $path_end endpoint]]
        set class [classify "$start $end"]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $class]} {
            dict set worst $class [concat [list $slack] [figures $path_end] [list $start $end]]
        }
    } message]} {
        # counted and printed, never dropped unseen
        incr unread
        puts "trace: path not read: $message"
        continue
    }
    set last $slack
    dict incr count $class
}

# clock skew of each class's worst path
foreach class [dict keys $worst] {
    set entry [dict get $worst $class]
    lassign [lindex $entry 3] launch capture
    set skew ""
    if {$launch ne "" && $capture ne ""} {
        set launched [clock_arrival $launch]
        set captured [clock_arrival $capture]
        if {$launched ne "" && $captured ne ""} {
            set skew [expr {([lindex $captured 0] + [lindex $captured 1] - [lindex $launched 0] - [lindex $launched 1]) / 2}]
        }
    }
    dict set worst $class [lreplace $entry 3 3 $skew]
}

set channel [open $out w]
puts $channel "# $level at CORE_PERIOD_PS=$period, SS, sign-off extraction; [llength $paths] ends read, clk only"
puts $channel [format "%-38s %8s %6s %8s %8s %6s  %s" class "slack" depth "wire" "skew" ends "worst path"]
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack depth wire skew start end
    set skew_text [expr {$skew eq "" ? "-" : [format "%.1f" $skew]}]
    puts $channel [format "%-38s %8.1f %6d %8.1f %8s %6d  %s -> %s" $class $slack $depth $wire $skew_text \
        [dict get $count $class] $start $end]
}
puts $channel "# last slack read: [format %.1f $last] ps; paths that could not be read: $unread"
close $channel
puts "trace: wrote $out"
