# burrow_fmc ECO steps

# Raw reset into the bypass gates
# In shift the raw core reset reaches the reset-gated registers through the
# bypass gate of u_core_reset with nothing else on the way, and met hold at
# FF by -1 ps; the stages repair hold in func mode only, where that path is
# cut. A buffer of its own between the pin's buffer and each bypass gate adds
# the delay that shift needs. In func the path through the gate is false, so
# the buffer costs nothing there. It goes in at the ECO, since an edit before
# routing moved the repairs on global routes far more than it gained.
foreach sync {u_core_reset u_ring_reset} {
    set gate [get_cells -filter "ref_name =~ OA222*" $sync/*]
    set raw [get_nets -of_objects [get_pins $sync/stage1*/RESETN]]
    set loads {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $raw]} { lappend loads [get_full_name $pin] }
    }
    set buffer [insert_buffer -buffer_cell $::reset_bypass_buffer -load_pins $loads \
        -buffer_name ${sync}_bypass_delay -net_name ${sync}_bypass_reset]
    set_dont_touch $buffer
    puts "eco: [get_full_name $buffer] drives [join $loads {, }]"
}
