# Reset port buffers
# Port buffering passes by the reset pins, whose only timed loads are the
# synchronizers' asynchronous pins once test_mode cuts the bypass, and repair
# removes the buffer that timing-driven placement may have put there. Each
# pin therefore gets one buffer that takes all its loads, held by dont_touch,
# so later repair and the ECO's bypass buffer hang behind it.
foreach name $::reset_ports {
    set net [get_nets -of_objects [get_ports $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
        set buffer [get_cells -of_objects $loads]
    } else {
        set buffer [insert_buffer -buffer_cell $::reset_port_buffer -net [get_full_name $net] \
            -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    }
    set_dont_touch $buffer
    puts "place: [get_full_name $buffer] is the port buffer of $name"
}
