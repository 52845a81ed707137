# Supply vias clear of the memories' signal pins
#
# The memory's M4 supply stripes end 24 nm short of its edge, and its signal pins,
# 24 nm squares on M4, sit in that last 24 nm on the same tracks. A strap that
# crosses the memory's edge gets a via at the end of each stripe, and the via's M4
# cover then lies within M4's 40 nm end-to-end spacing of the wire that the router
# brings to the pin on that track. Such vias are removed after the grid is built;
# every stripe keeps the vias of the other straps that cross it.

proc clear_vias_at_memory_pins {masters spacing_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spacing [expr {round($spacing_um * $dbu)}]

    # signal pin boxes of each memory, with the memory's box
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set box [$inst getBBox]
        lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
    }

    set removed 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "memory vias: no net $net_name" }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                set x0 [$sbox xMin]
                set y0 [$sbox yMin]
                set x1 [$sbox xMax]
                set y1 [$sbox yMax]
                set near 0
                foreach memory $memories {
                    lassign $memory mx0 my0 mx1 my1 pins
                    if {$x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1} continue
                    foreach pin $pins {
                        lassign $pin px0 py0 px1 py1
                        # same track, and closer than the spacing end to end
                        if {$y1 <= $py0 || $y0 >= $py1} continue
                        if {$x0 - $px1 < $spacing && $px0 - $x1 < $spacing} { set near 1; break }
                    }
                    if {$near} break
                }
                if {$near} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    puts "memory vias: $removed supply vias removed within $spacing_um um of a memory's signal pin"
    return $removed
}
