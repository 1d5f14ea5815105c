# Clock insertion delay and skew of one routed level at one corner, in sta

set ::script_label clocks
source scripts/script_env.tcl

set level [need CLOCK_LEVEL]
set corner [need CLOCK_CORNER]
set kit [need KIT_DIR]
set netlist [need_file [need CLOCK_NETLIST]]
set spef [need_file [need CLOCK_SPEF]]
set sdc [need_file [need CLOCK_SDC]]
set report [need CLOCK_REPORT]

# At the top the partitions are read as their own netlist and SPEF, so the
# figures run from the top's clock ports to every register of the block.
set partitions [optional CLOCK_PARTITIONS]
if {[llength $partitions] > 0} {
    set partition_netlist [need_file [need CLOCK_PARTITION_NETLIST]]
    set partition_spef [need_file [need CLOCK_PARTITION_SPEF]]
}

foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty [need_file $lib]
}

if {[llength $partitions] > 0} {
    read_verilog $partition_netlist
}
read_verilog $netlist
link_design $level

read_spef $spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# The SDC counts its port budgets from the mean arrival at the registers,
# which needs the propagated tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay is given without the SDC's on-chip variation, which the
# chip applies its own way.
unset_timing_derate

# Every clock net must carry its extracted wires, or the figures below are
# only the cells' delays. Unused outputs (a half adder's carry, a tie cell)
# may go without.
report_parasitic_annotation -report_unannotated > $report.annotation
set channel [open $report.annotation]
set annotation [split [read $channel] "\n"]
close $channel
set unannotated {}
set summary 0
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set summary 1
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend unannotated $name
    }
}
if {!$summary} {
    puts "clocks: FAIL no parasitic annotation summary"
    exit 1
}
foreach name $unannotated {
    if {[llength [get_property [get_pins $name] clocks]] > 0} {
        puts "clocks: FAIL clock driver $name has no parasitics"
        exit 1
    }
}

# sinks
# Clock gates sit inside the tree and are left out. A partition's clock pin
# is timed at the cell inputs on its clock port's net.
proc partition_of {name} {
    foreach instance $::partitions {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return {}
}

proc sink_groups {clock} {
    set groups [dict create registers {} SRAMs {}]
    if {[llength $::partitions] > 0} {
        dict set groups "partition clock pins" {}
        dict set groups "partition registers" {}
        dict set groups "partition SRAMs" {}
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        set kind [expr {[string match fakeram* $cell] ? "SRAMs" : "registers"}]
        # Spare flops exchange no data until a metal change uses them, so they
        # stand apart from the registers' spread.
        if {[regexp {(^|/)spare_\d+_} [get_full_name $pin]]} { set kind "spare flops" }
        if {[partition_of [get_full_name $pin]] ne ""} {
            set kind "partition $kind"
        }
        dict lappend groups $kind $pin
    }
    foreach instance $::partitions {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
            if {[get_property $pin direction] ne "input"} continue
            set names {}
            foreach arriving [get_property $pin clocks] {
                lappend names [get_name $arriving]
            }
            if {[get_name $clock] ni $names} continue
            dict lappend groups "partition clock pins" $pin
        }
    }
    return $groups
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "clocks: FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

set rows {}
set failures {}
foreach clock_name {clk ring_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] == 0} continue
    set groups [sink_groups $clock]
    set register_min 1e9
    set register_max -1e9
    dict for {group pins} $groups {
        if {[llength $pins] == 0} continue
        set low 1e9
        set high -1e9
        foreach pin $pins {
            set early [arrival $pin arrival_min_rise]
            set late [arrival $pin arrival_max_rise]
            if {$early < $low} { set low $early; set low_pin [get_full_name $pin] }
            if {$late > $high} { set high $late; set high_pin [get_full_name $pin] }
        }
        lappend rows [list $clock_name $group [llength $pins] $low $high $low_pin $high_pin]
        if {[string match *registers $group]} {
            set register_min [expr {min($register_min, $low)}]
            set register_max [expr {max($register_max, $high)}]
        }
    }
    if {[llength [dict get $groups registers]] == 0} {
        lappend failures "no register on $clock_name"
        continue
    }
    if {$clock_name eq "clk" && [llength $partitions] > 0 &&
        [llength [dict get $groups "partition clock pins"]] < [llength $partitions]} {
        lappend failures "a partition clock pin has no clock"
    }
    lappend rows [list $clock_name "skew, all registers" {} $register_min $register_max {} {}]
}
if {[llength $rows] == 0} {
    lappend failures "no clock named clk or ring_clk"
}

# report
set channel [open $report w]
set sources "[file tail $netlist] with [file tail $spef]"
if {[llength $partitions] > 0} {
    append sources " and [llength $partitions] x [file tail $partition_netlist] with [file tail $partition_spef]"
}
puts $channel "clocks $level $corner: $sources"
puts $channel [format "%-9s %-22s %6s %9s %9s %9s" clock sinks count "min (ps)" "max (ps)" "max-min"]
foreach row $rows {
    lassign $row clock_name group count low high
    puts $channel [format "%-9s %-22s %6s %9.1f %9.1f %9.1f" $clock_name $group $count $low $high [expr {$high - $low}]]
}
puts $channel ""
foreach row $rows {
    lassign $row clock_name group count low high low_pin high_pin
    if {$low_pin eq ""} continue
    puts $channel "$clock_name $group: earliest $low_pin, latest $high_pin"
}
puts $channel "unannotated drivers: [llength $unannotated], none on a clock net"
close $channel

set channel [open $report]
puts -nonewline [read $channel]
close $channel
foreach failure $failures {
    puts "clocks: FAIL $failure"
}
puts "clocks: [expr {[llength $failures] ? "FAIL" : "pass"}] $level $corner"
exit [expr {[llength $failures] > 0}]
