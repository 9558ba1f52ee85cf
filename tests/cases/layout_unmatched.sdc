# Functional constraints and one more that names a port the chip lacks
source constraints/func.sdc
set_false_path -from [get_ports ev2_valid]
