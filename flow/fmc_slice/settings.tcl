# fmc_slice floorplan and flow settings (um unless named)

# outline
# The core is sized for 52 % utilization of the routed design (doc/flow.rst).
# Both sides are whole rows and sites. The width keeps the M5 straps at least
# 0.6 um clear of the east column's pin edge. The margin is a multiple of the
# row height, the site width and the M4 pitch, so that rows, sites and the
# macros' M4 pins all stay on grid.
set core_width 121.50
set core_height 119.34
set core_margin 2.16

# macros
set macro_master fakeram_256x64
set macro_halo 2.16
set macro_gap 2.16
set macro_columns {west west east east}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# placement
set place_density 0.62

# spare cells
# Every cell must have a whole group within spare_reach. Groups are planned
# to spare_reach_planned, which leaves 1 um for legalization and repair to
# move the cells.
set spare_reach 20.0
set spare_reach_planned 19.0

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# A synchronizer's first stage may not end a chain.
set synchronizer_first_stages {*.meta$*}

# Input ports whose data registers may take a hold cell behind the port
# buffer, shared by every register that the port reaches (cts_repair.tcl).
set input_delay_ports {evict_* desc_rsp_* cfg_* scan_in*}

# clock tree and repair
# The SRAMs hang on the root net of the tree, 24 to 45 ps ahead of the
# registers at SS, which covers part of their 50 ps input hold.
set macro_clock_from root

# On release 1.1's routed partition the layout tool read hold slack at FF up
# to 4.2 ps above sign-off's at the ends within 30 ps of hold (2.6 ps on
# release 1.0.1), and flat timing at the top read every end that the top does
# not feed within 0.1 ps of the partition alone. The margin is the 5 ps
# target plus 4.2, rounded up.
set hold_margin 10
# Hold repair keeps setup slack above this (ps), the setup margin at the
# faster grade's period (20 ps at 909 ps; 100 ps at 1000 ps before release
# 1.5). Without it, a hold cell on cfg_flush's logic took that port path to
# +61 ps in the layout tool's own timing.
set hold_setup_margin 20
