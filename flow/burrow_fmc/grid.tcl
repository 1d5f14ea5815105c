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
# the first strap, VSS, at the offset from the core's edge. A pair every 42
# tracks (2.688 um) keeps the thin M7 runs between M8 and the partitions' M6
# pins short; it takes 2 of every 28 free tracks.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
lassign [[[ord::get_db_block] findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_width [microns [$m7 getWidth]]
set m7_track [microns $m7_step]
set m7_pitch [expr {14 * $reserved_every * $m7_track}]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_free [expr {[microns $m7_origin] + $m7_track}]
while {$first_free - $m7_width / 2 < $core_left} { set first_free [expr {$first_free + $reserved_every * $m7_track}] }
set m7_offset [expr {$first_free - $core_left}]

# cells, straps and pins
# The strip and the buffer band get the partition's rails and M6 straps, and
# M5 straps at half the partition's pitch. The table's logic crowds into the
# channels between the banks, where rails only 8.6 um long reach two straps,
# and at 5.4 um those channels dropped 14 mV. M8 and M9 carry the supply over everything, and their M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_track - $m7_width}] -pitch $m7_pitch \
    -offset $m7_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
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

# M7 strap ends
# pdngen ends each M7 strap at the far edge of the last M8 strap that it
# crosses, so the outermost V7 cuts have 9 nm of M7 beyond them where the
# kit's rule asks for 11 (V7.M7.EN.1). Each strap gets a patch that runs it
# 48 nm further at both ends, along its own track.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set strap_end [expr {round(0.048 * $dbu)}]
set lengthened 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} { lappend straps $box }
        }
        foreach box $straps {
            set x1 [$box xMin]
            set x2 [$box xMax]
            odb::dbSBox_create $swire $m7 $x1 [expr {max([$box yMin] - $strap_end, [$die yMin])}] $x2 [$box yMin] STRIPE
            odb::dbSBox_create $swire $m7 $x1 [$box yMax] $x2 [expr {min([$box yMax] + $strap_end, [$die yMax])}] STRIPE
            incr lengthened
        }
    }
}
puts "grid: $lengthened $reserved_layer straps lengthened at both ends"

# table channels
# The table's logic crowds into the channel between the two banks of each
# pair, where rails 8.6 um long reach only one or two M5 straps, and those
# channels dropped 14 mV. Each strap there, with its vias down to the rails
# and up to M6, is copied half a pitch to either side where that lands on the
# rails and clear of other straps. Nothing routes across the channels below
# M5, so the copies cost no signal track, which denser straps over the whole
# strip did (global routing overflowed).
set m5 [[ord::get_db_tech] findLayer M5]
set patch_layers [list [[ord::get_db_tech] findLayer M3] [[ord::get_db_tech] findLayer M4]]
set shift [expr {round(2.7 * $dbu)}]
set clear [expr {round(1.0 * $dbu)}]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of $macro_master]]
set copied 0
foreach {west east} $banks {
    set left [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}]
    set right [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}]
    set bottom [expr {[[$west getBBox] yMin] - round($macro_halo * $dbu)}]
    set top [expr {[[$west getBBox] yMax] + round($macro_halo * $dbu)}]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            set straps {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x > $left && $x < $right && [$box yMin] < $top && [$box yMax] > $bottom} { lappend straps $x }
            }
            set copies {}
            foreach box [$swire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                # Straps at the very edge of the rows, and their vias, are left where they are.
                if {$x <= $left + $clear / 2 || $x >= $right - $clear / 2 || $y < $bottom || $y > $top} continue
                foreach to [list $shift [expr {-$shift}]] {
                    set moved [expr {$x + $to}]
                    if {$moved < $left + $clear / 2 || $moved > $right - $clear / 2} continue
                    set taken 0
                    foreach strap $straps {
                        if {abs($strap - $moved) < $clear} { set taken 1 }
                    }
                    if {$taken} continue
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL" || ![regexp {^(VIA23|VIA34|VIA45|via5_6)} [$via getName]]} continue
                        lassign [$box getViaXY] vx vy
                        lappend copies [list via $via [expr {$vx + $to}] $vy]
                    } elseif {[$box getTechLayer] eq $m5} {
                        lappend copies [list wire $m5 [expr {[$box xMin] + $to}] [expr {max([$box yMin], $bottom)}] \
                            [expr {[$box xMax] + $to}] [expr {min([$box yMax], $top)}]]
                    } elseif {[$box getTechLayer] in $patch_layers && [$box getDX] < $shift / 2} {
                        # the patches that pdngen adds to make each via stack's M3 and M4 one rectangle
                        lappend copies [list patch [$box getTechLayer] [expr {[$box xMin] + $to}] [$box yMin] \
                            [expr {[$box xMax] + $to}] [$box yMax]]
                    }
                }
            }
            foreach copy $copies {
                if {[lindex $copy 0] eq "via"} {
                    odb::dbSBox_create $swire [lindex $copy 1] [lindex $copy 2] [lindex $copy 3] STRIPE
                } else {
                    lassign $copy kind layer x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
                    if {$kind eq "wire"} { incr copied }
                }
            }
        }
    }
}
puts "grid: $copied M5 straps added in the table channels"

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
