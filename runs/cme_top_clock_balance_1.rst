Top clock balance against the partitions' registers
===================================================

Flat timing of the fifth routed top (``runs/cme_top_route_5.rst``) read the launch less the
capture clock arrival across each partition boundary. Its mean clock arrival at each level's
registers, at SS, in ps (``make flat-timing``, log ``func.SS.log``):

.. code-block:: text

   ARRIVAL top 447.3 2773
   ARRIVAL u_flow 447.3 3371
   ARRIVAL u_lane0 396.0 4271
   ARRIVAL u_lane1 397.2 4271
   ARRIVAL u_lane2 405.8 4271
   ARRIVAL u_lane3 405.4 4271

So the lanes' registers are clocked 41 to 51 ps before the top's, while the flow partition's
are on the top's. In the worst setup path (``u_dispatcher/in_data[73]`` into lane 3, -140.9 ps)
the top's register is clocked at 490.2 ps and lane 3's at 398.3 ps.

Cause
-----

The top's tree stage (``flow/cme_top/tree.tcl``) clocks each partition's pin ahead of the top's
registers by the partition's insertion, and read that insertion from the ``max_clock_tree_path``
arc of the partition's timing view. That arc is not the mean over the partition's registers,
from which both levels count their port budgets. Timed on the final databases with each view's
own SPEF at SS (a probe session reading the final database and ``views_slow.spef``):

.. list-table::
   :header-rows: 1

   * - partition
     - view arc the fifth top was built on
     - view arc of the final database
     - mean at the registers
     - registers (min, max)
   * - ``cme_lane``
     - 329.3 ps
     - 309.4 ps
     - 277.9 ps
     - 4,267 (230.8, 324.9)
   * - ``cme_flow``
     - 231.7 ps
     - 241.6 ps
     - 225.8 ps
     - 3,367 (205.5, 253.6)

With the lane's arc 51 ps over its mean, the tree put the lanes' registers 51 ps early, which
is what flat timing reads (41 to 51 ps); the flow partition's arc was 6 ps over its mean. Within
the lane, the loader's registers (mean 278.8 ps, min 230.8 ps) and the input buffer's (min
243.6 ps) sit below the lane's mean, which adds to the skew on those paths (96.6 ps from the
top's table loader into ``u_loader/class_data``).

Change
------

``flow/views.tcl`` now writes the mean clock insertion over the partition's registers into each
view's ``comment`` attribute (``register clock insertion mean 277.922 ps over 4267 registers``),
and the tree stage balances against that mean. The views' timing is otherwise unchanged (the
flow partition's slow view differs from the earlier one in that line alone).

Judged at the tree stage and at global route
--------------------------------------------

The top was run again from its chains stage with the partitions' views carrying the mean, at
four threads for the tree and two for the repair and global route (a scratch folder, then
copied into the build as the sixth pass's tree, repair and global route):

.. code-block:: text

   before (fifth pass)
   REGISTER CLOCK DELAY: 8 buffers
   ARRIVAL legalized: clk 503.9 ps at 2773 registers, axi_clk 515.1 ps at 151 registers
   ARRIVAL legalized: u_lane0 pin 166.5 ps, insertion 329.3 ps, registers 495.8 ps (-8.1 ps from the top's)
   ARRIVAL legalized: u_lane3 pin 182.9 ps, insertion 329.3 ps, registers 512.3 ps (+8.3 ps from the top's)

   after (sixth pass)
   REGISTER CLOCK DELAY: 6 buffers
   ARRIVAL legalized: clk 455.4 ps at 2773 registers, axi_clk 463.0 ps at 151 registers
   ARRIVAL legalized: u_flow pin 218.1 ps, insertion 225.8 ps, registers 443.9 ps (-11.5 ps from the top's)
   ARRIVAL legalized: u_lane0 pin 166.4 ps, insertion 277.9 ps, registers 444.3 ps (-11.1 ps from the top's)
   ARRIVAL legalized: u_lane3 pin 182.9 ps, insertion 277.9 ps, registers 460.8 ps (+5.4 ps from the top's)

The top's registers are now clocked about 48 ps earlier (two delay buffers fewer at the root of
their tree), while the lanes' pins keep their arrival, so the lanes' registers land on the
top's instead of 51 ps before them. Stage figures (``metrics.txt``; setup at SS, hold the worst
of the repair corners):

.. list-table::
   :header-rows: 1

   * - stage
     - fifth pass
     - sixth pass
   * - tree (before repair, placement parasitics)
     - setup -107.8 ps, TNS -5,950.7 ps, hold -43.1 ps
     - setup -82.9 ps, TNS -11,995.7 ps, hold -37.4 ps
   * - repair after the tree (placement parasitics)
     - setup -63.4 ps, TNS -391.5 ps, hold +3.9 ps
     - setup -8.8 ps, TNS -14.4 ps, hold +4.7 ps
   * - global route (global-route parasitics)
     - setup -82.7 ps, TNS -1,425.0 ps, hold +2.3 ps
     - setup -43.7 ps, TNS -1,224.5 ps, hold +2.5 ps
   * - global-route overflow
     - 0
     - 0 (12.70% of all resources used)

Setup at global route improves by 39 ps. The tree stage's larger TNS before repair comes from the
top's registers moving earlier against the lanes' outputs; the repair after it mends them. The
flat-timing skew across the boundaries is not known until the sixth pass is routed and timed
flat.
