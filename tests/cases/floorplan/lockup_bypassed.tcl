# expect: scan_chains
# The lockup latch taken out of chain 0, so its last clk flop feeds a pclk flop directly.
set latch [$block findInst scan_lockup_0]
set into [[$latch findITerm D] getNet]
set from [[$latch findITerm Q] getNet]
foreach iterm [$from getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $into
    }
}
[$latch findITerm D] disconnect
