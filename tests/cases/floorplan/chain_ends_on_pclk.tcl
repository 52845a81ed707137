# expect: scan_chains
# Chain 0 cut after its APB flops: the last pclk flop drives scan_out[0] itself,
# and the lockup latch on pclk and the last clk flop leave the chain.
set latch [$block findInst scan_lockup_0_pclk]
set from [[$latch findITerm D] getNet]
set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
[$latch findITerm D] disconnect
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
}
$driver disconnect
$driver connect $port_net
