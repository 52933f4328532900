source constraints/cme_flow/shift.sdc
source eco/constraints/margins.sdc
