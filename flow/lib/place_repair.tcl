# setup repair once the cells have places; detailed placement then legalizes what it adds
estimate_parasitics -placement
repair_timing_helper -setup
