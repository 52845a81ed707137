# A bad input for the floorplan check: the placed DEF with one edit from tests/cases/floorplan

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS CASE_DEF CASE_EDIT CASE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "case: $name is not set" }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CASE_EDIT)
write_def $::env(CASE_OUT)
