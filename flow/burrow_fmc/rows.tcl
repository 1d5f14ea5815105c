# Band rows
# The rows of the partition band come back beside the partitions, clear of
# their halos, so that every row of the core is present. Hard blockages over
# them keep cells out, and since they return after the grid they carry no
# rails or taps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::macro_halo * $dbu)}]
set core [$block getCoreArea]
set gaps {}
set left [$core xMin]
foreach name $::partition_names {
    set box [[$block findInst $name] getBBox]
    lappend gaps [list $left [expr {[$box xMin] - $halo}]]
    set left [expr {[$box xMax] + $halo}]
}
lappend gaps [list $left [$core xMax]]

set segments 0
foreach row $::band_rows {
    lassign $row name site x y orient spacing
    set width [$site getWidth]
    set index 0
    foreach gap $gaps {
        lassign $gap from to
        set first [expr {$x + $width * int(ceil(double($from - $x) / $width))}]
        set sites [expr {($to - $first) / $width}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${name}_band$index $site $first $y $orient HORIZONTAL $sites $spacing
        incr index
        incr segments
    }
}
set bottom [tcl::mathfunc::min {*}[lmap row $::band_rows { lindex $row 3 }]]
set top [expr {[tcl::mathfunc::max {*}[lmap row $::band_rows { lindex $row 3 }]] + [[lindex $::band_rows 0 1] getHeight]}]
foreach gap $gaps {
    lassign $gap from to
    if {$to <= $from} continue
    odb::dbBlockage_create $block $from $bottom $to $top
}
puts "rows: [llength $::band_rows] band rows restored as $segments segments beside the partitions, under [llength $gaps] hard blockages"
