# Picture of the top from a DEF: cells on M1, macros and pins, without the grid and wires

source flow/common/setup.tcl
read_platform_lefs
read_def [flow_env PICTURE_DEF]

set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
foreach kind {Power Ground} {
    lappend hidden -display_option [list "Nets/$kind" false]
}
save_image -resolution 0.12 {*}$hidden [flow_env PICTURE_PNG]
