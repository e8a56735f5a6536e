Whole sign-off run of the top of run 016
=========================================

The top of run 016 (commit 8318db8's flow, the build that run 017 probed) was judged by a whole
``signoff run signoff/mce_top.toml --record`` started at 15:17 (-j 8, patience 2), with nothing heavy
beside it at first, so that it would end in one session.
The two runs before it had not ended: one was stopped by the kernel for memory (run 015), and one
outlasted its session (run 017).
This one ended after 15,791 s with ``SIGNOFF FAIL``: 19 checks passed, coverage, mutants, slack and
electrical were open as pending, and gatesim, clocks, sdc, constrained, exceptions and levels failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, structure, placement, design, crossings, grid, equiv, bench, macros, parasitics, rtl,
       corners, lvs, power, routing
     - PASS
     - crossings 18 of 18; bench 14 of 14 (45 s for the runs under a load of about 15)
   * - ir
     - PASS
     - static drop 0.82% on VDD and 0.79% on VSS at the workload; with the partition's 0.43% and 0.41% the
       sum is 1.25% and 1.20% (limit 2.4%)
   * - drc
     - PASS (11,653 s)
     - the kit's deck on 667 of the die's 3,332 windows of 10 um; 764,660 markers in 17 rules that stock
       blocks break too are not judged
   * - electrical
     - OPEN
     - 147 scan-enable pins over 320 ps at the slow corner in every mode (pending; cleared by run 020)
   * - slack
     - OPEN
     - as run 017's probe (setup -32.3 ps, hold -58.4 ps slow and -65.9 ps fast); pending
   * - mutants
     - OPEN
     - 25 of 30 over all modules (bar 26), control passes; survivors 4, 5, 8, 23 and 27, as listed in pending
   * - gatesim
     - FAIL (15 of 16)
     - the bench's scan run failed on the final netlist from every start: it took chain 192 for the TAP's
       ten flops, as in the RTL, and every other chain for open, where the layout had stitched all 216.
       The bench was corrected (commit 4a112fb); ``--only gatesim`` on the same build then passed 16 of 16.
       The miss was not in ``signoff/pending`` during this run.

   * - clocks, sdc, constrained, exceptions
     - ERROR (15,791 s)
     - their shared audit session of the functional mode at the slow corner had not finished after 120
       minutes (patience 2); it was still writing its table when stopped
   * - levels
     - FAIL
     - no whole sign-off run of the partition had judged this partition GDS (run 012 judged the layout of
       commit 676112e's flow in another build); a whole partition run on the current build was started
       after this run (run 021)

Sign-off's coverage check builds the whole top with Verilator's line coverage.
In this run that build took 7,181 s of its 7,200 s allowance at patience 2, then compiled and ran the
eight runs; the build of the top alone with line coverage that followed had not ended after 120 minutes,
so the check gave no figure (OPEN as the pending tool row, 1 of 2 items, 14,916 s). Patience is 3 from
this run on.
Outside sign-off, the same build command was stopped after more than 50 minutes in the step after dead-code
removal, with 600 MB trees.

Two weaknesses of the corrected scan run were found while it was checked.
Gatesim's final build simulates each partition from its RTL, since its macro entry names no netlist, so
chains 0 to 191 stay constant there and the run would accept a partition whose chains all read 0.
The run also accepts a chain whose pattern comes out inverted as a whole, since 13 of the top's stitched
chains invert.
The project's own scan check (``make checks``) flushes all 216 chains of both final netlists and traces
each chain's polarity, so it covers both cases.
Since commit 0ff02e9 the run shifts 64 cycles first and takes the full 864 only where stitched chains
show; a layout that put the TAP's ten flops alone on chain 192 and gave zeros on every other chain for 64
shifts would be taken for the RTL and checked over those 64 shifts alone.
