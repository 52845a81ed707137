# Hold between clk and pclk, for repair
# In shift mode one tester clock drives clk and pclk, so every path between the
# two trees is timed for hold, while the functional constraints that repair reads
# cut those paths. They come back here as a zero minimum delay from one clock to
# the other, which is the shift mode's hold check with the same uncertainty.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
}
