# Functional constraints with an output budget on out_tvalid that no register can meet
source constraints/func.sdc
set_output_delay {*}$core_clock -max 900 [get_ports out_tvalid]
