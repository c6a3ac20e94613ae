# Placement: setup repair and supplies after resizing

# Repair setup once the nets are buffered
# The stock flow repairs setup only after the clock tree. The issue loop and the late-result
# paths need their cells sized while they can still move, so the repair runs here and
# detailed placement then legalizes what it changed.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Connect the supply pins of the cells added since the power grid
global_connect
