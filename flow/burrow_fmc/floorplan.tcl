# burrow_fmc outline, partitions, table macros and pins

proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

# outline
set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
    error "no LEF for $partition_master"
}
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set partition_pitch [snap_up [expr {$partition_width + $channel_least}] $grid_across]
set channel [expr {$partition_pitch - $partition_width}]
set die_width [snap_up [expr {2 * $side_margin + 3 * $partition_pitch + $partition_width}] $grid_across]
set die_height [snap_up [expr {$south_margin + $partition_height + $strip_height}] $grid_up]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [expr {$die_height - $core_margin}]
set partition_top [expr {$south_margin + $partition_height}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $partition_width $partition_height $channel]

# partitions
# Slice N stands above its own eviction port, west to east along the south
# edge.
set index 0
foreach name $partition_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no $partition_master instance $name"
    }
    set x [expr {$side_margin + $index * $partition_pitch}]
    place_macro -macro_name $name -location [list $x $south_margin] -orientation R0 -exact
    incr index
}

# rows
# The rows of the partition band come out here, so that neither taps nor
# supply rails land in the channels, and come back after the grid, cut around
# the partitions and under hard blockages (flow/burrow_fmc/rows.tcl). The
# channels and the margins beside the partitions then carry wires alone.
set band_bottom [expr {round(($south_margin - $macro_halo) * $dbu)}]
set band_top [expr {round(($partition_top + $macro_halo) * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
        lappend band_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
}

# The band under the partitions is for the port buffers alone. Global
# placement would otherwise park there the cells that it pushes out of the
# partitions, far from their loads, so the band takes buffers only.
create_blockage -soft -region [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$south_margin - $macro_halo}]]

# table macros
# Each pair has the even bank mirrored on the west and the odd bank upright on
# the east, so both pin edges face the channel between them. The row sits on
# a multiple of 2.16 um, which puts the M4 pins on their tracks.
set banks {}
foreach inst [macros_of $macro_master] {
    if {[string match $macro_owner [$inst getName]]} { lappend banks $inst }
}
if {[llength $banks] != 8} {
    error "expected eight $macro_master banks under $macro_owner, found [llength $banks]"
}
set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set table_width [expr {4 * $pair_width + 3 * $pair_gap}]
set table_left [snap [expr {($die_width - $table_width) / 2}] $grid_across]
set table_bottom [snap_up [expr {$partition_top + 2 * $macro_halo}] $grid_up]
set table_top [expr {$table_bottom + $macro_height}]
if {$table_top + $macro_halo > $core_top} {
    error "the table row does not fit in the north strip"
}

foreach {west east} $banks pair {0 1 2 3} {
    set left [expr {$table_left + $pair * ($pair_width + $pair_gap)}]
    place_macro -macro_name [$west getName] -location [list $left $table_bottom] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$left + $macro_width + $pair_channel}] $table_bottom] \
        -orientation R0 -exact
}
puts [format "floorplan: table row %.3f to %.3f um across, %.3f to %.3f um up" \
    $table_left [expr {$table_left + $table_width}] $table_bottom $table_top]

# ring node
# A guide region holds the ring node at the west end of the strip. Other
# cells may still use it.
set strip_bottom [expr {$partition_top + $macro_halo}]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round(($core_margin + $ring_region_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region ring_node]
set members 0
foreach inst [$block getInsts] {
    if {[string match $ring_owner [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "floorplan: $members cells of the ring node held at the west end of the strip"

# pins
proc track_grid {layer vertical} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    return [list [microns [lindex $pattern 0]] [microns [lindex $pattern 2]]]
}

proc place_edge_pin {port edge along layer} {
    lassign [track_grid $layer [expr {$edge in {south north}}]] offset pitch
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
        south { set location [list $along 0] }
        north { set location [list $along $::die_height] }
        west { set location [list 0 $along] }
        east { set location [list $::die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Ports spread evenly over a span of an edge, in the order given. Pins on the
# west and east edges alternate between the horizontal layers.
proc spread_pins {edge ports start end} {
    set step [expr {($end - $start) / [llength $ports]}]
    set index 0
    foreach port $ports {
        if {$edge in {south north}} {
            set layer $::pin_layer_vertical
        } else {
            set layer [lindex $::pin_layers_horizontal [expr {$index % [llength $::pin_layers_horizontal]}]]
        }
        place_edge_pin $port $edge [expr {$start + ($index + 0.5) * $step}] $layer
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# The pin of a partition that a port's net reaches straight, or NULL.
proc partition_pin {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} { return $iterm }
    }
    return NULL
}

# South edge: each eviction pin straight under the partition pin that it
# feeds, on the same M5 track.
set evict_count 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^evict[0-3]_} $name]} continue
    set iterm [partition_pin $name]
    if {$iterm eq "NULL"} { error "$name reaches no partition pin" }
    set box [$iterm getBBox]
    place_edge_pin $name south [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $pin_layer_vertical
    incr evict_count
}
puts "floorplan: $evict_count eviction pins under their partitions"

# North edge: the fabric port around the centre, with the bytes of the lower
# half line to the west and the upper half to the east, and the clock and
# reset at the centre, where the clock spine starts.
proc fabric_bytes {first last} {
    set names {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} { lappend names "fab_data\[$bit\]" }
        lappend names "fab_be\[$byte\]"
    }
    return $names
}
set centre [expr {$die_width / 2}]
set fabric_left [expr {$centre - $fabric_pin_span / 2}]
set fabric_right [expr {$centre + $fabric_pin_span / 2}]
set control_half 8.0
spread_pins north [fabric_bytes 0 31] $fabric_left [expr {$centre - $control_half}]
spread_pins north [concat fab_valid fab_ready [lrange [bits fab_addr 27] 0 13] rst_n clk [lrange [bits fab_addr 27] 14 26]] \
    [expr {$centre - $control_half}] [expr {$centre + $control_half}]
spread_pins north [fabric_bytes 32 63] [expr {$centre + $control_half}] $fabric_right

# West edge: the core scan inputs level with the scan inputs of u_slice0, and
# the ring, its clock and reset and the test controls in the strip, beside
# the ring node.
foreach port [bits $scan_in_port 8] {
    set iterm [partition_pin $port]
    if {$iterm eq "NULL"} { error "$port reaches no partition pin" }
    set box [$iterm getBBox]
    place_edge_pin $port west [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [lindex $pin_layers_horizontal 0]
}
set strip_top [expr {$core_top - 1.0}]
spread_pins west [concat $ring_clock_port ring_rst_n $scan_enable_port test_mode "$scan_in_port\[$ring_chain\]" \
    ring_in_valid ring_in_ready [bits ring_in_data 48]] $strip_bottom $strip_top

# East edge: the ring output and every scan output in the strip.
spread_pins east [concat ring_out_valid ring_out_ready [bits ring_out_data 48] [bits $scan_out_port 9]] \
    $strip_bottom $strip_top
