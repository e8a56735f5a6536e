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

A clean clone of commit 4a112fb built the same layout in CI's flow step (``6_final.def`` of both levels
equal byte for byte to this build's, 3,557 s beside CI's other steps).

Own checks on this build
------------------------

``make checks`` ran on sign-off's netlist and parasitics of the top and the flow's routed netlist and
parasitics of the partition, named on make's command line:

.. code-block:: text

  PASS reset_x mce_top netlist: 0 of 10 control outputs unknown over 800 cycles after reset
  PASS scan_shift mce_top: 216 of 216 chains returned the pattern, lengths 670 to 718, 153830 flops
  PASS bist_march netlist: clean run: 40 macros, fail 0000000000; fault in channel 5 macro 2 (u_tag): fail 0008000000
  PASS slvt_share mce_top: 3.9% SLVT (3547 of 89903 cells), limit 32%
  PASS channels: 8 partitions, channels 11.96 um (at most 12.0); scan_chains: 24 chains of 670 to 680 flops
  PASS clock_slew mce_top: no mode sets set_max_transition -clock_path; worst clock slew 123.5 ps
  FAIL flat_timing: worst setup -41.4 ps, worst hold -52.5 ps over 4 modes at 2 corners, 8 partition copies
  FAIL ir_drop_sum: missing report build/signoff/mce_top/report.json
  PASS idle_power: idle 16.889 mW against workload 256.228 mW of standard cells is 6.6% (limit 15%)

Flat timing misses only at the top's own port ends; across the partition boundary setup is +30.1 ps and
hold +3.4 ps at the least (shift, fast corner; run 016: +26.9 and +1.5 ps).
The drop sum needs the top's report from a whole sign-off run of this layout, which was not made; the
scan-enable buffers change no strap, and run 018's ``ir`` on run 016's layout gave 0.82% and 0.79%.
