# Inputs of the own timing scripts, which come from make through the
# environment. A script sets ::script_label, the prefix of its FAIL lines,
# before it sources this file.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$::script_label: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "$::script_label: FAIL no file $path"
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
