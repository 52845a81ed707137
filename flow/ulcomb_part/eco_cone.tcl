# Cone of the changed module in the new netlist, written as data for the ECO stage

source flow/common/setup.tcl
source flow/ulcomb_part/config.tcl

load_netlist [flow_env ECO_NETLIST] $part_top SS
set block [ord::get_db_block]

# A single-input buffer or inverter passes a signal on; anything else anchors it.
proc passes {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^INV} $name]} { return 1 }
    if {[regexp {^(BUF|HB)} $name]} { return 0 }
    return ""
}

proc cone_member {inst} {
    string match $::psum_add_pattern [$inst getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The register pin behind a border input, and the inverters passed on the way
proc source_of {net} {
    set parity 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "eco cone: [$net getName] has no driving cell" }
        set inst [$driver getInst]
        set invert [passes $inst]
        if {$invert eq ""} {
            return [list [$inst getName] [[$driver getMTerm] getName] $parity]
        }
        set parity [expr {$parity ^ $invert}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# The register pins that a border output reaches, and the inverters on the way
proc sinks_of {net parity} {
    set sinks {}
    if {[llength [$net getBTerms]]} { error "eco cone: [$net getName] reaches a port" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [cone_member [$iterm getInst]]} continue
        set inst [$iterm getInst]
        set invert [passes $inst]
        if {$invert eq ""} {
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $parity]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                set sinks [concat $sinks [sinks_of [$out getNet] [expr {$parity ^ $invert}]]]
            }
        }
    }
    return $sinks
}

# cells of the module with their connections
set cells {}
set nets {}
foreach inst [$block getInsts] {
    if {![cone_member $inst]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$net getName]
        dict set nets [$net getName] $net
    }
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
if {![llength $cells]} { error "eco cone: no cell matches $psum_add_pattern" }

# border nets, by what they connect to outside the module
set inputs {}
set outputs {}
dict for {name net} $nets {
    set outside 0
    foreach iterm [$net getITerms] {
        if {![cone_member [$iterm getInst]]} { set outside 1 }
    }
    if {[llength [$net getBTerms]]} { set outside 1 }
    if {!$outside} continue
    set driver [net_driver $net]
    if {$driver ne "" && [cone_member [$driver getInst]]} {
        dict set outputs $name [sinks_of $net 0]
    } else {
        dict set inputs $name [source_of $net]
    }
}

set out [open [flow_env ECO_CONE] w]
puts $out "# written by flow/ulcomb_part/eco_cone.tcl from [flow_env ECO_NETLIST]"
puts $out [list set eco_cells $cells]
puts $out [list set eco_inputs $inputs]
puts $out [list set eco_outputs $outputs]
close $out
puts "eco cone: [llength $cells] cells, [dict size $inputs] inputs, [dict size $outputs] outputs"
