# Reset port buffers
# Port buffering passes by the reset pins, whose only timed loads are the
# synchronizers' asynchronous pins once test_mode cuts the bypass, so each
# gets its buffer here wherever its net meets anything but a buffer.
foreach name $::reset_ports {
    set net [get_nets -of_objects [get_ports $name]]
    set bare 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![get_property [get_cells -of_objects $pin] is_buffer]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell $::reset_port_buffer -net [get_full_name $net] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    puts "place: [get_full_name $buffer] buffers $name"
}
