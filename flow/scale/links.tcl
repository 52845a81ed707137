# Scan links of the start database: the element that feeds each scan input and scan output

source flow/common/setup.tcl
source flow/scale/scan_links.tcl

read_db [flow_env START_ODB]
set block [ord::get_db_block]

set links {}
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin [scan_input_pin $master]
    if {$pin eq ""} continue
    dict set links [$inst getName] [scan_source [[$inst findITerm $pin] getNet]]
    dict set kinds [$inst getName] $master
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        dict set links [$bterm getName] [scan_source [$bterm getNet]]
    }
}

set out [open [flow_env SCAN_LINKS] w]
puts $out "# written by flow/scale/links.tcl from [flow_env START_ODB]"
puts $out [list set scan_links $links]
puts $out [list set scan_kinds $kinds]
close $out
puts "scan links: [dict size $links] links, [dict size $kinds] flops and lockup latches"
