Flow partition, ECO by Vt swaps
===============================

The flow partition's routed database of the second pass (``runs/cme_flow_route_2.rst``, RTL of
commit c49fdcf) missed setup by 14.9 ps at SS on 7 endpoints, the lookup's way select into the
load data register. The ECO stage was rewritten so that it changes no wire:

* ``flow/eco_extract.tcl`` extracts the routed database in a session of its own and keeps only
  the SPEF. A database saved after extraction had M2 wires that its GDS lacked: the first run
  of the new stage, which still extracted and saved in one session, failed LVS
  (``gds/wires``: 3 wires, vias or pins of the database missing from the GDS, on M2).
* ``flow/eco.tcl`` reads the routed database and the SPEF at SS and FF, takes the worst setup
  path under a 10 ps margin and swaps each cell on it to the next faster Vt flavour (RVT to
  LVT to SLVT), skipping clock drivers and cells whose output has less than 5 ps of hold slack.
  It reads the SPEF again after each round, since a swap drops the parasitics of the cell's
  nets in the timer (without that the timer reported -340 ps after the first round).

The resizer's own repair was tried first on the extracted database and stopped with RSZ-0074
(``makeBufferedNet`` on a net whose global route reached 2 of its 17 pins), and with a crash when
only Vt swaps were allowed.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - TNS
     - hold WNS
     - SLVT share
   * - routed, extracted
     - -14.9 ps
     - -20.7 ps
     - +0.07 ps
     - 0.6%
   * - ECO: 40 cells swapped in 3 rounds
     - +14.4 ps
     - 0
     - +0.07 ps
     - 0.8%

The final stage, GDS and the three timing views were made again from the ECO's database. Whole
sign-off of it (``signoff run signoff/cme_flow.toml -j 4 --record``), before the pending row
for slack was removed::

   PASS  lvs          7 of 7 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cme_flow:slack: remove the row
   figures: ... setup_slack_ns=0.014376 hold_slack_ns=6.5e-05 timed_endpoints=15204 ...
   SIGNOFF FAIL cme_flow (not signed off): 26 passed; failed: slack

Every other check passed, DRC, LVS, routing, IR, power, gatesim, coverage and mutants among
them. The row was removed and the whole run repeated; its verdict is in the README and in
``runs/signoff.csv``.

Scan shift on the new final netlist::

   chains (length, ~ inverted): 0:841~, 1:842, 2:842, 3:842
   PASS scan-shift-cme_flow: 4 chains shifted a walking one and a random stream
