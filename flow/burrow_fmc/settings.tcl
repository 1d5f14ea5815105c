# burrow_fmc floorplan and flow settings (um unless named)

# outline
# The partitions set the outline: four in a row with channels between them,
# a band of rows under them for the eviction port buffers and the north strip
# above them. Offsets are multiples of 0.432 um (sites and M5 tracks) across
# and of 2.16 um (rows and M4 tracks) up, so that every partition pin lands
# on a track of the top.
set partition_master fmc_slice
set partition_names {u_slice0 u_slice1 u_slice2 u_slice3}
set channel_least 10.0
set side_margin 5.184
set south_margin 6.48
set strip_height 64.8
set core_margin 1.08
set grid_across 0.432
set grid_up 2.16

# table macros
# Eight banks in one row at the centre of the strip, in pairs whose pin edges
# face a shared channel of table logic.
set macro_master fakeram_256x64
set macro_owner u_table.*
set macro_halo 2.16
set pair_channel 12.96
set pair_gap 6.48

# ring node
# The ring node keeps to the west end of the strip, beside its input pins.
set ring_owner u_ring.*
set ring_region_width 60.0

# pins
set pin_layer_vertical M5
set pin_layers_horizontal {M4 M6}
set fabric_pin_span 300.0

# routing
# The top routes M2 to M7 and leaves every third M7 track to the chip.
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_every 3
set supply_pin_layer M9

# placement
set place_density 0.55

# spare cells
# The tree stage aims the spare chains at 35 % of the registers' window
# (flow/spare_clocks.tcl). Aimed at the middle, one of the top's chains came
# out of routing with its flop 3.3 ps after the latest register at FF on
# its strongest size, where the ECO has no stage to take away; aimed at
# 35 %, every flop of a trial top came out within the window, the early
# ones slowed by the ECO. The partition keeps the middle, where every flop
# came out inside.
set spare_clock_aim 0.35
# Every cell must have a whole group within spare_reach. Groups are planned
# to spare_reach_planned, which leaves 1.5 um for legalization and repair to
# move the cells, and the ECO pulls any cell that still lies beyond
# spare_reach less spare_reach_pull back within reach (flow/spares.tcl).
# Before that pull, plans to 28.5 and 28.0 um left repair buffers 30.2 and
# 30.5 um from their nearest groups; on release 1.6's placement the plan to
# 28.0 um took 48 groups (2.0 % of the cells), to 28.5 um 44 and to 29.0 um
# 47, since the groups added for far logic go one at a time.
set spare_reach 30.0
# At the top a group stands in four rows, which keeps it squarer, so that
# the whole group lies within reach of about one more um around it. With
# three rows, the plan at 28.0 um left a repair buffer 30.7 um from its
# nearest group, and at 27.5 um it took 52 groups (2.2 % of the cells).
set spare_group_rows 4
set spare_reach_planned 28.5
# The bands are cut from the top edge down, so that the north strip takes
# two bands, and each stretch of a band is measured by its own logic, so
# that the thin row of port buffers under the partitions takes fewer groups
# (flow/spares.tcl). With bands from the bottom up the plan gave 47 groups
# on the first top closed at 909 ps, 611 cells, 2.07 % of its final cells;
# with both, 44.
set spare_bands_down 1
set spare_band_local 1
# A port's buffer lands beside its pin, so each pin counts this far along
# its edge on either side too (um, flow/spares.tcl): an eviction input's
# buffer stood 6.2 um from its pin and 32.6 um from the nearest group. At
# 3.0 um two buffers still stood 30.6 um from theirs, at 4.5 um every cell
# came within 29.1 um with 45 groups (1.97 %), and at 5.5 um the plan took
# 46 groups (2.04 %).
set spare_pin_drift 4.5
# The two error counts of u_status get a group each. In release 1.2.1 they
# shared their nearest groups, and the uncorrectable count's gates came from
# groups 36 to 61 um away.
set spare_dense {u_status.corrected* u_status.uncorrectable*}
# A chain stage of a spare flop's clock drives at most this far (um): one
# stage of 99 um reached a spare flop at 71 ps of slew at TT, where sign-off
# allows 60 (the partition's single stages of up to 108 um pass).
set spare_clock_reach 80.0
set reset_ports {rst_n ring_rst_n}
set reset_port_buffer BUFx4_ASAP7_75t_L

# timing repair after the tree (ps)
# On release 1.0.1's routed top the layout tool read hold slack at FF up to
# 5.2 ps above sign-off's at the ends within 30 ps of hold (3.6 ps at the
# 99th percentile), so the margin was the 5 ps target plus 6. On the first
# top closed at 909 ps, with the margin at 11, the eviction inputs into the
# partitions' pins read 11.0 ps in the layout tool and 4.2 ps at sign-off
# (make hold-margin: up to 6.8 ps over sign-off at those ends, 6.1 at the
# 99th percentile of the ends within 30 ps), so the margin is the 5 ps target
# plus 6.8 and 1 ps for the spread between builds, rounded up.
set hold_margin 13
# Setup repair after the tree aims at the level's setup target plus 10 ps,
# timed at the faster grade's period (909 ps since release 1.5). The target
# is the larger of the 1.1 GHz grade's +10 ps and the 1.0 GHz grade's +104.9
# ps less the 91 ps by which the period shrinks (+13.9), so 24 ps; release
# 1.4 aimed at 115 ps at 1000 ps, the same register paths. With the stock 10
# ps at 1000 ps, the paths from fab_ready and the core reset came out between
# +52 and +60 ps once hold was repaired; with 90, a fabric output path ended
# at +96.8 with BUFx2 slew buffers on its wire to the north pins.
set setup_margin 24
# Hold repair keeps setup slack above this (ps), the setup margin. Without
# it, a hold cell on the logic that fab_ready shares with the fabric output's
# clock gate enables took that path from +135 to +52 ps (at 1000 ps) in
# release 1.2, and the repair on global routes left setup at -15 ps.
set hold_setup_margin 24
# Power recovery at the ECO, on every path with setup slack beyond the
# margin (percent of them). Closed at 909 ps, the partitions drew 37.24 mW
# each at TT against release 1.4's 37.21 (more SLVT cells from synthesis
# and repair at the faster clock), and the top's own cells 72.49 mW against
# 72.28 with the clock trims that the extracted wires asked for: 0.07 mW
# over the block's 221.4 mW. The top gives it back. The partition does not:
# there the recovery spends the slack that the port budgets leave, and in a
# trial its changed views moved the top's placement until the top missed
# setup by 123.8 ps on global routes in its fabric merge.
set recover_power_percent 100

# clock tree
# With the stock bound of 30 ps the top's own registers spread over 62 ps at
# SS after routing; 15 ps brings them to about 50 (10 builds the same tree).
set clock_max_skew 15
# Only the root nets of the tree take the wide, spaced rule. With the default
# half of the levels ruled, trunks with pins along the strip's south edge,
# where the partitions' fabric outputs fill M4 and M6, were routed at up to
# 3.6 times their length (88 to 319 um) and put their leaves 60 to 90 ps
# behind the rest.
set clock_tree_rule root_only
# Trunk buffers that the tree builder puts between two macros closer than
# this (um) are moved out of the channel (flow/burrow_fmc/cts_tree.tcl).
set trunk_channel_width 15.0
# No tree wire longer than this (um). An unbuffered trunk of 177 um (HPWL)
# took 60 ps on the tree stage's estimate and 123 ps on global routes, where
# a detour of a fifth lengthened both its resistance and its capacitance;
# the SRAMs on that branch then launched 160 ps behind the registers that
# capture their data.
set clock_buffer_distance 100

# Delay buffers before a partition clock pin, which land the partition's
# mean latency on the top's mean: none for a lag under the least (ps), at
# most this many.
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_least 8
set partition_delay_most 4
set partition_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Balanced at FF, where flat timing's hold is judged. Balanced at SS, the
# partitions' registers still led the top's by up to 16 ps at FF, and flat
# timing's port reference with them (fab_ready's hold +1.3 ps flat).
set partition_clock_corner FF

# ECO
# The buffer between each reset pin and its synchronizer's bypass gate.
set reset_bypass_buffer BUFx2_ASAP7_75t_L
# A clock leaf whose registers span more than this (um, width plus height) is
# split in two.
set clock_leaf_span 45.0
# A clock leaf whose registers lead the registers' mean arrival at SS by more
# than this (ps) gets a buffer of this cell before them.
set clock_trim_lead 10.0
# On the extracted wires after the ECO's edits (eco_extracted.tcl) the bound
# is tighter: there the gated writeback leaves stand up to 27 ps behind the
# mean, out of reach of any driver or gate size (tried on a routed top), so
# the own registers stay within 50 ps only if no leaf leads the mean by more
# than about 10 ps once its trim has moved the mean later and counting the
# few ps by which a leaf's registers spread around its own mean.
set clock_trim_lead_extracted 5.0
set clock_trim_buffer BUFx4_ASAP7_75t_L
# Sizes a trim buffer or a late leaf's driver is chosen from (ECO), and how
# far a leaf may lag the registers' mean before its driver is made stronger.
set clock_trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_late_lag 12.0
# Gate sizes for a leaf still late behind its clock gate.
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# scan
# Chains 0 to 7 leave u_slice3 and end in the top's own core flops; chain 8
# holds the ring domain alone.
set scan_chains 9
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set ring_chain 8
set ring_clock_port ring_clk

# A synchronizer's first stage may not end a chain.
set synchronizer_first_stages {*.meta$*}

# static IR drop
# The top takes 1.5 % of the 3 % per rail. Each partition draws 40 mW of its
# own logic (36 mW measured on its placed netlist at TT with inputs toggling
# at 0.2, rounded up for the clock tree that the placed view lacks) and 20 mW
# in its four SRAMs; each table SRAM draws 5 mW. Bumps of 16 um stand on a
# 50 um array, VDD and VSS alternating.
set supply_volts 0.70
set ir_limit_pct 1.5
set input_activity 0.2
set partition_power_mw 60.0
set macro_power_mw 5.0
set bump_pitch 50.0
set bump_size 16.0
set supply_layer_rc {M8 8.4e-3 1.47e-01 M9 8.9e-3 1.47e-01}
