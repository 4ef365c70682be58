# Setup repair on the placed design

# Only setup is repaired here. Hold waits for the clock tree, since ideal clocks would ask for hold
# cells where the built tree gives none.
estimate_parasitics -placement
repair_timing -setup -verbose

# Core reset port buffer
# Port buffering passes over core_rst_n, so the pin would meet the reset synchroniser directly.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_ports core_rst_n]]] \
    -buffer_name core_rst_n_buffer

source $::env(XRU_ROOT)/flow/spares.tcl
detailed_placement
