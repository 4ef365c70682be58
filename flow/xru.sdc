# Layout constraints: the functional mode with scan_en left free

source $::env(XRU_ROOT)/constraints/func.sdc

# The layout lifts the functional case analysis on scan_en. The scan data pins are then timed
# too, so hold repair covers the shift paths, and scan_en gets its buffer tree from repair.
unset_case_analysis [get_ports scan_en]
