# Netlist step: the routed start takes on the target netlist, and every cell of the start
# that stays goes back to its place

source flow/common/setup.tcl

read_corner_libs SS
read_db [flow_env START_ODB]
set block [ord::get_db_block]
set dir [flow_env STAGE_DIR]

set start {}
set start_names {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set start_names [$inst getId] [$inst getName]
}

source [flow_env SCALE_HOOKS]
set nets [take_netlist [flow_env SCAN_TARGET]]

proc base_name {name} {
    regsub {\$_[A-Z0-9_]+$} $name {}
}

# The router puts a cell whose kind changes at the centre of its old place. A register
# that the patched netlist names by another kind of flop keeps its cell under the new
# name.
set added {}
set resized {}
set renamed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old $name
    if {![dict exists $start $name]} {
        if {[dict exists $start_names [$inst getId]]} { set old [dict get $start_names [$inst getId]] }
        if {![dict exists $start $old] || [base_name $old] ne [base_name $name]} {
            lappend added $name
            continue
        }
        lappend renamed [list $old $name]
    }
    lassign [dict get $start $old] master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
    if {[$inst getLocation] ne $location} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        lappend kept $name
    }
    dict unset start $old
}
set removed [lsort [dict keys $start]]

# Port buffers
# The router hangs new loads of an input on the port's own net, past the buffer that
# the flow put at each port, which left 13 address inputs with logic right at the pin.
# Those new loads move behind the port's buffer. Hold repair renamed some of those
# buffers (apb_pwdata[0] is driven into hold6452), so any buffer of the start counts,
# and the flow's own is taken where there are several. The start's own loads stay
# where they are: on clk a second buffer of the tree hangs on the port.
set behind 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $added [$inst getName]] >= 0} continue
        if {$buffer eq "" || [string match input* [$inst getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    set out [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $added [[$iterm getInst] getName]] < 0} continue
        $iterm disconnect
        $iterm connect $out
        incr behind
    }
}

set out [open $dir/changes.tcl w]
puts $out "# written by flow/scale/netlist.tcl"
puts $out [list set eco_added [lsort $added]]
puts $out [list set eco_removed $removed]
puts $out [list set eco_resized [lsort -index 0 $resized]]
puts $out [list set eco_renamed [lsort -index 0 $renamed]]
close $out
puts "netlist: $nets nets with other pins, [llength $added] cells added, [llength $removed] removed,\
    [llength $resized] of another kind, [llength $renamed] renamed, [llength $kept] put back in place,\
    $behind loads moved behind port buffers"

save_stage $dir ulcomb_top
