# HOLD
set_clock_uncertainty -hold 10 [all_clocks]

# TRANSITION
# The clock paths get the same limit by name, so that no timer leaves them to the Liberty limit.
set_max_transition 125 [current_design]
set_max_transition -clock_path 125 [all_clocks]
