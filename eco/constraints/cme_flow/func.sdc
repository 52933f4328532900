source constraints/cme_flow/func.sdc
source eco/constraints/margins.sdc
