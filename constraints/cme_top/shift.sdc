source constraints/cme_top/clocks_shift.sdc
source constraints/cme_top/margins.sdc

# Scan enable is high while the chains shift, so the flops capture their scan inputs.
set_case_analysis 1 [get_ports scan_en]

source constraints/cme_top/interfaces_shift.sdc
