# Hold between clk and pclk, for repair
# In shift mode one tester clock drives clk and pclk, so every path between the
# two trees is timed for hold, while the functional constraints that repair reads
# cut those paths. They come back here as a zero minimum delay from one clock to
# the other, which is the shift mode's hold check with the same uncertainty.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
}

# Scan enable into the pclk flops, for repair
# The flow leaves scan_en free, timed from clk's mean arrival, so that it gets a
# buffer tree and shift paths get hold repair. Both sign-off modes hold scan_en
# constant, so its paths to the pclk flops are never timed there; under the crossing
# bound of one clk period they read 113 ps short and steer every setup repair. They
# keep a bound of one pclk period here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
