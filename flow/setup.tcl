# Kit file lists for every level, taken from the installed ASAP7 platform.
# Usage: tclsh flow/setup.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out
if {$platform eq "" || $out eq ""} {
    puts stderr "usage: tclsh flow/setup.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}

# The 2048x39 memory was withdrawn from the release, so it must never reach a
# list that a level can read.
set withdrawn {fakeram7_2048x39}

# cell flavours
set flavours {L SL}
set families {AO INVBUF OA SIMPLE}

proc need {path} {
    if {![file exists $path]} {
        puts stderr "setup: missing $path"
        exit 1
    }
    return $path
}

proc write_list {path items} {
    set channel [open $path.tmp w]
    foreach item $items { puts $channel $item }
    close $channel
    file rename -force $path.tmp $path
}

file mkdir $out

# macros
set macros {}
foreach lef [lsort [glob -directory $platform/lef fakeram*.lef fakeregfile*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} continue
    lappend macros $name
}

set macro_lef {}
set macro_lib {}
set macro_gds {}
foreach name $macros {
    lappend macro_lef [need $platform/lef/$name.lef]
    set lib $platform/lib/NLDM/$name.lib
    if {[file exists $lib]} { lappend macro_lib $lib }
    foreach gds [glob -nocomplain -directory $platform/gds $name.gds $name.gds.gz] {
        lappend macro_gds $gds
    }
}

# standard cells
set cell_lef {}
set cell_gds {}
foreach flavour $flavours {
    lappend cell_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    lappend cell_gds [need $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds]
}

# Liberty by corner; the macros' views are typical only and serve every corner
foreach corner {SS TT FF} {
    set libs {}
    foreach flavour $flavours {
        set vt [dict get {L LVT SL SLVT} $flavour]
        foreach family $families {
            set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
            lappend libs [need $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz]
        }
        lappend libs [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    write_list $out/cells_[string tolower $corner].lib.list $libs
}

write_list $out/tech.lef.list [list [need $platform/lef/asap7_tech_1x_201209.lef]]
write_list $out/cells.lef.list $cell_lef
write_list $out/cells.gds.list $cell_gds
write_list $out/macros.list $macros
write_list $out/macros.lef.list $macro_lef
write_list $out/macros.lib.list $macro_lib
write_list $out/macros.gds.list $macro_gds

puts "setup: [llength $macros] macros ([join $withdrawn {, }] left out), [llength $macro_gds] with GDS"
