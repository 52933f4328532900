source constraints/cme_lane/clocks_func.sdc
source constraints/cme_lane/margins.sdc

# Scan enable is low in mission mode, so only the functional D paths of the scan flops are timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/cme_lane/interfaces.sdc
