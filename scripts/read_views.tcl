# Hand-off views read back: the Liberty of each corner, and in the layout tool the abstract LEF too

set level $::env(LEVEL)
set libs $::env(VIEW_LIBS)
set in_layout [expr {[info commands ::ord::get_db] ne ""}]
set problems {}

# Liberty
# Each corner is read as a corner of its own, as a multi-corner session at
# the level above reads them.
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
set reference {}
foreach lib $libs corner $corners {
    read_liberty -corner $corner $lib
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/$level]
    if {[llength $cell] != 1} { lappend problems "$lib: no cell $level in a library named after the file"; continue }

    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
        if {$members eq ""} {
            dict set pins [$port name] [get_property [get_lib_pins $library/$level/[$port name]] direction]
            continue
        }
        while {[$members has_next]} {
            set bit [$members next]
            dict set pins [$bit name] [get_property [get_lib_pins $library/$level/[$port name]] direction]
        }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} { lappend problems "$lib: no timing arcs" }
    if {$reference eq ""} {
        set reference $pins
    } elseif {[lsort [dict keys $pins]] ne [lsort [dict keys $reference]]} {
        lappend problems "$lib: pins differ from [lindex $libs 0]"
    }
    puts "liberty: [file tail $lib] cell $level, [dict size $pins] signal pins, $arcs arc sets"
}

# abstract
if {$in_layout} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        lappend problems "$::env(VIEW_LEF): no macro $level"
    } else {
        set lef_pins {}
        set supply_layers {}
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1 }
                }
                continue
            }
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
        foreach name [dict keys $lef_pins] {
            if {![dict exists $reference $name]} {
                lappend problems "LEF pin $name has no Liberty pin"
            } elseif {[dict get $reference $name] ne [dict get $lef_pins $name]} {
                lappend problems "LEF pin $name is [dict get $lef_pins $name], Liberty says [dict get $reference $name]"
            }
        }
        foreach name [dict keys $reference] {
            if {![dict exists $lef_pins $name]} { lappend problems "Liberty pin $name has no LEF pin" }
        }
        foreach supply {VDD VSS} {
            if {![dict exists $supply_layers $supply]} {
                lappend problems "LEF has no $supply pin"
            } elseif {[dict keys [dict get $supply_layers $supply]] ne [list $::env(SUPPLY_LAYER)]} {
                lappend problems "LEF $supply pin on [dict keys [dict get $supply_layers $supply]], not $::env(SUPPLY_LAYER)"
            }
        }
        set blocked {}
        foreach box [$master getObstructions] {
            dict incr blocked [[$box getTechLayer] getName]
        }
        set narrow 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq "M7" && [$box getDesignRuleWidth] > 0} { incr narrow }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "lef: %s %.3f x %.3f um, %d signal pins, supply on %s, obstructions %s, %d on M7 with a rule width" \
            $level [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $lef_pins] $::env(SUPPLY_LAYER) \
            [join [lmap {layer count} $blocked {string cat $layer : $count}] " "] $narrow]
    }
}

foreach problem $problems { puts "problem: $problem" }
if {[llength $problems]} { error "read_views: [llength $problems] problems in the views of $level" }
puts "read_views: $level views read back in [expr {$in_layout ? "the layout tool" : "the timer"}]"
