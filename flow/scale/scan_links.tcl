# Scan paths of a routed top: what feeds a scan input, past the buffers that repair put in

# Scan flops take the chain on SI, lockup latches on D.
proc scan_input_pin {master} {
    if {[string match SDF* $master]} { return SI }
    if {[string match DLL* $master]} { return D }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The cell and pin that drive a scan path, past buffers, hold cells and inverters
proc scan_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "scan: [$net getName] has no driving cell" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}
