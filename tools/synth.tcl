# Synthesis of one level; the Makefile passes the design and paths in the
# environment.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc read_list {path} {
    set channel [open $path]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

set level $env(LEVEL)
set out $env(OUT_DIR)/synth
set kit $env(KIT_DIR)
file mkdir $out

source flow/settings.tcl
set_thread_count [env_or THREADS 8]

# libraries: cells first, since the first file sets the units
read_liberty [concat [read_list $kit/cells_ss.lib.list] [read_list $kit/macros.lib.list] [env_or EXTRA_LIBS ""]]
set_dont_use $dont_use_cells
read_lef [concat [read_list $kit/tech.lef.list] [read_list $kit/cells.lef.list] [read_list $kit/macros.lef.list] [env_or EXTRA_LEFS ""]]
flow_source $env(PLATFORM_DIR)/setRC.tcl

# registers
# Registers keep their names and polarity and none is merged away, so that the
# equivalence check and the sign-off register check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# reset synchronizers
# Each stays a module of its own and untouched, so that its test-mode bypass
# remains one mux at its output, where case analysis on test_mode cuts the
# raw reset's path in functional mode.
set reset_sync fmc_reset_sync
set has_reset_sync [expr {[llength [lsearch -all -glob $env(RTL_FILES) */$reset_sync.sv]] > 0}]
if {$has_reset_sync} { set_keep_hierarchy -ports $reset_sync }

# design
set options [list -top $level]
foreach parameter [env_or RTL_PARAMS ""] { lappend options -parameter $parameter }
foreach box [env_or BLACKBOXES ""] { lappend options -blackbox $box }
read_rtl {*}$options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)
if {$has_reset_sync} {
    set reset_syncs {}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == true" *] {
        if {[get_property $cell ref_name] eq $reset_sync} { lappend reset_syncs $cell }
    }
    puts "synthesis: [llength $reset_syncs] instances of $reset_sync kept whole"
    set_dont_touch $reset_syncs
}

# The RTL places every clock gate of the partition; inferred gates are left
# out so that each one keeps its test enable on scan_en.
synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$level.v
