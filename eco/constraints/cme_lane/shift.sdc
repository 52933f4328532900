source constraints/cme_lane/shift.sdc
source eco/constraints/margins.sdc
