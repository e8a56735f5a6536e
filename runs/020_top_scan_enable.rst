Scan-enable slews at the top and the flow of commit 884122c
===========================================================

Sign-off had failed the routed top of run 016 on 147 scan-enable pins at up to 358 ps against the
320 ps limit (run 017), all on one buffer that drove the ``SE`` pins of one register station.
The post-route repair had not seen them: every mode holds ``scan_en`` by case analysis, and the repair's
own estimate of that net's far loads stayed under the limit.
The repair stage now splits each net with more than 48 scan-enable loads into buffers of 24 (28 buffers
on this layout) and repairs slews once more with ``scan_en`` free of its case analysis.
The same commit lets the tree stage take its arrival and register walks from the spread report, which
built the identical tree (``4_cts.def`` equal byte for byte to run 016's), so global and detailed routing
were not run again.

The build is run 016's up to detailed routing, with the post-route stage, final stage, GDS and views
run again on 4 threads; sign-off judged it with ``--only slack,electrical,clocks`` (-j 3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 016 (017 for sign-off)
     - this run
   * - electrical (sign-off)
     - 147 pins over the slew limit
     - every item passes; the pending row is removed
   * - setup, slow corner (sign-off)
     - -32.3 ps on 568 ends (TNS -4.2 ns)
     - -23.8 ps on 611 ends (TNS -4.5 ns), the idle controller's ``closed_q`` into ``north_block_q``
   * - hold, slow corner (sign-off)
     - -58.4 ps
     - -58.1 ps on 84 ends, ``fab_req_valid[3]`` into ``in_ready_q``
   * - hold, fast corner (sign-off)
     - -65.9 ps on 6,885 ends
     - -63.2 ps on 6,847 ends; shift -65.8 ps
   * - routed setup, slow corner (flow)
     - func -28.2 ps (TNS -20.5 ns)
     - func -27.3 ps (TNS -19.9 ns), capture -27.3 ps (TNS -21.3 ns)
   * - routed hold (flow)
     - func -56.2 ps slow, -65.5 ps fast; shift -57.2 and -64.1 ps
     - func -55.3 ps slow, -65.3 ps fast; capture -56.6 and -66.1 ps; shift -56.3 and -65.2 ps

The port misses are those of run 019 and stand in ``signoff/pending``.
