source constraints/cme_lane/clocks_shift.sdc
source constraints/cme_lane/margins.sdc

# Scan enable is high while the chains shift, so the flops capture their scan inputs.
set_case_analysis 1 [get_ports scan_en]

source constraints/cme_lane/interfaces.sdc
