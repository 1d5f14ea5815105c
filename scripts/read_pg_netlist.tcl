# Netlist with supply pins read back by the layout tool against the LEF views

set level $::env(LEVEL)
set problems {}

foreach lef $::env(PG_LEFS) { read_lef $lef }
foreach lib $::env(PG_LIBS) { read_liberty $lib }
read_verilog $::env(PG_NETLIST)
link_design $level

set components ""
set channel [open $::env(PG_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} break
}
close $channel
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$instances != $components} {
    lappend problems "$instances instances, the routed DEF has '$components'"
}

# every supply pin of every instance on its own net
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {[llength $problems] < 20} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
            }
            continue
        }
        incr tied
    }
}

foreach problem $problems { puts "problem: $problem" }
puts "read_pg_netlist: $level $instances instances linked against the LEF views, $tied supply pins on VDD and VSS, [llength $problems] problems"
if {[llength $problems]} { error "read_pg_netlist: [llength $problems] problems" }
