# Kit settings shared by synthesis and every layout stage

# cells kept out
# Weak x1p and xp cells crowd the pins, scan flops are swapped in after the
# floorplan, and DFFHQx4 and DFFLQx4 are out because they have no scan twin.
# ICGx1_L stays usable because the RTL instantiates it.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_*
    DFFLQx4_*
    ICGx2*
    ICGx3*
    ICGx4*
    ICGx5*
    ICGx6*
    ICGx8*
    ICGx1_ASAP7_75t_SL
}

# scan flops
# SDFH has only QN, so a chain inverts at every stage.
set scan_twins {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_L  SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L  SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L  SDFLx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
    DFFLQNx2_ASAP7_75t_SL SDFLx2_ASAP7_75t_SL
    DFFLQNx3_ASAP7_75t_SL SDFLx3_ASAP7_75t_SL
}

# rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# The platform's clock wire estimate is 51 ohm/um, while clock trees here run
# on M5 at 19, so clocks take the M5 values.
set clock_wire_layer M5

# The scan enable is buffered to at most this many loads a net.
set scan_enable_fanout 24

# Setup repair at placement aims this far past the clock (ps), so that the
# clock tree's skew finds some room left.
set place_setup_margin 20
