# A route with every other net held can end with a violation between two
# changed nets at a spare's pins, which further calls of detailed_route
# leave (DRT-9910) and finish_route mends with patches.
if {[file size $::out/reports/metal_change.drc.rpt]} {
    set left [finish_route]
    puts "metal change: finish_route leaves $left violations"
}
