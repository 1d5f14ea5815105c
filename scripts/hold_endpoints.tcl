# Hold slack of every endpoint of one routed level at one corner and mode, as
# the layout tool times it on the flow's own extraction

set ::script_label endpoints
source scripts/script_env.tcl

set kit [need KIT_DIR]
set corner [need ENDPOINTS_CORNER]
set libs [concat [read_list $kit/cells_[string tolower $corner].lib.list] [read_list $kit/macros.lib.list]]
if {[optional ENDPOINTS_PARTITION_LIB] ne ""} {
    lappend libs [need_file $::env(ENDPOINTS_PARTITION_LIB)]
}
foreach lib $libs { read_liberty $lib }
foreach lef [concat [read_list $kit/tech.lef.list] [read_list $kit/cells.lef.list] [read_list $kit/macros.lef.list]] {
    read_lef $lef
}
if {[optional ENDPOINTS_PARTITION_LEF] ne ""} {
    read_lef [need_file $::env(ENDPOINTS_PARTITION_LEF)]
}
read_def [need_file [need ENDPOINTS_DEF]]
read_spef [need_file [need ENDPOINTS_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need ENDPOINTS_SDC]]
set_propagated_clock [all_clocks]
report_checks -path_delay min -format end -group_path_count 10000000 -endpoint_path_count 1 > [need ENDPOINTS_OUT]
puts "endpoints: wrote [need ENDPOINTS_OUT]"
