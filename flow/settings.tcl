set design $::env(DESIGN)
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/$design/flow.sdc
set partitions {cme_lane cme_flow}
set partition_views ""         ;# folder under each partition's own that holds the views the top reads

# PARTITION VIEWS
# The top reads its partitions' views from their build folders, a later stepping's from a folder
# under them. A hand-off of the top reads the views handed off with the partitions instead
# (PARTITION_VIEWS, with NAME for the partition).
proc partition_view_dir {partition} {
  if {[info exists ::env(PARTITION_VIEWS)]} {
    return [string map [list NAME $partition] $::env(PARTITION_VIEWS)]
  }
  return [string trimright build/$partition/$::partition_views /]
}

# LIBRARIES
# Stages time at the slow corner. A session of the fast or typical corner alone writes that view.
# The flop and clock flavour comes first.
set timing_corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set vt_flavours {LVT RVT SLVT}
set lib_dir $platform_dir/lib/NLDM
proc corner_liberty_files {corner} {
  global lib_dir vt_flavours
  set lib_corner [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/fakeram_256x128.lib
  if {$::design eq "cme_top"} {
    foreach partition $::partitions {
      lappend files [partition_view_dir $partition]/${partition}_$corner.lib
    }
  }
  return $files
}
set liberty_files [corner_liberty_files $timing_corner]
set lef_files {}
foreach tag {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Scan flops stay usable for sizing, unlike in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* ICG* SDFL*}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set min_row_width 2.0          ;# shorter row pieces beside macros hold no cells
set mirror_offset 0.024        ;# half an M4 and M5 track

# MACROS
set sram_master fakeram_256x128
set sram_row_halo_x 1.08       ;# rows end this far from a macro, room for the pin stubs
set sram_row_halo_y 0.54

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set supply_pin_layer M6

# ROUTING
set max_routing_layer M6
set min_routing_layer M2

# PLACEMENT
set place_density 0.62
set slew_margin 38             ;# repairs every net to 125 ps under the SDC's 200
set setup_margin 0
set wns_goal -48.0

# SCAN CHAINS
set scan_chains 4
set scan_port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
# Leaves are kept well under the 125 ps of the later stepping, which may only resize clock cells.
set tree_stages {tree cts grt route final}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 20  ;# um, so that a leaf's wire stays short on M5
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_gate ICGx4_ASAP7_75t_R
set sram_clock_tolerance 12    ;# half a clock buffer at the slow corner, in ps
set word_gate_patterns {u_class_map/* u_loader/*}  ;# clock gates spread and cloned before the tree
set enable_buffer BUFx4_ASAP7_75t_R
set clock_buffer_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_slew_goal 90
set repair_corners {slow fast}
set hold_margin 5              ;# the later stepping's hold uncertainty is 5 ps higher

# GLOBAL ROUTE
set routing_adjustment 0.25    ;# the platform's own, on every signal layer

# DETAILED ROUTE
set route_end_iteration 64     ;# the router's own last iteration
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
set eco_setup_margin 10        ;# ps; rerouting after the first ECO's repair cost its worst path 13 ps
set eco_paths_per_round 1      ;# worst setup paths whose cells the ECO swaps before timing again
# A round repairs hold this far over hold_margin, since routing every net again along its guides
# moved hold after the repair: the rebuilt lane's round 0 repaired to 5 ps and its next timing read
# +2.37 ps at FF, and rounds 1 to 4 ended between +2.4 and +4.1 ps (runs/rebuild_1.rst).
set eco_hold_repair_margin 3
set eco_slew_margin 38         ;# data nets to 125 ps on extracted wires, at every level
set eco_routing_adjustment $routing_adjustment
set eco_rounds 9               ;# repair and route rounds before the ECO gives up
set eco_input $build_dir/route.odb
set eco_input_drc $build_dir/route_drc.rpt
set eco_slew_limit 200         ;# ps, the SDC's max transition
set eco_cell_limit_pct 0       ;# share of the start's standard cells that may be added or moved, 0 for none
set eco_clock_slew_goal 0      ;# ps, clock pins above it get larger drivers, 0 for none
# The rebuilt flow partition kept g_way[0].u_way/_442_/A2 at 224-229 ps through three rounds, a
# BUFx12f 90 um from its three loads that repair_design leaves alone.
set eco_far_load_buffer BUFx4f_ASAP7_75t_L
set eco_far_load_slow_drivers 0 ;# 1: a far load whose driver is over the target too gets the buffer
set eco_far_load_replace_um 0   ;# um: an earlier far-load buffer further from its pins' midpoint moves there, 0 for never
set eco_slew_swap_ps 0          ;# ps: transition misses only, all within this of the limit, get flavour swaps, 0 for never
set eco_port_buffer BUFx4f_ASAP7_75t_L ;# buffer halfway to an output port over the target, "" for none
set eco_clock_swaps {}         ;# clock cells and the flavour each takes once the ECO is clean
# A routed round reroutes only the nets that it changed, globally against the routed database's
# guides of every other net, and keeps every other wire. Routing every net again (1) ended clean
# but moved timing everywhere: the top's round 0 took setup from a repaired +10 ps to -42.8 ps.
set eco_full_reroute 0
# The top's first incremental round routed clean in three iterations; a stalled route is
# stopped here and its violations' nets routed again (eco_round.tcl).
set eco_route_end_iteration 20
set eco_route_retries 2
set eco_clock_rule_layer ""    ;# lowest layer that keeps the tree's non-default rule in a round, "" for every layer
set eco_free_over_changes 0    ;# um around a changed cell in which other nets' low wires are routed again, 0 for none
set eco_route_fresh_session 0  ;# 1: a DRT-1231 runs the round again in a new session with its pins' nets freed
# A rebuilt flow partition's round 1 stalled at 27 violations (shorts and spacing between its
# rerouted nets and kept wires, clock nets among them), and round 2's repair then found nets
# whose guides missed pins (RSZ-0074). Every net is routed again along its guides instead, which
# ended the flow partition's B round 0 clean in one route.
set eco_route_from_guides 1

# TOP LEVEL
# The top routes one layer higher, carries its grid to M9 and reads each partition by its
# abstract and its timing view at the session's corner.
if {$design eq "cme_top"} {
  set max_routing_layer M7
  # Each round of the ECO reads the SPEF again (about 20 s at the top), and the top's first
  # routed database missed setup on hundreds of endpoints.
  set eco_paths_per_round 25
  set eco_routing_adjustment 0.0  ;# as the top's own global route, whose channels are full
  # The top's routed rounds ended 43 to 53 ps below the repair's own estimate (+10 ps each time:
  # -42.75 and -32.80 ps), since a new net across the top is routed longer than its estimate.
  set eco_setup_margin 40
  # A far-load buffer halves a top net into a lane, and the next round halved the rest again: the
  # rebuilt top's cfg_wr_data[1] into u_lane2 had a BUFx4f from each of rounds 0 to 2, 80 to 90 ps
  # each, and setup went from -37.3 to -165.0 ps in round 2. The top's long nets are left to
  # repair_design.
  set eco_far_load_buffer ""
  # Flat timing of the top's last tree, with its branches all LVT, put the registers' mean clock
  # arrival at SS at 395.7 ps in the top, 404.8 in u_flow and 418 to 420 in u_lane0 and u_lane1,
  # against 399 to 401 in u_lane2 and u_lane3, and read up to 52.2 ps into u_lane0 against the
  # 48.5 ps limit. The two late lanes' clock pins come 179.7 and 181.1 ps after the clock port
  # buffer at SS, 19 to 20 ps after u_lane2's and u_lane3's, behind two BUFx12 branch buffers and
  # two BUFx4 delays each: all four go to SLVT. u_flow's first branch buffer goes to SLVT too
  # (about 5.5 ps), and one buffer of u_lane2 and u_lane3 each, so that paths out of those lanes
  # into the top keep room on both sides. A name ending in * takes every cell that it matches.
  set eco_clock_swaps {
    u_lane0_clock_branch_1_cell BUFx12_ASAP7_75t_SL u_lane0_clock_branch_2_cell BUFx12_ASAP7_75t_SL
    u_lane0_clock_delay_* BUFx4_ASAP7_75t_SL
    u_lane1_clock_branch_1_cell BUFx12_ASAP7_75t_SL u_lane1_clock_branch_2_cell BUFx12_ASAP7_75t_SL
    u_lane1_clock_delay_* BUFx4_ASAP7_75t_SL
    u_lane2_clock_branch_1_cell BUFx12_ASAP7_75t_SL u_lane3_clock_branch_1_cell BUFx12_ASAP7_75t_SL
    u_flow_clock_branch_1_cell BUFx12_ASAP7_75t_SL
  }
  foreach partition $partitions {
    lappend lef_files [partition_view_dir $partition]/$partition.lef
  }
}

# LATER STEPPINGS
# A stepping's ECO runs the stages above on a frozen database, with its own folder, constraints
# and margins set in the file that ECO_SETTINGS names.
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
