# B STEPPING
# The ECO starts from the A stepping's final database and works in a folder of its own, against
# the flow SDC with the B margins. Its router violations are not known at the start.
set eco_input $build_dir/final.odb
set eco_input_drc ""
set build_dir $build_dir/b
set sdc_file $build_dir/flow.sdc

# MARGINS
set eco_slew_limit 125
set eco_slew_margin 4          ;# every data net to 120 ps on extracted wires
set eco_cell_limit_pct 3       ;# of the level's standard cells, added or moved
set eco_clock_slew_goal 120
# The A stepping repairs hold 5 ps over its 5 ps uncertainty for this stepping's 10 ps, so the B
# ECO keeps only 1 ps over its own uncertainty. With the A margin on top (15 ps in all), the lane's
# first round wanted 1,075 hold buffers against its 676-cell limit.
set hold_margin 1
# A margin ECO keeps the A stepping's wires where nothing changed: a full reroute of the flow
# partition moved timing everywhere (data pins over 120 ps went from 14 to 412 in one round, and
# three rounds ended at setup -1.2 ps, hold -3.6 ps at FF and 84 pins over 125 ps), where two
# rounds that rerouted only the changed nets had ended clean of slew in the first B ECO.
set eco_full_reroute 0
# The flow partition's round 0 kept ten markers at clock buffer pins, where the tree's rule can't
# be met below the clock layers (eco_round.tcl).
set eco_clock_rule_layer M4
# Kept wires stalled every B route: a kept wire over a new cell's pin stayed for 20 iterations
# (u_lookup/_00531_ on M2 over wire8043/Y), and with the nets over changed cells freed and a new
# session after each DRT-1231, every session met DRT-1231 at another untouched flop's pin in a
# later iteration (runs/b_eco_routes_3.rst). Every net now loses its wire and is routed again
# along its guides: the unchanged ones along the A route's, so their topology and layers stay.
set eco_route_from_guides 1
set eco_free_over_changes 0
set eco_route_fresh_session 0
set eco_far_load_buffer BUFx4f_ASAP7_75t_L
# The lane's B rounds 0 to 3 left the same single-load wires over 125 ps, which the far-load step
# passed by since their drivers were over the target too: u_class_map/_1685_, 40 um from an
# OA33x2, the kit's largest OA33, to one AND3 (151 ps at the driver, 177 at the load), and
# table_data[89], 42 um from an INVx3 to one buffer (129 and 149 ps). repair_design, which times
# a net by its own estimate, left both in every round. The flow partition's B ECO ended clean
# without this step.
if {$design eq "cme_lane"} {
  set eco_far_load_slow_drivers 1
}
# The B top's round 0 placed far-load buffers on partition pins halfway to the partition's origin,
# not its pin: u_flow/lane0_load_data[9] then read 232 ps at its buffer, 89 um from the pin
# (eco_round.tcl, far_load_point). Such buffers move to halfway between their pins.
if {$design eq "cme_top"} {
  set eco_far_load_replace_um 20
  # Every B top round routes every net again along its guides, and the pins over 125 ps were
  # others in each round: 11 at eco_1, 3 at eco_2 (u_match_merge/_1971_/A 140.4 ps), 5 at eco_3
  # (u_match_merge/_2020_/A 134.2 ps) and 2 at eco_4 (125.12 and 125.09 ps, on one net), none of
  # a round's among the round's before. Repair to 112.5 ps instead of 120 wanted 370 cells in
  # one round, over the 3% limit. A database whose only misses are transitions up to 5 ps over
  # the limit gets flavour swaps on their drivers, with no routing.
  set eco_slew_swap_ps 5
}

# TOP LEVEL
# The top reads the partitions' B views.
set partition_views b/
if {$design eq "cme_top"} {
  set lef_files [lmap lef $lef_files {regsub {^build/(cme_lane|cme_flow)/} $lef {build/\1/b/}}]
  set liberty_files [corner_liberty_files $timing_corner]
  # The B top keeps the far-load step, which its A ECO leaves out (flow/settings.tcl). Rounds 0
  # to 2 ran without it, and repair_design left the same single-load nets over 125 ps in each:
  # a BUFx12f or BUFx16f west of u_flow driving a repeater above it, 93 um away (wire10466/A
  # 145.2 ps, wire10792/A 132.9 ps at eco_3), on paths with 57 ps or more of setup slack.
}

# HOLD BY DELAY CELLS
# The lane's first B ECO added about 300 BUFx2 for hold where most paths were short by a few ps,
# and its hold buffers came to 10.32% of cell area against under 10%. Each round now first turns
# the A stepping's hold buffers on the missing paths into the kit's HB2xp67, the same five sites
# with about 6 ps more delay at FF, in place (flow/eco_hold_swap.tcl), before adding any.
set eco_hold_swaps {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx3_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# Most of the rest are scan hops between clock gates' leaf groups with no cell between the flops;
# their launching flops, and any other cell on such a path, go from the L flavour to the R.
set eco_hold_flavours {_L _R}
