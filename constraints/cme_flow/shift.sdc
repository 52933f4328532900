source constraints/cme_flow/clocks_shift.sdc
source constraints/cme_flow/margins.sdc

# Scan enable has no case analysis here, so its paths to every scan flop and clock gate are
# timed, and so are the functional paths that capture at the shift clock. The clock runs at the
# shift period, which gives these paths one shift period without a multicycle.
source constraints/cme_flow/interfaces.sdc
