# Functional constraints with every configuration input path cut, so the traces from cfg_* find none
source constraints/func.sdc
set_false_path -from [get_ports cfg_*]
