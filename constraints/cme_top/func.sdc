source constraints/cme_top/clocks_func.sdc
source constraints/cme_top/margins.sdc

# Scan enable is low in mission mode, so only the functional D paths of the scan flops are timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/cme_top/interfaces_func.sdc
