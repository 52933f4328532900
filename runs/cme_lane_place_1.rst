Lane placement 1
================

The first run of the lane from its synthesized netlist through repair, on the RTL as it
stood when the lane was first synthesized. It stopped short of detailed placement, since the
new buffers of global placement and repair were not yet joined to the supply nets (the stage
now runs ``global_connect`` before its supply check).

Setup at global placement and after repair, ideal clocks, slow corner:

.. code-block:: text

   STAGE gpl     worst slack max -450.94   tns max -982045.69
   [INFO RSZ-0094] Found 2586 endpoints with setup violations.
   final |  2 | 1453 | 111 | 53 | 91 | +0.4% | -119.024 | -37032.4 | -234112.8 | 2433 | u_input_buffer/queue_data\[5\]\[8\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Cause
-----

Every failing endpoint of the first 400 was in the input buffer (321 ``queue_data``, 61
``queue_offset``). The worst path runs from a register of the input buffer through the byte
window, the normalizer's decision on how many raw bytes it takes, and back into the buffer's
queue write enables:

================== ==================================================================
start              ``u_input_buffer`` window register (read side, clk-to-q 59 ps)
through            window mux (11 levels), ``u_normalizer`` take count (8 levels),
                   advance, pop and bypass, queue write decode (10 levels)
end                ``u_input_buffer/queue_data[6][*]`` D, 2,200 flops share the enable
logic levels       29
arrival            1,362.7 ps against 911.7 ps required, slack -450.9 ps
================== ==================================================================

The queue's push depends on the normalizer's take in the same cycle, through the bypass
that skips the queue when the current beat is spent. No placement setting repairs 29 levels,
so the path went to the RTL owners instead of into the flow.

Fix and result
--------------

The input buffer was rewritten (a held window register, ``window_held``) before the next
run, which is lane placement 2.

=========================== =============== ===============
figure                      run 1           run 2
=========================== =============== ===============
WNS at global placement     -450.9 ps       -244.3 ps
WNS after repair            -119.0 ps       +0.1 ps
TNS after repair            -234,113 ps     0
repair_timing run time      16 min 55 s     about 2.5 min
=========================== =============== ===============
