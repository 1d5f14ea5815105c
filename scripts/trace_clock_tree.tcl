# Clock tree of a routed top by level, leaf and region, with its extracted arrivals at one corner

set ::script_label clock-tree
source scripts/script_env.tcl

set kit [need KIT_DIR]
set corner [need TRACE_CORNER]
set database [need_file [need TRACE_DATABASE]]
set spef [optional TRACE_SPEF]
set sdc [need_file [need TRACE_SDC]]
set report_path [need TRACE_REPORT]
set clock_port [need TRACE_CLOCK]

foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list] \
                 [optional TRACE_PARTITION_LIB]] {
    read_liberty [need_file $lib]
}
read_db $database
# A placed stage has no extraction: its wires are estimated as the flow
# estimates them, clocks on M5.
if {$spef ne ""} {
    read_spef [need_file $spef]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef eq ""} {
    source [need PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set report [open $report_path w]

proc say {text} {
    puts $::report $text
    puts $text
}

proc arrival_at {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "clock-tree: FAIL no clock arrival at $name"
        exit 1
    }
    return $value
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* $name] ? "sram" : "partition"}]
    }
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(BUF|INV)} $name]} { return buffer }
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
        return [expr {[regexp {^spare_\d+_} [$inst getName]] ? "spare" : "register"}]
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# tree walk
# Every clock cell gets its level (the port's net is level 0), the wire of
# the net it drives and the sinks on that net.
set root [$block findNet $clock_port]
if {$root eq "NULL"} {
    puts "clock-tree: FAIL no net $clock_port"
    exit 1
}
set levels [dict create]
set cells {}
set queue [list [list $root 0 ""]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level driver
    set wire [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / $dbu}]
    dict lappend levels $level [list $driver $wire]
    set counts [dict create buffer 0 gate 0 register 0 spare 0 sram 0 partition 0 other 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        dict incr counts $kind
        if {$kind in {buffer gate}} {
            set next [output_net $inst]
            if {$next ne ""} { lappend queue [list $next [expr {$level + 1}] $inst] }
        }
        if {$kind in {register spare sram}} {
            dict lappend ::sink_leaf [expr {$driver eq "" ? "port" : [$driver getName]}] [list $kind [$inst getName]/[[$iterm getMTerm] getName] $inst]
        }
    }
    if {$driver ne ""} { lappend cells [list $driver $level $net $wire $counts] }
}

# levels
say "clock tree $clock_port at $corner: [file tail $database]"
say [format "%-6s %6s %9s  %s" level cells "wire um" "cells by master"]
dict for {level entries} $levels {
    set masters [dict create]
    set wire 0.0
    foreach entry $entries {
        lassign $entry driver length
        set wire [expr {$wire + $length}]
        if {$driver ne ""} { dict incr masters [regsub {_ASAP7_75t_\w+$} [[$driver getMaster] getName] {}] }
    }
    set text [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { format "%s %d" $master $count }] ", "]
    say [format "%-6s %6d %9.1f  %s" $level [llength $entries] $wire [expr {$level == 0 ? "port net" : $text}]]
}

# leaves
# A leaf is the cell that drives a register's clock pin. Its registers'
# arrivals, and what else hangs on it, show where the spread comes from.
say ""
say [format "%-34s %-10s %7s %7s %4s %5s %4s %8s %8s %8s" leaf cell x y level regs spare "min ps" "max ps" "mean ps"]
set leaf_rows {}
foreach entry $cells {
    lassign $entry inst level net wire counts
    set name [$inst getName]
    if {![dict exists $::sink_leaf $name]} continue
    set arrivals {}
    set spares 0
    set srams 0
    foreach sink [dict get $::sink_leaf $name] {
        lassign $sink kind pin
        if {$kind eq "spare"} { incr spares; continue }
        if {$kind eq "sram"} { incr srams; continue }
        lappend arrivals [arrival_at $pin]
    }
    if {![llength $arrivals]} {
        lassign [location $inst] x y
        lappend leaf_rows [list $name [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] $x $y $level 0 $spares 0 0 1e9 $srams]
        continue
    }
    lassign [location $inst] x y
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leaf_rows [list $name [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] $x $y $level \
        [llength $arrivals] $spares [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $srams]
}
foreach row [lsort -real -index 9 $leaf_rows] {
    lassign $row name master x y level regs spares low high mean srams
    if {$regs == 0} {
        say [format "%-34s %-10s %7.1f %7.1f %4d %5d %4d %8s %8s %8s%s" $name $master $x $y $level 0 $spares - - - \
            [expr {$srams ? "  drives $srams SRAM clock pins" : ""}]]
        continue
    }
    say [format "%-34s %-10s %7.1f %7.1f %4d %5d %4d %8.1f %8.1f %8.1f%s" $name $master $x $y $level $regs $spares \
        $low $high $mean [expr {$srams ? "  and $srams SRAM clock pins" : ""}]]
}

# regions
# Columns a fifth of the die wide; rows split at the partitions' top edge.
set partition_top 0
foreach inst [$block getInsts] {
    if {[kind_of $inst] eq "partition"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / $dbu)}]
    }
}
set width [expr {[$die xMax] / $dbu}]
set regions [dict create]
dict for {leaf sinks} $::sink_leaf {
    foreach sink $sinks {
        lassign $sink kind pin inst
        if {$kind ne "register"} continue
        lassign [location $inst] x y
        set column [expr {min(4, int(5 * $x / $width))}]
        set row [expr {$y > $partition_top ? "strip" : "south"}]
        dict lappend regions "$row $column" [arrival_at $pin]
    }
}
say ""
say "registers by region (columns of [format %.1f [expr {$width / 5}]] um from the west; strip above y = [format %.1f $partition_top] um)"
say [format "%-10s %6s %8s %8s %8s %8s" region regs "min ps" "max ps" "mean ps" spread]
foreach key [lsort [dict keys $regions]] {
    set values [dict get $regions $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

# spare flops, SRAM clock buffers and clock gates in the tree
say ""
say "spare flops, SRAM clock buffers, clock gates and split buffers by level"
set placed [dict create]
foreach entry $cells {
    lassign $entry inst level net wire counts
    set name [$inst getName]
    set group [expr {[string match clkbuf_macro_* $name] ? "sram buffer" : \
        ([string match clkbuf_split* $name] ? "split buffer" : \
        ([string match ICG* [[$inst getMaster] getName]] ? "clock gate" : ""))}]
    if {$group eq ""} continue
    dict lappend placed $group $level
}
dict for {leaf sinks} $::sink_leaf {
    foreach sink $sinks {
        lassign $sink kind pin inst
        if {$kind ne "spare"} continue
        set level [expr {$leaf eq "port" ? 0 : [lindex [lsearch -inline -index 0 [lmap entry $cells { list [[lindex $entry 0] getName] [lindex $entry 1] }] $leaf] 1]}]
        dict lappend placed "spare flop" [expr {$level + 1}]
    }
}
dict for {group values} $placed {
    set histogram [dict create]
    foreach value $values { dict incr histogram $value }
    say [format "%-13s %4d: %s" $group [llength $values] \
        [join [lmap {level count} [lsort -integer -stride 2 -index 0 $histogram] { format "level %d x%d" $level $count }] ", "]]
}
close $report

# clock gates with their branches
# A gated branch is balanced against the free tree only as a whole, so each
# gate's own arrival and the depth below it are listed with its registers'
# spread.
proc branch_sinks {net depth} {
    set found {}
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        if {$kind eq "register"} { lappend found [$inst getName]/[[$iterm getMTerm] getName] }
        if {$kind in {buffer gate}} {
            set next [output_net $inst]
            if {$next eq ""} continue
            lassign [branch_sinks $next [expr {$depth + 1}]] more below
            set found [concat $found $more]
            set deepest [expr {max($deepest, $below)}]
        }
    }
    return [list $found $deepest]
}
set report [open $report_path a]
say ""
say [format "%-40s %7s %7s %4s %8s %5s %5s %8s %8s %8s" "clock gate (net below)" x y level "clk ps" depth regs "min ps" "max ps" spread]
set rows {}
foreach entry $cells {
    lassign $entry inst level net wire counts
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [branch_sinks $net 0] pins depth
    if {[llength $pins] < 20} continue
    set arrivals [lmap pin $pins { arrival_at $pin }]
    lassign [location $inst] x y
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend rows [list "[$inst getName] ([$net getName])" $x $y $level [arrival_at [$inst getName]/CLK] $depth [llength $pins] $low $high]
}
foreach row [lsort -real -index 8 $rows] {
    lassign $row name x y level clock depth count low high
    say [format "%-40s %7.1f %7.1f %4d %8.1f %5d %5d %8.1f %8.1f %8.1f" $name $x $y $level $clock $depth $count $low $high [expr {$high - $low}]]
}
close $report
