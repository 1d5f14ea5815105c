# Opens, dead ends and rings of wire after the metal change's route
set wiring_faults [check_wiring]
if {$wiring_faults} { error "metal change: $wiring_faults wiring faults" }
