Flat timing, four-state and scan shift on the final netlists
============================================================

Run on the final netlists and SPEF of the whole sign-off runs of this pass: the lane of
``runs/cme_lane_route_2.rst``, the flow partition of ``runs/cme_flow_eco_3.rst`` and the top of
``runs/cme_top_route_2.rst`` (the top was placed and timed against the previous lane's views;
both lanes have the same pins).

Flat timing
-----------

``make flat-timing``: one sta session for each mode and corner, each lane copy and the flow
partition read by ``read_spef -path``::

     mode   corner   setup_ns     tns_ns    hold_ns
     func   SS        -0.1228   -22.5064     0.0120
     func   FF         0.1393     0.0000    -0.0250
     shift  SS         6.2760     0.0000     0.0141
     shift  FF         6.5340     0.0000    -0.0250
   FAIL flat-timing: func SS: setup -0.1228 ns, hold 0.0120 ns (and 6 more)

Worst paths::

   setup func SS -0.1228 ns scan_in[12] -> u_lane3/u_class_map/g_word[19].word[22]/SI
   setup func SS -0.0930 ns u_lane3/u_input_buffer/in_ready -> u_dispatcher/in_slot[1]/D
   hold  func FF -0.0250 ns u_dispatcher/disp_req_valid -> u_flow/u_lookup/restore_access/D
   hold  func FF -0.0219 ns u_dispatcher/disp_req_release_flow[0] -> u_flow/u_lookup/request_release_flow[0]/D

The top's own run, which times the partitions by their views, read -79.9 ps and -2.5 ps; flat,
setup is 43 ps worse on the same scan inputs, and hold is 22.5 ps worse on the dispatcher's
requests into the flow partition, whose views the top was placed against before that
partition's ECO.

The first flat run counted 1,672 drivers without parasitics. 1,544 of them are the tree
builder's dummy loads, whose outputs drive no net, and the check now leaves those out. The 128
left are reported too; the first ten are outputs of the flow partition's SRAM
(``rd_out[100]`` to ``rd_out[109]`` of way 0), whose escaped names the check does not resolve,
so it cannot tell whether they drive a net. They stay counted as failures.

Four-state
----------

``make four-state``, on the RTL and on the three final netlists together::

   PASS four-state: no unknown control output after reset (rtl 841 cycles, 5 reads; netlist 841 cycles, 5 reads)

Scan shift
----------

``make scan-shift-cme_lane`` and ``make scan-shift-cme_top`` (the flow partition's is in its
record)::

   chains (length, ~ inverted): 0:1066, 1:1067~, 2:1067~, 3:1067~
   PASS scan-shift-cme_lane: 4 chains shifted a walking one and a random stream
   chains (length, ~ inverted): 0:1066, 1:1067~, ... 16:841~, 17:842, 18:842, 19:842, 20:924, 21:924, 22:925~, 23:151~
   PASS scan-shift-cme_top: 24 chains shifted a walking one and a random stream
