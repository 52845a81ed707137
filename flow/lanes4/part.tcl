# Derivative partition settings, on top of release 1.0's

# Outline: the four bank pairs set the width (205.76 um), and 206.982 um (3,833 sites)
# makes a 216 um partition pitch at the top, 40 M7 strap pitches, with 9.018 um channels.
# The height is 434 rows: the first routed pass, at 429 rows, came out at 62.8%.
set die_width 206.982
set die_height 117.18

# Lanes 0 and 1 read the north row and lanes 2 and 3 the south row, four neighbouring
# banks each. With the final flow this and facing rows are within 1 ps of routed setup
# slack, less than the spread of one draw.
set bank_arrangement lane_pairs

# On global routes the setup repair swapped 3,100 cells to SLVT, and the routed partition
# came out at 26.9% SLVT, over the specification's 25%. Without the swaps it is at
# 10.6%, and its worst path, a west input, still meets at SS.
set route_setup_options {-skip_vt_swap}
