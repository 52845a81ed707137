# expect: pin_sides
# lyr_valid moved from the east edge to the west edge, at the same height.
set die [$block getDieArea]
foreach bpin [[$block findBTerm lyr_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set y0 [$box yMin]
        set y1 [$box yMax]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm lyr_valid]]
odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
$bpin setPlacementStatus PLACED
