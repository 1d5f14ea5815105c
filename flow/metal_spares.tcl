# Logic queries and spare-cell edits for a metal-only change

# Nets are judged by the value they carry over a few thousand random patterns
# of the design's state: each register, input port and block output is a leaf,
# and every other net is worked out through the Liberty functions of its
# driver. A pattern set draws its leaves in chunks of 64 patterns, and most
# chunks lean towards 0 or 1, so that wide conditions such as an address of
# zero come true often enough to be seen.

namespace eval logic {
    variable width 2048
    variable mask [expr {(1 << 2048) - 1}]
    variable query_seeds {1 2 3}
    variable seed 1
    variable overrides {}
    variable values
    array set values {}
    variable functions
    array set functions {}
    variable leaves
    array set leaves {}
    variable fanout
    array set fanout {}
}

proc logic::patterns {new_seed {new_overrides {}}} {
    variable seed
    variable overrides
    variable values
    variable leaves
    if {$new_seed == $seed && $new_overrides eq $overrides} return
    set seed $new_seed
    set overrides $new_overrides
    array unset values
    array unset leaves
}

# Changes to the netlist make every value stale.
proc logic::forget {} {
    variable values
    variable fanout
    array unset values
    array unset fanout
}

proc logic::random_word {} {
    return [expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
}

# One leaf's value, drawn from the leaf's name and the seed. In turn the
# chunks hold ones with a chance of 1/2, 1/32, 7/8, 1/8 and 31/32 (that many
# words ANDed or ORed together), the same for every leaf.
proc logic::leaf {key} {
    variable leaves
    variable seed
    variable overrides
    variable width
    if {[info exists leaves($key)]} { return $leaves($key) }
    if {[dict exists $overrides $key]} {
        set leaves($key) [expr {[dict get $overrides $key] ? $logic::mask : 0}]
        return $leaves($key)
    }
    expr {srand(([zlib crc32 $key] ^ ($seed * 7919)) & 0x7fffffff)}
    set leans {0 -5 3 -3 5}
    set value 0
    for {set chunk 0} {$chunk < $width / 64} {incr chunk} {
        set lean [lindex $leans [expr {$chunk % [llength $leans]}]]
        set word [random_word]
        for {set draw 1} {$draw < abs($lean)} {incr draw} {
            if {$lean < 0} {
                set word [expr {$word & [random_word]}]
            } else {
                set word [expr {$word | [random_word]}]
            }
        }
        set value [expr {$value | ($word << (64 * $chunk))}]
    }
    set leaves($key) $value
    return $value
}

# register name as the RTL has it: the instance name less escapes and the
# suffix that synthesis gives the cell
proc logic::register_name {instance_name} {
    regsub {\$.*$} [string map {\\ {}} $instance_name] {} name
    return $name
}

proc logic::master_function {master pin} {
    variable functions
    set key [$master getName]/$pin
    if {[info exists functions($key)]} { return $functions($key) }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    set function ""
    set sequential 0
    if {$cell ne ""} {
        set sequential [get_property $cell is_sequential]
        set lib_pin [lindex [get_lib_pins -quiet -of_objects $cell -filter "name == $pin"] 0]
        if {$lib_pin ne ""} { set function [get_property $lib_pin function] }
    }
    if {$sequential || [$master isBlock] || $function eq ""} {
        set compiled {}
    } elseif {$function eq "0"} {
        set compiled {0}
    } elseif {$function eq "1"} {
        set compiled {$logic::mask}
    } else {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$input(&)} compiled
        set compiled [string map {! ~ * & + |} $compiled]
    }
    set functions($key) [list $sequential $compiled]
    return $functions($key)
}

# value of a net (a dbNet) over the current patterns
proc logic::value {net} {
    variable values
    variable mask
    if {[info exists values($net)]} { return $values($net) }
    set result 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [leaf [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        lassign [master_function $master $pin] sequential compiled
        if {$sequential} {
            set state [leaf [register_name [$inst getName]]]
            set result [expr {$pin eq "QN" ? ~$state & $mask : $state}]
        } elseif {$compiled eq ""} {
            set result [leaf [$inst getName]/$pin]
        } else {
            array unset input
            foreach input_term [$inst getITerms] {
                if {![$input_term isInputSignal]} continue
                set input_net [$input_term getNet]
                set input([[$input_term getMTerm] getName]) [expr {$input_net eq "NULL" ? 0 : [value $input_net]}]
            }
            set result [expr "($compiled) & \$mask"]
        }
    }
    set values($net) $result
    return $result
}

# value of a register's state, or of an input port, for expressions
proc state {name} { return [logic::leaf $name] }
proc port {name} { return [logic::leaf $name] }
proc all_ones {} { return $logic::mask }
proc inverse {value} { return [expr {~$value & $logic::mask}] }

# registers
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[logic::register_name [$inst getName]] eq $name
            && [lindex [logic::master_function [$inst getMaster] D] 0]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "spares: register $name matches [llength $found] cells" }
    return [lindex $found 0]
}

# every bit of a register bus, lowest first
proc register_bits {name} {
    set bits {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [logic::register_name [$inst getName]] whole base index] && $base eq $name} {
            lappend bits [list $index $inst]
        }
    }
    if {![llength $bits]} { error "spares: no register bits of $name" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "spares: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# A net that carries the value of an expression or its inverse, among the
# nets that feed the registers given: {net inverted}. A net must match over
# every query pattern set, since over one set a net can match by chance.
proc find_net {expression registers} {
    set matches {}
    foreach seed $logic::query_seeds {
        set found {}
        logic::patterns $seed
        set value [expr {[uplevel #0 [list expr $expression]] & $logic::mask}]
        set inverse [expr {~$value & $logic::mask}]
        if {[llength $matches]} {
            foreach match $matches {
                lassign $match net inverted
                if {[logic::value $net] == ($inverted ? $inverse : $value)} { lappend found $match }
            }
        } else {
            set seen {}
            set queue [lmap register $registers { pin_net $register D }]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                set net_value [logic::value $net]
                if {$net_value == $value} { lappend found [list $net 0]; continue }
                if {$net_value == $inverse} { lappend found [list $net 1]; continue }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[lindex [logic::master_function [$inst getMaster] [[$iterm getMTerm] getName]] 0]} continue
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
                    }
                }
            }
        }
        set matches $found
        if {![llength $matches]} break
    }
    logic::patterns [lindex $logic::query_seeds 0]
    return [lindex $matches 0]
}

# the register, port and block pins that a net reaches through logic
proc logic::endpoints {net} {
    variable fanout
    if {[info exists fanout($net)]} { return $fanout($net) }
    set fanout($net) {}
    set ends {}
    foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        set first [lindex $outputs 0]
        if {$first eq "" || [lindex [master_function [$inst getMaster] [[$first getMTerm] getName]] 0]
            || [[$inst getMaster] isBlock]} {
            lappend ends [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach output $outputs {
            if {[$output getNet] ne "NULL"} { lappend ends {*}[endpoints [$output getNet]] }
        }
    }
    set fanout($net) [lsort -unique $ends]
    return $fanout($net)
}

# spare cells
# A spare is named spare_<group>_<role>. Its inputs sit on the group's tie
# net until it is used, and a used spare's output drives a net of its own.
namespace eval spares {
    variable used {}
    variable changed {}
    variable report {}
}

proc spares::kind {inst} {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] whole role]} { return "" }
    # the group's two inverters are inv0 and inv1
    return [regsub {^inv[0-9]$} $role inv]
}

proc spares::tie_net {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] whole group
    return [[ord::get_db_block] findNet spare_${group}_low]
}

proc spares::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spares: [$inst getName] has no output"
}

proc spares::inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs]
}

proc spares::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a net's driver sits
proc spares::driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    error "spares: net [$net getName] has no driver"
}

proc spares::changed {net} {
    variable changed
    if {$net ni $changed} { lappend changed $net }
}

# Spares and their tie nets keep their dont_touch, which is lifted only
# while a pin is moved.
proc spares::connect {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
        changed [$iterm getNet]
    }
    set kept [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    changed $net
    foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

# The nearest free spare of a kind to the logic it joins, wired to the inputs
# given. That logic is the pins given with -near (the loads that the spare
# will drive, say), or else the drivers of its inputs. Returns the net that
# its output drives.
proc spare {kind args} {
    set name ""
    set near {}
    set inputs {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -near { set args [lassign $args near] }
            default { lappend inputs $word }
        }
    }
    if {[llength $near]} {
        set places [lmap iterm $near { spares::centre [$iterm getInst] }]
    } else {
        set places [lmap net $inputs { spares::driver_place $net }]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]

    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spares::kind $inst] ne $kind || $inst in $spares::used} continue
        if {[[spares::output $inst] getNet] ne "NULL"} continue
        lassign [spares::centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no free $kind spare left" }
    lappend spares::used $best

    set pins [spares::inputs $best]
    if {[llength $inputs] > [llength $pins]} { error "spares: [$best getName] has [llength $pins] inputs, not [llength $inputs]" }
    foreach net $inputs iterm [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
        spares::connect $iterm $net
    }
    if {$name eq ""} { set name [$best getName]_out }
    set output [odb::dbNet_create [ord::get_db_block] $name]
    spares::connect [spares::output $best] $output
    set line [format "spare: %-22s %-22s %6.1f um from the logic it joins, drives %s" \
        [$best getName] [[$best getMaster] getName] [microns $best_distance] $name]
    puts $line
    lappend spares::report [list [$best getName] [[$best getMaster] getName] [format %.1f [microns $best_distance]] $name]
    logic::forget
    return $output
}

# whether pins lie within reach (um) of the centre of some cells
proc near {pins cells reach} {
    set places [lmap cell $cells { spares::centre $cell }]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    foreach pin $pins {
        lassign [spares::centre [$pin getInst]] px py
        if {[microns [expr {abs($px - $x) + abs($py - $y)}]] > $reach} { return 0 }
    }
    return 1
}

# cells in their order along the longer side of the box around them
proc by_place {cells} {
    set places [lmap cell $cells { list $cell {*}[spares::centre $cell] }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    return [lmap place [lsort -integer -index $index $places] { lindex $place 0 }]
}

# Load pins of a net that lead only to the given registers' data inputs.
# A load that also leads elsewhere is followed through its cell, and the
# loads of that cell's output are judged in turn. Returns {net loads}
# pairs, one for each net that has such loads.
proc own_loads {net registers} {
    set own [lmap register $registers { string cat [$register getName] /D }]
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
        if {![llength $outputs] || [lindex [logic::master_function [$inst getMaster] [[[lindex $outputs 0] getMTerm] getName]] 0]} continue
        set ends {}
        foreach output $outputs { lappend ends {*}[logic::endpoints [$output getNet]] }
        set inside [llength [lmap end $ends { expr {$end in $own ? $end : [continue]} }]]
        if {$inside == 0} continue
        if {$inside == [llength $ends]} {
            dict lappend found $net $iterm
            continue
        }
        foreach output $outputs {
            dict for {deeper loads} [own_loads [$output getNet] $registers] { dict lappend found $deeper {*}$loads }
        }
    }
    return $found
}

# Loads of a net that lead only into the given registers, as own_loads
# gives them, moved on through cells whose output keeps one value with the
# leaves held (overrides) and leads only into those registers, for as long
# as they lie farther than reach (um) from the registers' centre. A gate that
# holds those loads can then sit by the registers, which a path out to a far
# cell and back would otherwise cross twice. Returns {net loads} pairs.
proc held_loads {net registers overrides reach} {
    set places [lmap register $registers { spares::centre $register }]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
                     [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]]
    set own [lmap register $registers { string cat [$register getName] /D }]
    set found {}
    dict for {start loads} [own_loads $net $registers] {
        foreach load $loads {
            foreach {held pins} [spares::follow $load $own $overrides [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}] $centre] {
                dict lappend found $held {*}$pins
            }
        }
    }
    return $found
}

proc spares::follow {load own overrides reach centre} {
    set inst [$load getInst]
    lassign [centre $inst] x y
    set here [list [$load getNet] [list $load]]
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} { return $here }
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
    if {[llength $outputs] != 1} { return $here }
    set output [[lindex $outputs 0] getNet]
    if {[catch {held_value $output $overrides}]} { return $here }
    foreach end [logic::endpoints $output] {
        if {$end ni $own} { return $here }
    }
    set found {}
    foreach next [$output getITerms] {
        if {[$next isInputSignal]} { lappend found {*}[follow $next $own $overrides $reach $centre] }
    }
    return $found
}

proc move_loads {loads net} {
    foreach iterm $loads { spares::connect $iterm $net }
    logic::forget
}

# next-state check
# Before the change, every register's next state, every output port and
# every block input is worked out over pattern sets of their own, apart from
# those that the queries use, and the change file states what the changed
# registers must take instead. After the change each of them must match, and
# all others must be as they were.
namespace eval next_state {
    variable seeds {7 8 9}
    variable seed 7
    variable before
    array set before {}
    variable expected
    array set expected {}
}

proc next_state::ends {} {
    set ends {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend ends [$inst getName]/[[$iterm getMTerm] getName] $iterm }
            }
            continue
        }
        if {![lindex [logic::master_function $master D] 0]} continue
        foreach pin {D SE SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend ends [$inst getName]/$pin $iterm }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend ends [$bterm getName] $bterm }
    }
    return $ends
}

proc next_state::record {} {
    variable seeds
    variable before
    foreach seed $seeds {
        logic::patterns $seed
        foreach {name term} [ends] { set before($seed,$name) [logic::value [$term getNet]] }
    }
    logic::patterns [lindex $logic::query_seeds 0]
}

# the base's next state of the register being judged, with some leaves held
proc before {{overrides {}}} {
    set previous [list $logic::seed $logic::overrides]
    logic::patterns $next_state::seed $overrides
    set value [logic::value [pin_net $::next_state::register D]]
    logic::patterns {*}$previous
    return $value
}

proc expect_next {registers expression} {
    set previous [list $logic::seed $logic::overrides]
    foreach seed $next_state::seeds {
        set next_state::seed $seed
        logic::patterns $seed
        foreach register $registers {
            set next_state::register $register
            set next_state::expected($seed,[$register getName]/D) [expr {[uplevel #0 [list expr $expression]] & $logic::mask}]
        }
    }
    logic::patterns {*}$previous
}

proc next_state::compare {} {
    variable seeds
    variable before
    variable expected
    logic::forget
    set wrong {}
    set changed {}
    set ends [ends]
    foreach seed $seeds {
        logic::patterns $seed
        foreach {name term} $ends {
            set after [logic::value [$term getNet]]
            if {[info exists expected($seed,$name)]} {
                if {$after != $expected($seed,$name)} { lappend wrong "$name differs from its new function" }
                if {$after != $before($seed,$name) && $name ni $changed} { lappend changed $name }
            } elseif {![info exists before($seed,$name)]} {
                lappend wrong "$name is new"
            } elseif {$after != $before($seed,$name)} {
                lappend wrong "$name changed"
            }
        }
    }
    logic::patterns [lindex $logic::query_seeds 0]
    set wrong [lsort -unique $wrong]
    set targets [expr {[array size expected] / [llength $seeds]}]
    if {[llength $wrong]} {
        puts [join [lrange $wrong 0 19] "\n"]
        error "next state: FAIL, [llength $wrong] inputs wrong"
    }
    puts "next state: $targets inputs take their new function ([llength $changed] differ from before), [expr {[llength $ends] / 2 - $targets}] others unchanged, over [llength $seeds] pattern sets: pass"
}

# the value that a net takes, as 0 or 1, when some leaves are held
proc held_value {net overrides} {
    set previous [list $logic::seed $logic::overrides]
    set values {}
    foreach seed $logic::query_seeds {
        logic::patterns $seed $overrides
        lappend values [logic::value $net]
    }
    logic::patterns {*}$previous
    if {[lsort -unique $values] eq {0}} { return 0 }
    if {[lsort -unique $values] eq [list $logic::mask]} { return 1 }
    error "spares: [$net getName] is not constant with $overrides"
}

# a net that carries the AND of two values, each given as {net inverted}
proc and_of {first second args} {
    lassign $first a a_inverted
    lassign $second b b_inverted
    if {$a_inverted && $b_inverted} { return [spare nor2 $a $b {*}$args] }
    if {$a_inverted} { return [spare nor2 $a [spare inv $b] {*}$args] }
    if {$b_inverted} { return [spare nor2 [spare inv $a] $b {*}$args] }
    return [spare inv [spare nand2 $a $b] {*}$args]
}

# Inputs that a used spare leaves on its tie net are joined to one of its
# used inputs where the output then still follows every used input (the
# spare NAND and NOR gates), and stay tied low otherwise (an AOI22's unused
# pair, say). A spare that neither leaves legal fails the change.
proc spares::settle {} {
    variable used
    foreach inst $used {
        set tie [tie_net $inst]
        set open {}
        set taken {}
        foreach iterm [inputs $inst] {
            if {[$iterm getNet] eq $tie} { lappend open $iterm } else { lappend taken $iterm }
        }
        if {![llength $open] || ![llength $taken]} continue
        set choice ""
        foreach candidate [concat [lmap iterm $taken { $iterm getNet }] [list $tie]] {
            if {[follows_every_input $inst $taken $open $candidate]} { set choice $candidate; break }
        }
        if {$choice eq ""} { error "spares: no legal value for the unused inputs of [$inst getName]" }
        foreach iterm $open {
            if {$choice ne $tie} { connect $iterm $choice }
        }
        puts "spare: [$inst getName] leaves [join [lmap iterm $open { [$iterm getMTerm] getName }] {, }] on [$choice getName]"
    }
    logic::forget
}

# whether the spare's output, with its open inputs on a candidate net, still
# changes with each of its used inputs
proc spares::follows_every_input {inst taken open candidate} {
    set output [output $inst]
    lassign [logic::master_function [$inst getMaster] [[$output getMTerm] getName]] sequential compiled
    set tie [tie_net $inst]
    set names [lmap iterm $taken { [$iterm getMTerm] getName }]
    set rows [expr {1 << [llength $names]}]
    foreach probe $names {
        set differs 0
        for {set row 0} {$row < $rows} {incr row} {
            foreach flip {0 1} {
                array unset input
                set index 0
                foreach name $names {
                    set bit [expr {($row >> $index) & 1}]
                    if {$name eq $probe} { set bit $flip }
                    set input($name) $bit
                    set by_net([[lindex $taken $index] getNet]) $bit
                    incr index
                }
                foreach iterm $open {
                    set input([[$iterm getMTerm] getName]) [expr {$candidate eq $tie ? 0 : $by_net($candidate)}]
                }
                set result($flip) [expr "($compiled) & 1"]
            }
            if {$result(0) != $result(1)} { set differs 1 }
        }
        if {!$differs} { return 0 }
    }
    return 1
}
