source constraints/cme_top/shift.sdc
source eco/constraints/margins.sdc
