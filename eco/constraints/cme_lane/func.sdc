source constraints/cme_lane/func.sdc
source eco/constraints/margins.sdc
