# The respin's abstract for the top, read by the views' script
#
# The top's wires run in corridors of the edge band that the respin keeps clear
# (top_edge.tcl), and the abstract's shapes near the edges, grown by the default factor
# to merge, close a corridor where respin wires run on both sides of it: the top's
# sign-off then read 2 M5 shorts and an M3 short where the real shapes keep their
# spacing. A finer abstract (factor 2) keeps every corridor open, but its shapes reach
# the pins, and the top's wires that end on a pin then break the end-of-line keepout
# (1,195 markers, all on pins). Within the halo (um) of each corridor the abstract takes
# the finer one's shapes, except within pin_keep (um) of a signal pin, which covers the
# keepout ahead of a wire's end (0.025 um, with 0.048 um of extension on M5 and M6).
set part_abstract_corridors {
    script flow/lp/abstract_corridors.py
    edges flow/lp/top_edge.tcl
    fine_bloat 2
    halo 0.1
    pin_keep 0.1
}
