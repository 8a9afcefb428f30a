# Data macro moved onto its neighbour
# Expect: overlaps
set neighbour [find_macro u_data0]
set macro [find_macro u_data1]
$macro setPlacementStatus PLACED
$macro setLocation {*}[$neighbour getLocation]
$macro setPlacementStatus FIRM
