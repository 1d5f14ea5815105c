# The timer's reading of one level's SDC, written back by write_sdc, on the
# level's synthesized netlist with the slow corner's cells and ideal clocks.
# Two SDCs that give the same file hold the same constraints.
#
#   KIT_DIR=build/kit SDC_LEVEL=fmc_slice SDC_NETLIST=... SDC_IN=... SDC_OUT=... \
#   [SDC_PARTITION_LIB=...] sta -no_init -no_splash -exit scripts/write_level_sdc.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_level_sdc: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "write_level_sdc: FAIL no file $path"
        exit 1
    }
    return $path
}

proc read_list {path} {
    set channel [open [need_file $path]]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

set kit [need KIT_DIR]
set level [need SDC_LEVEL]
foreach lib [concat [read_list $kit/cells_ss.lib.list] [read_list $kit/macros.lib.list]] {
    read_liberty $lib
}
if {[info exists ::env(SDC_PARTITION_LIB)] && $::env(SDC_PARTITION_LIB) ne ""} {
    read_liberty [need_file $::env(SDC_PARTITION_LIB)]
}
read_verilog [need_file [need SDC_NETLIST]]
link_design $level
if {[catch {read_sdc [need_file [need SDC_IN]]} message]} {
    puts "write_level_sdc: FAIL [need SDC_IN]: $message"
    exit 1
}
write_sdc -no_timestamp [need SDC_OUT]
puts "write_level_sdc: wrote [need SDC_OUT] from [need SDC_IN]"
