# Hold cells at the input ports
# An input may change right at the mean clock arrival (its -min delay is 0),
# and the ingress registers that capture the eviction port sit behind clock
# gates, about 20 ps after the reference register at FF. Every eviction input
# also reaches two or more registers, each of which hold repair would give a
# cell of its own. Instead, each input that misses the hold margin gets one
# hold cell behind its port buffer, sized for what it misses, and the later
# repair adds only what is still short.
set added 0
foreach port [get_ports $::input_delay_ports] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [get_cells -of_objects $loads]
    if {![get_property $buffer is_buffer]} continue
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack >= $::hold_margin} continue

    set need [expr {$::hold_margin - $slack}]
    set cell ""
    foreach {candidate delay} $::hold_cell_delays {
        set cell $candidate
        if {$delay >= $need} break
    }
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $output]] \
        -buffer_name hold_input -net_name hold_input_net
    incr added
}
puts "cts: $added input ports take a hold cell behind their port buffer"
estimate_parasitics -placement
