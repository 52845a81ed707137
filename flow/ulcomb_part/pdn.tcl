# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
    -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# no supply via at a stripe end beside a memory signal pin (M4.S.2, 40 nm)
source flow/common/memory_vias.tcl
clear_vias_at_memory_pins [list $bank_master] 0.040
