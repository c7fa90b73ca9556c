# routed wires run longer than their guides, so antennas are repaired once more with a margin,
# which leaves the repair after detailed routing, with the fill in place, little to do
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
