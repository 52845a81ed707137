# Layout picture from a DEF, for run records

source flow/common/setup.tcl
read_platform_lefs
read_def [flow_env PICTURE_DEF]

set width [flow_env PICTURE_WIDTH 1600]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M7 M8 M9 V7 V8 Pad} { gui::set_display_controls "Layers/$layer" visible false }
if {[flow_env PICTURE_ROUTING 0] == 0} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M1" visible true
}
save_image -width $width [flow_env PICTURE_PNG]
