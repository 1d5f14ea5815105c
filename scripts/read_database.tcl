# One routed layout read by the layout tool, from its database or from a DEF on the LEF views

set layout $::env(DATABASE)
foreach lef $::env(DATABASE_LEFS) { read_lef $lef }
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
puts [format "read_database: %s: die %.3f %.3f %.3f %.3f um, %d instances, %d nets, %d pins" $layout \
    [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}] \
    [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
