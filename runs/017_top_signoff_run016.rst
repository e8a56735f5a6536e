Sign-off on the reworked top of run 016
========================================

The top of run 016 (commit 8318db8's flow and RTL) was judged by sign-off twice: a whole run (-j 2,
patience 2, started at 11:53) and, beside it, a probe of slack, electrical and clocks (-j 3).
The whole run had not ended when this record was written; the checks that had ended are listed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, structure, design, equiv, placement, lvs, crossings, grid, macros, power, rtl
     - PASS (whole run)
     - crossings 18 of 18 with the partitions' BIST pins named
   * - ir
     - PASS (whole run)
     - static drop 0.82% on VDD and 0.79% on VSS at the workload (share 1.9%); with the partition's 0.43%
       and 0.41% on the same build the sum is 1.25% and 1.20% (limit 2.4%)
   * - slack
     - FAIL (probe)
     - setup -32.3 ps at SS on 568 ends (TNS -4.2 ns; run 015: -39.0 ps on 4,825 ends, -50.1 ns),
       from ``u_idle_controller.channel[0].closed_q`` to ``north_block_q``; hold -58.4 ps at SS and
       -65.9 ps at FF (6,885 ends), from ``fab_req_valid[3]`` into ``link[3].u_fab_req_slice.in_ready_q``;
       shift hold -58.8 ps at SS, -62.0 ps at FF (run 015: -299.3 and -159.5)
   * - electrical
     - FAIL (probe)
     - 147 scan-enable pins over 320 ps at SS (worst 358 ps); the slews on scan inputs and repair
       buffers of run 015 (41 pins, worst 545 ps) are gone, and every port now has a buffer

The scan-enable slews are new: the top's ``scan_en`` has no balanced tree of its own, as the partition's
has, and the post-route repair times slews with the functional mode's case analysis on ``scan_en``.
Every miss stands in ``signoff/pending``.
