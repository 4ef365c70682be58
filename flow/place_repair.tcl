# Setup repair on the placed design

# Only setup is repaired here. Hold waits for the clock tree, since ideal clocks would ask for hold
# cells where the built tree gives none.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
