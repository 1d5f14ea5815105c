# fmc_slice outline, macros and pins

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# macros
# Lanes 0 and 1 stand in the west column and lanes 2 and 3 in the east, each
# column two macros high and centred on the core. Every macro has its pins on
# its left edge, so the west column is mirrored to face the centre. The column
# starts on a multiple of 2.16 um, which puts the M4 pins on their tracks. The
# upper SRAM's rd_out[0] lies 48 nm above its bottom edge, too close to the
# lower SRAM's M4 obstruction for a wire, so the two stand apart by a gap.
set macros [macros_of $macro_master]
if {[llength $macros] != 4} {
    error "expected four $macro_master macros, found [llength $macros]"
}
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set column_height [expr {2 * $macro_height + $macro_gap}]
set column_bottom [expr {2.16 * floor(($core_bottom + ($core_height - $column_height) / 2) / 2.16)}]
set column_top [expr {$column_bottom + $column_height}]

foreach inst $macros column $macro_columns row {0 1 0 1} {
    set y [expr {$column_bottom + $row * ($macro_height + $macro_gap)}]
    if {$column eq "west"} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $macro_width}] $y] -orientation R0 -exact
    }
}

# keep-outs
# The halo on the open sides keeps room for the pin access wires and the hold
# buffers that the macro inputs need.
create_blockage -region [list $core_left [expr {$column_bottom - $macro_halo}] \
    [expr {$core_left + $macro_width + $macro_halo}] [expr {$column_top + $macro_halo}]]
create_blockage -region [list [expr {$core_right - $macro_width - $macro_halo}] [expr {$column_bottom - $macro_halo}] \
    $core_right [expr {$column_top + $macro_halo}]]

# pins
# Each edge takes its ports in the order listed, spread evenly along the span
# given and snapped to the layer's tracks.
proc spread_pins {edge ports start end} {
    set layer [expr {$edge in {south north} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {south north}} {
        set pitch [microns [lindex [$grid getGridPatternX 0] 2]]
        set offset [microns [lindex [$grid getGridPatternX 0] 0]]
    } else {
        set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
        set offset [microns [lindex [$grid getGridPatternY 0] 0]]
    }
    set count [llength $ports]
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc lane_bytes {data be lane} {
    set names {}
    for {set byte [expr {8 * $lane}]} {$byte < 8 * ($lane + 1)} {incr byte} {
        for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} { lappend names "$data\[$bit\]" }
        if {$be ne ""} { lappend names "$be\[$byte\]" }
    }
    return $names
}

# South edge: the eviction port, each lane under its macro column and the
# control in the middle.
set evict_control [concat evict_valid evict_ready [bits evict_tile 24] [bits evict_sector 4] evict_last]
set middle [expr {($core_left + $core_right) / 2}]
spread_pins south [concat [lane_bytes evict_data evict_be 0] [lane_bytes evict_data evict_be 1]] $core_left [expr {$middle - 8}]
spread_pins south $evict_control [expr {$middle - 8}] [expr {$middle + 8}]
spread_pins south [concat [lane_bytes evict_data evict_be 2] [lane_bytes evict_data evict_be 3]] [expr {$middle + 8}] $core_right

# North edge: egress lanes likewise, with the egress control, descriptor
# ports, clock, reset, configuration and status in the middle. The clock sits
# at the centre, where the top's clock spine passes.
set egress_control [concat egr_valid egr_ready [bits egr_tile 24] [bits egr_sector 4] egr_last]
set descriptor [concat desc_req_valid [bits desc_req_tile 24] [bits desc_req_slot 5] [bits desc_req_planes 4] \
    [bits desc_req_state 2] desc_rsp_valid [bits desc_rsp_slot 5] [bits desc_rsp_status 2] desc_rsp_credit]
set north_middle [concat $egress_control rst_n clk cfg_enable cfg_flush sts_idle sts_drop sts_force sts_close $descriptor]
spread_pins north [concat [lane_bytes egr_data "" 0] [lane_bytes egr_data "" 1]] $core_left [expr {$middle - 12}]
spread_pins north $north_middle [expr {$middle - 12}] [expr {$middle + 12}]
spread_pins north [concat [lane_bytes egr_data "" 2] [lane_bytes egr_data "" 3]] [expr {$middle + 12}] $core_right

# West and east edges: scan, clear of the macro columns. Chains 0 to 3 enter
# and leave below the columns, chains 4 to 7 above them.
set low_band [list $core_bottom [expr {$column_bottom - $macro_halo}]]
set high_band [list [expr {$column_top + $macro_halo}] $core_top]
spread_pins west [concat $scan_enable_port [lrange [bits $scan_in_port 8] 0 3]] {*}$low_band
spread_pins west [lrange [bits $scan_in_port 8] 4 7] {*}$high_band
spread_pins east [lrange [bits $scan_out_port 8] 0 3] {*}$low_band
spread_pins east [lrange [bits $scan_out_port 8] 4 7] {*}$high_band
