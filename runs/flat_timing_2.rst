Flat timing, four-state and scan shift on the third top
=======================================================

Run on the final netlists and SPEF of the whole sign-off runs of commit 2b65caa: the lane of
``runs/cme_lane_route_2.rst``, the flow partition of ``runs/cme_flow_eco_3.rst`` and the top of
``runs/cme_top_route_3.rst``, which was built on those two partitions' final views.

Flat timing
-----------

``make flat-timing``: one sta session for each mode and corner, each lane copy and the flow
partition read by ``read_spef -path``; the last two columns are the top's own run, which times
the partitions by their views::

     mode   corner   setup_ns     tns_ns    hold_ns   top_setup_ns    top_hold_ns
     func   SS        -0.0993   -20.7674     0.0120        -0.0058         0.0271
     func   FF         0.1302     0.0000    -0.0284         0.1770         0.0033
     shift  SS         6.3070     0.0000     0.0224         6.3155         0.0271
     shift  FF         6.5444     0.0000    -0.0284         6.5472         0.0033
   FAIL flat-timing: func SS: setup -0.0993 ns, hold 0.0120 ns (and 2 more)

Worst paths::

   setup func SS -0.0993 ns u_flow/u_arbiter/done_valid -> u_dispatcher/head_half_q[43]/D
   hold  func FF -0.0284 ns u_dispatcher/disp_req_slot[2] -> u_flow/u_lookup/request_slot[2]/D
   hold  func FF -0.0274 ns u_dispatcher/disp_req_valid -> u_flow/u_lookup/restore_access/D

The scan inputs into lane 3, the worst setup paths of the first flat run (-122.8 ps), are no
longer among the five worst. Both misses cross the flow partition's boundary, where the top's
own run, timing the partition by its views, has no miss: its worst setup is -5.8 ps, on a scan
input, and its worst hold at FF +3.3 ps. Why the flow partition's views and its flat netlist
differ by that much at its boundary has not been analysed.

Drivers without parasitics: 1,664 listed by the timer, 1,536 of them the tree builder's dummy
loads, which drive no net, and 128 read bits of the flow partition's SRAMs (32 on each of the
four ways, read bits 100 to 109 of way 0 among the ten named), whose nets have no load:
``read_data[484]``, read bit 100 of way 0, has no load in the flow partition's netlist, as a
context word's bits 127 to 96 are zero and unread. The check now sets both kinds aside and
counts no other.

Four-state and scan shift
-------------------------

On the final netlists of this pass::

   PASS four-state: no unknown control output after reset (rtl 841 cycles, 5 reads; netlist 841 cycles, 5 reads)
   chains (length, ~ inverted): 0:1066, 1:1067~, ... 16:841~, 17:842, 18:842, 19:842, 20:924, 21:924, 22:925~, 23:151~
   PASS scan-shift-cme_top: 24 chains shifted a walking one and a random stream
