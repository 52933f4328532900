source constraints/cme_top/func.sdc
source eco/constraints/margins.sdc
