# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl

read_physical
read_timing SS
read_verilog $out/synth/$level.v
link_design $level
read_constraints func
hook after_link

# outline, macros, keep-outs and pins
source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
# Rows are cut around the macros by the same halo as the keep-outs.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$level/grid.tcl
level_hook rows

# scan flops
swap_scan_flops
hook after_scan_swap

check_macros_legal
check_supplies -floorplan
save_stage floorplan
puts "floorplan: utilization before placement [format %.1f [expr {100 * [utilization]}]] %"
