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

foreach {count increment} {
    u_status.corrected     u_table.s4_corrected
    u_status.uncorrectable u_table.s4_uncorrectable
} {
    set bits [register_bits $count]
    if {[llength $bits] != 16} { error "$count has [llength $bits] bits" }
    set stopped [list $increment 0]
    expect_next $bits {([full $count] & [before $stopped]) | ([inverse [full $count]] & [before])}

    # not full
    # The bits' registers give QN, so a NOR4 of four of them is 1 where
    # those four bits are ones.
    set prefix [string map {. _} $count]
    set quarters {}
    foreach {a b c d} [lmap bit $bits { pin_net $bit QN }] {
        lappend quarters [spare nor4 $a $b $c $d -name ${prefix}_ones_[llength $quarters]]
    }

    # gated increment
    # Not full is on the way from the count's own bits into the start of its
    # carry chain, so its gates sit by the loads that they will drive.
    set gated_nets [own_loads [pin_net [register $increment] QN] $bits]
    set near [concat {*}[dict values $gated_nets]]
    set not_full [spare nand4 {*}$quarters -near $near -name ${prefix}_not_full]
    dict for {net loads} $gated_nets {
        set name ${prefix}_[string map {. _} [$net getName]]_held
        if {[held_value $net $stopped]} {
            set gated [spare nand2 [spare inv $net] $not_full -near $loads -name $name]
        } else {
            set gated [spare inv [spare nand2 $net $not_full -near $loads] -near $loads -name $name]
        }
        move_loads $loads $gated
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
