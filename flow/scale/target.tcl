# The patched netlist as the ECO's target: scan flops of the start's kinds, the start's
# chain links and lockup latches, and new flops as scan flops with SI left open until
# they are placed

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/scale/scan_links.tcl

load_netlist [flow_env SYNTH_NETLIST] ulcomb_top SS
source [flow_env SCAN_LINKS]
set block [ord::get_db_block]
set db [ord::get_db]

swap_scan_flops scan_en

# A register's name ends in the kind of flop that synthesis inferred ($_DFF_P_,
# $_DFFE_PP_ and so on), which the change can alter, so the start's registers are
# looked up by the name before it.
proc base_name {name} {
    regsub {\$_[A-Z0-9_]+$} $name {}
}
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set registers [base_name [$inst getName]] $inst }
}
proc find_register {name} {
    global block registers
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [dict exists $registers [base_name $name]]} { set inst [dict get $registers [base_name $name]] }
    return $inst
}

# Flops that stay keep the kind that repair gave them.
set resized 0
dict for {name master} $scan_kinds {
    set inst [find_register $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [$db findMaster $master]
    incr resized
}

# Lockup latches, each on the clock of the flop ahead of it
set latches 0
dict for {name master} $scan_kinds {
    if {![string match DLL* $master]} continue
    set ahead [find_register [lindex [dict get $scan_links $name] 0]]
    if {$ahead eq "NULL"} { error "target: the flop ahead of $name is gone" }
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    [$latch findITerm CLK] connect [[$ahead findITerm CLK] getNet]
    incr latches
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# u_part3's scan outputs move to nets of their own, and the ports keep theirs.
set part [$block findInst u_part3]
set part_nets {}
for {set k 0} {$k < 16} {incr k} {
    set term [$part findITerm "scan_out\[$k\]"]
    set net [odb::dbNet_create $block "scan_part_out_$k"]
    $term disconnect
    $term connect $net
    dict set part_nets [list u_part3 "scan_out\[$k\]"] $net
}

# The net of a link's source. Should the change remove a flop, its own source
# takes its place.
proc source_net {source} {
    global scan_links part_nets block
    while {1} {
        if {[dict exists $part_nets $source]} { return [dict get $part_nets $source] }
        lassign $source name pin
        set inst [find_register $name]
        if {$inst ne "NULL"} { return [output_net $inst $pin] }
        set source [dict get $scan_links $name]
    }
}

# The start's links. The last output of each chain moves to the port's net, which
# keeps the port's name.
set linked 0
dict for {sink source} $scan_links {
    set net [source_net $source]
    if {[string match scan_out* $sink]} {
        set port_net [[$block findBTerm $sink] getNet]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbNet_destroy $net
    } else {
        set inst [find_register $sink]
        if {$inst eq "NULL"} continue
        [$inst findITerm [scan_input_pin [[$inst getMaster] getName]]] connect $net
    }
    incr linked
}

set open 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
puts "target: $resized flops of the start's kinds, $latches lockup latches, $linked links, $open new scan flops"
write_verilog [flow_env SCAN_TARGET]
