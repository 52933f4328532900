Top ECO against the derated views, and the lower lanes' clock branches
=======================================================================

The partitions' views now carry derated, transition-dependent check arcs
(``runs/flat_timing_9.rst``, commits 2371f37 and 1edcdc7). The lane's and flow partition's views
were written again from their final databases with that script, one corner a session; their
abstracts and delay arcs are unchanged. The top's ECO was taken up at its sixth round's database
(``ECO_RESUME=6``, eight threads): the Vt swap round with the scripts of commit 3a5a8de, the
clock swaps (``ECO_RESUME=7``) with those of f6e1354.

ECO
---

.. code-block:: text

   ECO eco_6 setup_ps -44.47 hold_slow_ps 20.00 hold_fast_ps 5.29 slew_misses 0 data_slew_misses 9 worst_slew_ps 152.2 drc 0
   ECO: no faster flavour left on the paths, the worst to u_lane1/scan_in[2]
   ECO SWAPS eco_6: 992 cells to a faster flavour in 5 rounds, no wire changed
   ECO eco_7 setup_ps 19.24 hold_slow_ps 20.00 hold_fast_ps 5.29 slew_misses 0 data_slew_misses 8 worst_slew_ps 148.6 drc 0
   ECO CLOCK SWAP u_lane2_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 78.2 to 72.8 ps
   ECO CLOCK SWAP u_lane3_clock_branch_3_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 156.9 to 152.3 ps
   ECO eco_8 setup_ps 19.24 hold_slow_ps 20.01 hold_fast_ps 5.29 slew_misses 0 data_slew_misses 8 worst_slew_ps 148.6 drc 0
   ECO clean after 8 rounds

With the new views the sixth round's database missed setup by 44.5 ps on six endpoints, all into
the lanes, and hold, transition and routing were clean, so the ECO mended it by Vt swaps alone.
The swaps took 992 cells on the worst paths to a faster flavour; no wire changed. The top's SLVT
share rose from 3.5% to 6.3% of its cells (final stage).

Clock branches
--------------

Flat timing of the sixth round's database had two boundaries over the 48.5 ps skew limit, the top
into ``u_lane2`` (48.6 ps) and ``u_flow`` into ``u_lane3`` (49.3 ps), capture later than launch.
The top's tree had balanced each partition by its view's mean register insertion, but after
routing the lower lanes' branches (three BUFx12 each) reached their clock pins later than the
upper lanes' (two BUFx12 and a BUFx4): at SS 164.0 and 157.1 ps against 144.5 and 143.8 ps. A
probe swapped each branch buffer to SLVT in turn, 5.4 to 5.7 ps earlier each. One buffer for each
lower lane leaves every boundary inside the limit in both directions; two would have pushed the
lanes' outputs into the top over it (at most 41.7 and 42.1 ps before). The ECO now applies a
listed set of clock-cell flavours once a level is clean (``eco_clock_swaps``, top only).

Flat timing
-----------

A first flat run took the ECO's netlist and SPEF of ``eco_8`` in place of the sign-off run's
(``CHECK_SIGNOFF`` a folder of links, the partitions' fifth-pass sign-off runs):

.. code-block:: text

     mode   corner   setup_ns     tns_ns    hold_ns
     func   SS         0.0106     0.0000     0.0111
     func   FF         0.1983     0.0000     0.0003
     shift  SS         6.3781     0.0000     0.0205
     shift  FF         6.5949     0.0000     0.0053
     top      u_lane2       222    -43.2     34.8      222    -44.4     13.3
     u_flow   u_lane3       103    -45.2    -15.9      103    -33.2     -9.3
     top      u_lane1       222    -30.1     48.0      222    -32.3     25.4
   PASS flat-timing: setup and hold met in func, shift at SS, FF, boundary skew within limit

.. list-table::
   :header-rows: 1

   * - figure
     - eco_6, old views
     - eco_6, new views
     - eco_8
   * - setup at SS by the ECO's timing (views)
     - +3.80 ps
     - -44.47 ps
     - +19.24 ps
   * - hold at FF by the ECO's timing
     - +5.29 ps
     - +5.29 ps
     - +5.29 ps
   * - flat setup at SS
     - -41.5 ps
     - -41.5 ps
     - +10.6 ps
   * - flat hold at FF
     - +0.3 ps
     - +0.3 ps
     - +0.3 ps
   * - worst boundary skew (flat, SS)
     - 49.3 ps
     - 49.3 ps
     - 48.0 ps
   * - SLVT share of the top's cells
     - 3.5%
     - 3.5%
     - 6.3%

Flat setup is 8.6 ps under the views' figure, since the views' check arcs take the clock pin as
an ideal edge (about 4 ps, ``runs/flat_timing_9.rst``) and the flat run times the partitions'
sign-off SPEFs.

Sign-off and own checks
-----------------------

Final stage, GDS and feed points from ``eco_8`` (the feed-point file came out unchanged), then
``signoff run signoff/cme_top.toml -j 6 --record`` (about 92 minutes, drc 5,315 s of it, beside
two B rounds at four and five threads):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 869 s
   PASS  electrical   13 of 13 items passed, 868 s
   OPEN  ir           0 of 2 items passed, 1254 s
         fail drop/VDD: 1.8957 % (at most 1.75), 13.3 mV at u_lane3 (363.984, 47.727) [open: tool: ...]
         fail drop/VSS: 2.4184 % (at most 1.75), 16.9 mV at u_lane1 (363.984, 148.473) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 5315 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` row is the 'tool:' row of ``runs/ir_partition_feed_1.rst``; the check's node voltages
of this run at the partitions' nodes equal those of ``eco_6`` to 1 uV. ``make flat-timing`` on the run's netlist
and SPEFs gave the same figures as the first flat run above (``PASS flat-timing``), and
``make measures-cme_top``, ``scan-shift-cme_top`` and ``four-state`` pass:

.. code-block:: text

   SLVT share of cells                       6.3% (1329 of 20985)                              <= 28%    PASS
   hold buffer area                          0.56% (234 buffers, 17.1 um2)                     < 10%     PASS
   IR drop VDD, top at the partitions' vias  1.379% (u_lane3 1.379%, own cells 0.484%)         <= 1.75%  PASS
   IR drop VDD, top and worst partition      1.379% + 0.432% = 1.811%                          <= 2.5%   PASS
   IR drop VSS, top at the partitions' vias  1.418% (u_lane0 1.418%, own cells 0.923%)         <= 1.75%  PASS
   IR drop VSS, top and worst partition      1.418% + 0.415% = 1.833%                          <= 2.5%   PASS
   PASS measures-cme_top: 8 limits met
   PASS scan-shift-cme_top: 24 chains shifted a walking one and a random stream
   PASS four-state: no unknown control output after reset (rtl 841 cycles, 5 reads; netlist 841 cycles, 5 reads)

Flat timing's worst hold, +0.3 ps at FF, lies inside the lanes (a lane scan flop's SI), where the
lane's own margin is +0.33 ps; it is the lane's open item. Not run on this database: the
hand-off views.
