# fmc_slice floorplan and flow settings (um unless named)

# outline
# The core is sized for 52 % utilization of the placed design (doc/flow.rst).
# The margin is a multiple of the row height, the site width and
# the M4 pitch, so that rows, sites and the macros' M4 pins all stay on grid.
set core_width 118.26
set core_height 118.26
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

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# A synchronizer's first stage may not end a chain.
set synchronizer_first_stages {*.meta$*}
