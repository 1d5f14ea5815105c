# Timing of the paths that a metal change touched, at one corner, in sta

set ::script_label "metal timing"
source scripts/script_env.tcl

set corner [need METAL_CORNER]
set kit [need KIT_DIR]
set netlist [need_file [need METAL_NETLIST]]
set spef [need_file [need METAL_SPEF]]
set sdc [need_file [need METAL_SDC]]
set partition_lib [need_file [need METAL_PARTITION_LIB]]
set registers [read_list [need METAL_REGISTERS]]
set spares [optional METAL_SPARES]

# The base is timed at the same registers for comparison, and only the
# change's slack can fail.
set role [expr {[optional METAL_ROLE] eq "base" ? "base" : "change"}]

foreach lib [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list] $partition_lib] {
    read_liberty $lib
}
read_verilog $netlist
link_design burrow_fmc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failed 0
proc judge {label setup hold} {
    set verdict ok
    if {$setup eq "" || $hold eq ""} {
        set verdict "FAIL no path"
        set ::failed 1
    } elseif {$setup < 0 || $hold < 0} {
        set verdict FAIL
        set ::failed 1
    }
    if {$::role eq "base"} { set verdict "" }
    puts [format "metal timing: %-2s %-6s %-44s setup %8s ps  hold %8s ps  %s" $::corner $::role $label $setup $hold $verdict]
}

# changed registers
foreach name $registers {
    set cell [get_cells $name]
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    judge "to $name" [slack -to $data -path_delay max] [slack -to $data -path_delay min]
}

# each spare used
if {$spares ne ""} {
    foreach line [read_list $spares] {
        set cell [lindex $line 0]
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        judge "through $cell" [slack -through $output -path_delay max] [slack -through $output -path_delay min]
    }
}

if {$role eq "base"} {
    puts "metal timing: base timed at $corner"
} elseif {$failed} {
    puts "metal timing: FAIL at $corner"
} else {
    puts "metal timing: pass at $corner"
}
