# Picture of the top's strip from the ECO's final DEF, with the cells that the start
# does not have marked. Marking needs the GUI, so it runs under openroad -gui, offscreen.

source flow/common/setup.tcl
read_platform_lefs
read_def [flow_env PICTURE_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell names of the start's DEF
set start {}
set file [open [flow_env START_DEF]]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1 ; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*- (\S+) } $line -> name]} { dict set start $name 1 }
}
close $file

set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match FILLER* $name]} continue
    select -type Inst -name $name -highlight 0
    incr marked
}

# the strip above the partitions, all its width
set bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulcomb_part"} { set bottom [expr {max($bottom, [[$inst getBBox] yMax])}] }
}
set die [$block getDieArea]
set area [list 0 [expr {($bottom - 2 * $dbu) / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
foreach kind {Power Ground} {
    lappend hidden -display_option [list "Nets/$kind" false]
}
save_image -area $area -resolution 0.25 {*}$hidden [flow_env PICTURE_PNG]
puts "picture: [flow_env PICTURE_PNG], $marked new cells marked"
exit
