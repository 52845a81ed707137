# expect: partition_row
# u_part2 mirrored about its vertical axis, in place.
set inst [$block findInst u_part2]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
