# Hold at the partitions' input pins
# The top times a partition input on the partition's model, which read up to
# 24.3 ps more hold slack at FF than flat timing of the same path through
# both netlists (partition_pin_hold_extra in settings.tcl). The repair
# sessions, and not the SDC, take that much more hold uncertainty at the
# partitions' clock pins, so that only the paths that end at a partition
# input get the extra delay.
set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::partition_pin_hold_extra}] \
    [get_pins [lmap name $::partition_names { string cat $name /clk }]]
