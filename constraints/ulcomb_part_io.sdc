# Partition drivers, loads and derates shared by both modes (ps, fF)

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The weight memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# Every port faces a neighbour's port buffer across the channel, or a buffer of the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Views for the top are written without a driver on the clock port, because the abstract
# would count it into every arc.
if {![info exists ::env(PART_VIEW_CORNER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
