Lane CI checks
==============

CI takes the lane through placement and stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, then holds the placed lane to its
plan with ``scripts/check_floorplan.tcl``. Each check was made to fail once, on a copy of the
input under the build folder, with the stage procedures of ``flow/stage.tcl`` as the stages
call them.

==================================== ===============================================================
bad input                            what the stage printed (exit status 1 each time)
==================================== ===============================================================
``rec_*`` left out of the output     ``[ERROR FLW-0002] check_setup: Warning: There are 55 output
delays                               ports missing set_output_delay. {rec_flow[0]} ...; Warning:
                                     There are 4808 unconstrained endpoints. {rec_flow[0]} ...``
``set_false_path -from [get_ports    ``[ERROR FLW-0001] build/impl/neg/unmatched.sdc: 2 warnings while
in_datum]`` added                    reading, first: [WARNING STA-0366] port 'in_datum' not found.``
S1 moved to (40.0, 4.33)             ``[ERROR FLW-0004] 2 illegal macros: u_dfa/g_bank\[1\].u_table/u_macro
                                     is off the site grid; u_dfa/g_bank\[1\].u_table/u_macro overlaps
                                     u_dfa/g_bank\[2\].u_table/u_macro``
one cell's VDD pin disconnected      ``[ERROR FLW-0005] 1 unconnected supply pins, first:
                                     u_class_map/_05648_/VDD``
==================================== ===============================================================

The 4,808 unconstrained endpoints in the first case are the 55 record ports and the 4,753 open
scan inputs. The open scan inputs of unstitched chains are excused by name, and so are loads
of a partition output that the partition ties (at the top, ``scan_out`` and four context bits,
which the partitions' timing views give no arc); everything else that check_setup lists stops
the stage.

The floorplan check was run on a copy of the placed lane with S0 turned to R0 and
``rec_valid`` moved to the west edge:

.. code-block:: text

   PASS utilization: 53.8% (3738.5 um2 of cells over 6955.2 um2 placeable), target 54% -2/+4
   FAIL keep-outs: 2918 cells within a macro halo u_class_map/place4194 u_class_map/_05574_ u_class_map/place4177
   FAIL macro orientation: R0 R0 MY R0, planned MY R0 MY R0
   FAIL macro pins face logic: 3 of 4 u_dfa/g_bank\[0\].u_table/u_macro (left)
   FAIL pin sides: 1 misplaced of 564 {rec_valid on left, not right}
   PASS scan flops: 4753 scan flops, 0 plain flops , 0 without scan_en
   PASS routing layers: settings route M2 to M6, planned M6, 0 pins above it
   PASS supply pins: on M6, planned M6
   [ERROR FLW-0090] cme_lane: 4 floorplan checks failed on build/impl/cme_lane_bad.odb

Turning S0 about its origin also moved it over the channel's cells, hence the keep-out
failure. Not shown failing: the scan, routing-layer, supply-pin and channel checks, whose
failing inputs were not built.
