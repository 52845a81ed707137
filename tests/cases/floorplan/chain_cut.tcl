# expect: scan_chains
# The scan input of one flop cut, which breaks its chain in two.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm SI] disconnect
