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

# hold cells
# The kit's hold cells are weak xp cells too, but they give two to three times
# the delay of BUFx2 and BUFx4 for the same area (HB4xp67 36 ps at FF against
# 14 ps for BUFx4, on the same area). They are freed for hold repair alone.
set hold_cells {
    HB1xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_L
}
# their delay at FF behind a port buffer, driving two register inputs (ps)
set hold_cell_delays {
    HB1xp67_ASAP7_75t_L 10
    HB2xp67_ASAP7_75t_L 18
    HB3xp67_ASAP7_75t_L 26
    HB4xp67_ASAP7_75t_L 36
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

# corners
# Repairs after the clock tree see the slow and the fast corner at once, so
# that hold is met where it is tightest.
set repair_corners {SS FF}

# clock tree
# Sign-off allows 60 ps of clock-pin slew at the typical corner, so the tree
# is built to 50 ps at the slow one. The skew bound keeps the registers on
# port paths within 30 ps of the mean arrival.
set clock_max_slew 50
set clock_max_skew 30
set macro_clock_pin clk

# An SRAM's own clock buffer hangs on the net above the nearest leaf (leaf) or
# on the net of the tree's first buffer (root).
set macro_clock_from leaf
# A leaf near an SRAM can be a BUFx2 with a handful of sinks. Copied for the
# SRAM's own buffer, it drove the pin and its wire (25 fF) at 158 ps of slew
# at the top, clocked the SRAM late and put five hold cells on each write
# data input, so the buffer is at least a BUFx4.
set macro_clock_buffer_least BUFx4_ASAP7_75t_L
set macro_clock_buffer_drive 4

# timing repair after the tree (ps)
# A level's hold margin is the hold slack that sign-off must keep at FF
# (hold_target) plus what the layout tool's own timing reads above sign-off's
# on the same routed database (make hold-margin). No end gets more than the
# margin (hold_padding 0). Hold is repaired on global routes and again on the
# extracted routes; the clock tree's own session leaves it, since the cells it
# put in on placement estimates were mostly not needed once the tree was
# routed (runs/release_1_1.rst).
# The flow times the faster grade's period (Makefile, FLOW_PERIOD_PS), and
# setup repair after the tree aims at 20 ps past it: the 1.1 GHz grade's
# target of +10 ps at every level and in flat timing, and 10 ps for the moves
# of later stages (flow document, section "Speed grades"). At 1000 ps that is
# 111 ps, above the 1.0 GHz grade's partition target of +93.4.
set setup_margin 20
set hold_target 5
set hold_margin 8
set hold_padding 0
set hold_uncertainty 10
set hold_repair_stages {route eco}

# Hold repair stops at this share of the cell count. It is a guard against a
# runaway repair, far above what a level needs.
set hold_buffer_percent 40

# spare cells
# One group holds what a late change in metal needs: an inverter, NAND and
# NOR of two and four inputs, AOI and OAI, XOR, a mux, buffers of two
# strengths and a scan flop. The kit has no two-input mux cell, so AO22 with
# an inverter on its select serves as one. Every input hangs on the group's
# tie cell, so the outputs rest at fixed levels and nothing switches.
set spare_group {
    tie   TIELOx1_ASAP7_75t_L
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    bufx  BUFx6f_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nand4 NAND4xp75_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    nor4  NOR4xp75_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    mux   AO22x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}
set spare_clock_port clk
# Each spare flop's clock chain (flow/spare_clocks.tcl): its buffer, the
# most wire one stage drives (um), the first estimate of a stage's delay at
# the first repair corner as a + b L + c L^2 for L um of wire (fitted to the
# partition's first chains on placement estimates: 24.5 ps at no wire,
# 62.6 at 108 um), how far a flop may land from its aim in the
# registers' window before it is tapped again (ps), the rounds of that, what
# a um of chain weighs against a ps of miss, and the chains a tree net takes.
set spare_clock_buffer BUFx6f_ASAP7_75t_L
set spare_clock_reach 110.0
set spare_stage_delay {24.5 0.14 0.002}
set spare_clock_tolerance 8.0
# Where in the registers' window the tree stage aims each chain, from its
# early edge (0.5: the middle; a level may aim earlier).
set spare_clock_aim 0.5
set spare_clock_passes 3
set spare_wire_weight 0.05
set spare_taps_per_net 3
# Sizes a chain's stages take at the ECO, weak to strong, how far inside the
# registers' window a flop must land at each spare corner for a weaker size
# to do (ps), and the most output slew a stage may have there (ps, first
# repair corner). The spare corners are the repair corners, which the ECO
# has loaded. With TT loaded as well, so that the sizing read all three
# corners of the clock report, the ECO's repairs also worked at TT: on a
# trial top they added some 1,600 cells more, and setup at SS fell from
# +31.0 to -30.0 ps on the same routed database. TT lies between SS and FF,
# and the margin at both is left to cover it.
set spare_corners {SS FF}
# The strongest two serve a chain whose flop is late: on a trial top one flop
# on a single BUFx12f stage stayed 1.1 ps after the registers at FF.
set spare_clock_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set spare_clock_fit 3.0
set spare_clock_slew 45.0
# Stages a chain may gain at the ECO where its flop is still early, and
# where along the last stage's wire a new stage may stand (1: beside the
# flop).
set spare_clock_extra 2
set spare_stage_shares {1.0 0.5}
# A cell that the ECO finds farther than the level's spare_reach less this
# (um) from every whole group is moved until it lies this far inside the
# reach (flow/spares.tcl, pull_into_reach).
set spare_reach_pull 1.0
# Three stacked rows of about 2.8 um keep a group compact and let it stand in
# the narrow row segments at the ends of the top's strip.
set spare_group_rows 3
# No group stands between two macros less than this far apart (um).
set spare_macro_channel 15.0

# routing
set route_layer_adjustment 0.25
# A net of the ECO routed longer than this many times its half-perimeter
# plus this many um is routed once more.
set detour_ratio 3.0
set detour_slack 60.0
set route_setup_limit -20

# fill
# Decap cells take the larger gaps and plain fillers the rest, down to the
# half-site FILLERxp5. A gap takes the threshold flavour of the cells around
# it, so both flavours in use are listed.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
