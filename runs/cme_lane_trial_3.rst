Lane, trial from its trees in a scratch checkout (not in the flow)
==================================================================

The second routed lane (``runs/cme_lane_route_2.rst``) is OPEN on slew (60 pins, worst 660 ps)
and on clock slew at TT (6 loader clock pins, 261 ps). Its global-route log already shows both:
the stage's ``repair_design`` on global-route parasitics left no slew miss, and the hold repair
after it (724 hold buffers) and the incremental route brought the class map's nets back to
858 ps. The loader's six clock pins hang on one leaf buffer at x = 63 um while five of their
flops stand at x = 24 to 26 um, on the other side of a macro column, the same shape that the
class map's word gates had before they were cloned.

Two changes were tried on a scratch worktree of commit 2b65caa with copies of the lane's
``chains.odb`` and ``cts.odb``, four threads, global route only (judged there, not routed):

* ``flow/grt.tcl``: a second ``repair_design`` after the hold repair, then a second hold repair,
  each followed by the incremental route.
* ``flow/tree.tcl``: the loader's clock gates (``u_loader/*``) cloned per macro gap like the
  class map's.

.. list-table::
   :header-rows: 1

   * - global route (SS)
     - setup
     - hold
     - slew misses
   * - second routed lane (committed flow)
     - -1.9 ps
     - -22.5 ps
     - data nets up to 859 ps, loader clock pins
   * - second slew repair only (from ``cts.odb``)
     - +0.7 ps
     - -28.2 ps
     - 5 loader clock pins, 457 ps; data nets clean
   * - second slew repair and cloned loader gates (from ``chains.odb``)
     - -1.4 ps
     - -89.6 ps
     - 3 class-map clock buffer inputs (369 ps), 2 data pins

What this shows: the data-net slews are undone by the hold repair and come back clean after a
second slew repair; the loader's clock pins pass once their gates are cloned (36 gates, 67
clones), but in that run the first hold repair inserted only 10 buffers and the second left
the class map's scan-input paths 47.6 ps short (RSZ-0064), and three class-map subtrees' first
buffers had 254 to 369 ps at their inputs. Neither change is in the flow yet; the lane's open
items stand as in its second routed pass.
