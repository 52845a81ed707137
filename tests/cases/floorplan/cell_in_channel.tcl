# expect: keep_outs
# One logic cell moved into the channel between u_part1 and u_part2.
set west [[$block findInst u_part1] getBBox]
set east [[$block findInst u_part2] getBBox]
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {([$west xMax] + [$east xMin]) / 2}] [expr {([$west yMin] + [$west yMax]) / 2}]
