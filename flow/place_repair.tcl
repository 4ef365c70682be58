# Setup repair on the placed design

# Only setup is repaired here. Hold waits for the clock tree, since ideal clocks would ask for hold
# cells where the built tree gives none.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
