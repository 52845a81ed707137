# expect: slvt
# Every RVT and LVT logic cell swapped for its SLVT twin.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> stem]} {
        set twin [$db findMaster ${stem}_SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
