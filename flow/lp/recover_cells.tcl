# Flavour and size recovery, one cell at a time: a cell takes a slower flavour or the
# next smaller size of its kind where every path through it keeps the setup margin at
# SS and the hold margin at FF, and goes back otherwise.

proc recovery_masters {master} {
    if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} { return {} }
    set slower [dict get {SL {L R} L {R} R {}} $flavour]
    set flavours [list {*}[lreverse $slower] $flavour]
    set sizes {}
    set seen {}
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} continue
        set barred 0
        foreach pattern [flow_env DONT_USE] { if {[string match $pattern $name]} { set barred 1 } }
        if {$barred} continue
        lappend sizes [list [get_property $cell area] $name]
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set smaller {}
    foreach item [lsort -real -decreasing -index 0 $sizes] {
        if {[lindex $item 0] < $area} { lappend smaller [lindex $item 1] }
    }
    set choices {}
    foreach other [lrange $slower 0 end] {
        set twin [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$other]
        if {[llength [get_lib_cells -quiet */$twin]]} { lappend choices $twin }
    }
    if {[llength $smaller]} { lappend choices [lindex $smaller 0] }
    return $choices
}

proc instance_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late]} { set setup [expr {min($setup, $late)}] }
        if {[string is double -strict $early]} { set hold [expr {min($hold, $early)}] }
    }
    list $setup $hold
}

proc recover_cells {setup_margin hold_margin skip_patterns {kept {}}} {
    set changed 0
    set tried 0
    set candidates {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        set name [get_full_name $inst]
        if {[dict exists $kept $name]} continue
        set db_inst [[ord::get_db_block] findInst $name]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name] || [string match $pattern $master]} { set skip 1 ; break }
        }
        if {$skip} continue
        lassign [instance_slacks $inst] setup hold
        if {$setup < $setup_margin + 5.0} continue
        lappend candidates [list $setup $inst $master]
    }
    foreach item [lsort -real -decreasing -index 0 $candidates] {
        lassign $item slack inst master
        foreach choice [recovery_masters $master] {
            incr tried
            replace_cell $inst $choice
            lassign [instance_slacks $inst] setup hold
            if {$setup >= $setup_margin && $hold >= $hold_margin} {
                incr changed
                set master $choice
                break
            }
            replace_cell $inst $master
        }
    }
    puts "recover: $changed of [llength $candidates] cells with slack changed, $tried tries"
    return $changed
}
