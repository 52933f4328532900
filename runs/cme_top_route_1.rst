Top, first detailed route
=========================

The top was synthesized and placed against views written from the partitions' global-route
databases of this pass (``make VIEW_STAGE=grt``), so that it could start while the
partitions were routed, and then went through its own stages: detour buffers for the nets
that would cross u_flow, chains 20 to 23, the two matched trees, global route with no margin
on the layers, and detailed route at eight threads. The die is 410.45 x 196.83 um (2.09:1).

.. code-block:: text

   PLAN cme_top: lanes 131.78 x 90.74 um, flow partition 120.96 x 103.68 um, die 410.45 x 196.83 um (2.09:1)
   DETOURS: 191 nets cross u_flow, 191 buffered at a channel mouth
   ARRIVAL after the tree: clk 339.7 ps at 2773 registers, axi_clk 93.6 ps at 151 registers
   ARRIVAL after the tree: u_flow pin 132.6 ps, insertion 151.9 ps, registers 284.5 ps (-55.2 ps from the top's)
   ARRIVAL after the tree: u_lane0 pin 142.3 ps, insertion 222.5 ps, registers 364.8 ps (+25.1 ps from the top's)
   REGISTER CLOCK DELAY: 2 buffers
   PARTITION CLOCK DELAY u_flow: 3 buffers
   ARRIVAL legalized: u_lane3 pin 168.1 ps, insertion 222.5 ps, registers 390.6 ps (-0.8 ps from the top's)

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (SS)
     - hold WNS
     - note
   * - placed
     - 17,975
     - +5.6 ps
     - +23.2 ps
     - ideal clocks
   * - trees and repair
     - 19,750
     - +1.1 ps
     - +4.5 ps
     - clock slew 87.1 ps
   * - global route
     - 19,750
     - -29.3 ps
     - -12.1 ps
     - no overflow after 13 extra iterations, no repair
   * - detailed route
     - 19,750
     - n/a
     - n/a
     - 4 violations after 33 iterations, not ended

With the flow partition's lane 2 and 3 pins facing the lanes' own, the global route's worst
setup path went from -386 ps in the trial (in_data into u_lane3 through detour buffers placed
across u_flow) to -29.3 ps: lane 3's ``in_ready``, 355 ps inside the lane, into the
dispatcher's release register. The worst slew is ``u_flow/scan_en`` at 411 ps, since the top
is not repaired on routed parasitics.

The detailed route went from 2,522 violations after its first iteration to 73 after the sixth
and seventh and 6 after the eighth, and then stayed at 4 from the eleventh iteration to the
34th, when this record was written, after 2.5 hours at eight threads. The four were not read. The top
therefore has no final database, GDS, feed-point file or whole run, and its trees were balanced
against views from the partitions' global routes rather than from their final databases.
