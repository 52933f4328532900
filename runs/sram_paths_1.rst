================================================
SRAM interface paths of the flow partition
================================================

``make sram-paths-cme_flow sram-paths-b-cme_flow`` on the databases of runs/rebuild_2.rst
(flow-signoff-8 and flow-b-signoff-1), at commit after 95388d2. Each corner is timed in a
session of its own, with the sign-off run's SPEF and the func mode's SDC of each stepping. The
SRAM's Liberty is typical only, and only its clock-to-read-data delay is derated (0.90 and 1.10),
so its setup and hold check times (a 50 ps hold time) stand as they are at FF and SS. The
figures are estimates for that reason.

Worst slack in ps, net of the clock uncertainty (hold 5 ps in A, 10 ps in B):

=========== ======== ========== ========== ========== ==========
instance    side     A FF hold  A SS setup B FF hold  B SS setup
=========== ======== ========== ========== ========== ==========
g_way[0]    inputs   7.97       435.90     3.34       437.99
g_way[0]    outputs  212.25     15.54      207.36     12.42
g_way[1]    inputs   9.02       395.10     4.46       396.70
g_way[1]    outputs  202.71     26.29      197.62     20.96
g_way[2]    inputs   7.87       366.93     4.05       372.74
g_way[2]    outputs  193.63     27.05      188.35     28.17
g_way[3]    inputs   8.25       381.12     3.22       367.35
g_way[3]    outputs  211.59     10.93      206.55     20.52
=========== ======== ========== ========== ========== ==========

.. code-block:: text

   PASS sram-paths-cme_flow: 4 SRAMs, every interface path met at FF and SS, worst hold 7.87 ps at FF, worst setup 10.93 ps at SS
   PASS sram-paths-cme_flow_b: 4 SRAMs, every interface path met at FF and SS, worst hold 3.22 ps at FF, worst setup 12.42 ps at SS

In each instance 106 data inputs are timed (``wd_in[127:96]`` are tied low) and 338 read-data
endpoints. The worst hold path of each stepping at FF is the level's own worst hold path, into
an SRAM's write data, and the A stepping's worst setup path at SS is the level's too, out of an
SRAM's read data. So the margins that both steppings sign off with rest on the typical-only
model's check times.

The check failed as it should on a missing SPEF (``FAIL sram-paths-cme_flow:
.../cme_flow/parasitics/FF.spef is missing``), on a database not yet built (``FAIL
sram-paths-cme_lane: build/cme_lane/final/cme_lane.odb is missing``), on a SPEF cut between two
nets (``clkbuf_0_clk/Y drives a loaded net that the SS SPEF does not annotate``) and on one cut
mid-line (``STA-1670 ... syntax error``).

The lane's SRAMs, on the lane's A database of runs/rebuild_2.rst (lane-signoff-6):

.. code-block:: text

   PASS sram-paths-cme_lane: 4 SRAMs, every interface path met at FF and SS, worst hold 11.58 ps at FF, worst setup 92.75 ps at SS

On the lane the check first failed, since the sign-off run's own copy of the database differs
from the final database in its bytes. The check now compares the database's SHA-256 with the
one that the sign-off run's report lists for its input. It was seen to fail on a report whose
listed digest is another file's (``FAIL sram-paths-cme_lane: build/cme_lane/final/cme_lane.odb is
not the database of the sign-off run cme_lane``) and on a database that the report does not list
(``... lists no input /tmp/fakebuild/cme_lane/final/cme_lane.odb``).

Not covered: the shift mode.
