# Release 1.2.1: the error counts stop at all ones, and ID reads 0x464D4302

# counts that stop at all ones
# Each count adds one when a table register of stage 4 is set, and keeps its
# value when that register is 0. Once all sixteen bits are ones, every net
# between that register and the count alone is held at the value it has
# with the register at 0. The first-error capture reads the same register
# and keeps the signal as it was.
proc full {count} {
    set value [all_ones]
    for {set bit 0} {$bit < 16} {incr bit} {
        set value [expr {$value & [state "$count\[$bit\]"]}]
    }
    return $value
}

set counts {
    u_status.corrected     u_table.s4_corrected
    u_status.uncorrectable u_table.s4_uncorrectable
}
foreach {count increment} $counts {
    set bits($count) [register_bits $count]
    if {[llength $bits($count)] != 16} { error "$count has [llength $bits($count)] bits" }
    set stopped($count) [list $increment 0]
    expect_next $bits($count) {([full $count] & [before $stopped($count)]) | ([inverse [full $count]] & [before])}
    set prefix($count) [string map {. _} $count]
    set inverted($count) [lmap bit [by_place $bits($count)] { pin_net $bit QN }]
    set ones($count) {}
}

# not full
# A group's NOR4, NOR2 and AOI22 (each pair of the AOI22 on one bit, so that
# it acts as a NOR2) take eight QN outputs, so the first level comes from the
# groups nearest the count. Each gate takes bits that lie side by side. Not
# full is the OR of a NAND4 and a NAND2.
foreach {count increment} $counts {
    foreach {kind first last} {nor4 0 3 nor2 4 5 aoi22 6 7 nor4 8 11 nor2 12 13 aoi22 14 15} {
        set inputs [lrange $inverted($count) $first $last]
        if {$kind eq "aoi22"} { set inputs [concat [lrepeat 2 [lindex $inputs 0]] [lrepeat 2 [lindex $inputs 1]]] }
        dict set ones($count) $first [spare $kind {*}$inputs -name $prefix($count)_ones_$first]
    }
    set not_full($count) [list [spare nand4 {*}[lmap first {0 4 8 12} { dict get $ones($count) $first }] -name $prefix($count)_not_full_0] \
                              [spare nand2 {*}[lmap first {6 14} { dict get $ones($count) $first }] -name $prefix($count)_not_full_1]]
}

# held increment
# Each net on the way from the stage-4 register into the count alone is
# held at the value that it takes with the register at 0, by gates beside
# its loads: an OAI22 of not full and the net's inverse for a 1, an AO22 of
# the net and not full for a 0. Loads more than 30 um from the count are
# followed on towards it, so that the hold sits on the carry where it
# reaches the count and not full has a short way to go. Holds that stay far
# away lie on short paths and take not full through buffers, so that their
# wires do not slow the others. The uncorrectable count, whose carry has
# the least slack in the base (+131 ps at SS against +210), takes the
# nearest holds first: taken after the other count's, its hold lay 27 um
# from its loads and missed setup at SS by 24 ps.
foreach {increment count} [lreverse $counts] {
    set reach 30
    set holds [held_loads [pin_net [register $increment] QN] $bits($count) $stopped($count) $reach]
    set far_not_full {}
    dict for {net loads} $holds {
        set name $prefix($count)_[string map {. _} [$net getName]]_held
        set gate_not_full $not_full($count)
        if {![near $loads $bits($count) $reach]} {
            if {![llength $far_not_full]} { set far_not_full [lmap half $not_full($count) { spare bufx $half }] }
            set gate_not_full $far_not_full
        }
        if {[held_value $net $stopped($count)]} {
            set inverse [spare inv $net -near $loads]
            set held [spare oai22 {*}$gate_not_full $inverse $inverse -near $loads -name $name]
        } else {
            set held [spare mux $net [lindex $gate_not_full 0] $net [lindex $gate_not_full 1] -near $loads -name $name]
        }
        move_loads $loads $held
    }
}

# ID
# A read of address 0 that the node takes loads the response register with
# ID_VALUE, which now differs from the old value in bits 0 and 1. Both are
# inverted on their way in when such a read leaves the input buffer.
proc head {bit} {
    set slot [state u_ring.read_slot]
    set second [state "u_ring.buffer\[[expr {48 + $bit}]\]"]
    set first [state "u_ring.buffer\[$bit\]"]
    return [expr {(($slot & $second) | ([inverse $slot] & $first))}]
}

proc popped {} {
    set waiting [expr {[state {u_ring.count[0]}] | [state {u_ring.count[1]}]}]
    return [expr {$waiting & ([inverse [state u_ring.out_valid]] | [port ring_out_ready])}]
}

# kind READ (0), hop count 0 and address 0 make flit bits 47 to 32 all zero
proc id_request {} {
    set value [all_ones]
    for {set bit 32} {$bit <= 47} {incr bit} {
        set value [expr {$value & [inverse [head $bit]]}]
    }
    return $value
}

set response [list [register {u_ring.out_data[0]}] [register {u_ring.out_data[1]}]]
expect_next $response {[before] ^ ([popped] & [id_request])}

# Both are looked for among the nets that feed the whole response register.
set pop [find_net {[popped]} [register_bits u_ring.out_data]]
set request [find_net {[id_request]} [register_bits u_ring.out_data]]
if {![llength $pop] || ![llength $request]} { error "ID: no net carries the pop or the ID request" }
set id_read [and_of $pop $request -near [lmap register $response { $register findITerm D }] -name u_ring_id_read]
foreach register $response {
    set data [$register findITerm D]
    set bit [regsub {.*\[([0-9]+)\].*} [logic::register_name [$register getName]] {\1}]
    move_loads [list $data] [spare xor2 [$data getNet] $id_read -near [list $data] -name u_ring_id_bit_$bit]
}
