# burrow_fmc power grid: M8 and M9 over the whole block, stacked down through
# M7 to the partitions' M6 pins and to the strip's own M5 and M6 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# A strap is one track wide, and VSS and VDD take the two free tracks between
# reserved ones (tracks 3k + 1 and 3k + 2), so no strap or via touches a
# reserved track. Wider straps would cover a reserved track. pdngen centres
# the first strap, VSS, at the offset from the core's edge.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
lassign [[[ord::get_db_block] findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_width [microns [$m7 getWidth]]
set m7_track [microns $m7_step]
set m7_pitch [expr {28 * $reserved_every * $m7_track}]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_free [expr {[microns $m7_origin] + $m7_track}]
while {$first_free - $m7_width / 2 < $core_left} { set first_free [expr {$first_free + $reserved_every * $m7_track}] }
set m7_offset [expr {$first_free - $core_left}]

# cells, straps and pins
# The strip and the buffer band get the partition's rails and M5 and M6
# straps. M8 and M9 carry the supply over everything, and their M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_track - $m7_width}] -pitch $m7_pitch \
    -offset $m7_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 closer than the kit's spacing rules allow, so both
# get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps under the top's M7 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# table macros
# The SRAMs bring VDD and VSS as M4 bars across their width; the M5 straps
# that pass over them land on those bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# reserved tracks
# Every third M7 track over the whole block is kept for the chip's own routes.
# A blockage one wire wide on each of them stops our signals and clocks there
# while the neighbouring tracks stay usable. It goes in after the grid, since
# pdngen drops any strap that merely abuts a blockage.
set block [ord::get_db_block]
set die [$block getDieArea]
set half [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set track 0} {$track < $m7_count} {incr track $reserved_every} {
    set x [expr {$m7_origin + $track * $m7_step}]
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
}
puts "grid: $reserved of $m7_count $reserved_layer tracks reserved"
