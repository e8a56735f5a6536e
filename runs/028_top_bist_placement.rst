Top after the RTL changes, with the BIST crossing placed beside the partitions
==============================================================================

The top's RTL changed (commit 824d590: the flush is done only with the pc_req slice empty, ``tdo`` is
reset by ``trst_n``, the BIST fail bits are taken once as done rises), so the top was laid out again on
the partition of run 027.
The same layout closes the shift hold misses of run 026 and the input buffer that its post-route repair
had taken off.
The build is ``build`` of main; each trial below is a full rebuild of the top from synthesis or from
the tree stage, on 8 threads, judged by sign-off's ``--only slack,electrical`` probe.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sign-off probe, worst figures
   * - a
     - TAP, BIST controller and done synchronizer held in the west column
     - setup -339.5 ps (SS) on ``bist_fail`` into the fail register, 38 ends; shift hold -18.7 ps on scan inputs; electrical and capture output hold pass
   * - b
     - fail bits beside their partitions, scan flops' ``D`` false in shift, shift hold repaired after routing
     - setup -245.9 ps (SS) on ``bist_done`` into the synchronizer's first stage in the west column; register stations and pc_req outputs up to 66 ps short, because the far miss kept the repair from closing the clock
   * - c
     - the synchronizer's stages beside their partitions too
     - setup -37.6 ps (SS), 15 ends, register station hops; one pin 323.8 ps against a 320 ps slew limit
   * - d
     - a second post-route repair round; port buffers put back after each repair instead of held ``dont_touch``
     - setup met in every mode and corner (+5.9 ps, SS); hold met but capture output hold -3.6 ps (FF, 12 ends, ``hrdata`` on ``test_clk``); one pin 331.9 ps against 320 ps

Cause of the shift and crossing misses
--------------------------------------

The partitions' ``bist_fail`` and ``bist_done`` outputs leave the partition 519 ps after its clock pin at
the slow corner, and the crossing into ``tck`` is bounded by one core period (714 ps) with no hold check
in the functional modes.
In run 026 the placer had spread the BIST controller and the TAP along the south strip, the ``tck`` tree
spanned the die, and shift hold on those words failed by 136 ps once routing left that tree late.
Those shift checks were on the scan flops' ``D`` pins, which shift never samples: every flop takes
``SI`` while ``scan_en`` is 1, which ``make check-scan-flops`` shows for all 72 scan flops of the kit's
sequential Liberty files, so the shift constraints now make those pins false paths.
The crossing's own bound then sets the placement: the fail bits and the synchronizer's stages sit in
the south strip beside their partition (``CHANNEL_BIT_ANCHOR_CELLS``), and the TAP and done register in
the west column.

Post-route repair
-----------------

Routing the first post-route round's changes moved register station hops from +12.5 ps at its estimate
to -65.9 ps (flow, trial c's layout), mostly through a weak slew buffer that the round had added on a
250 um hop whose launch clock arrives 86 ps after its capture clock.
A second round on the first round's routed layout (``5_4_eco``) took the flow's func setup from -65.9 to
-10.2 ps and sign-off's to +5.9 ps.
Holding the input and output buffers ``dont_touch`` had kept the output buffers at RVT ``BUFx2`` and
cost pc_req outputs up to 45 ps; the repairs may now size them, and a port that a repair leaves without a
buffer gets one again (31 ports after the tree stage, none after routing).

Result of trial d (commit 07c2db7)
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - run 026d
     - trial d
   * - setup, slow corner
     - met (sign-off)
     - +5.9 ps func, +5.2 ps capture (sign-off)
   * - hold, fast corner
     - capture output -3.5 ps, shift -87.2 ps
     - func +15.6 ps, shift +16.0 ps, capture output -3.6 ps (12 ends)
   * - shift hold, slow corner
     - -135.9 ps
     - +50.1 ps
   * - port buffers
     - ``haddr[8]`` without one
     - every port buffered
   * - slew
     - within the limit
     - one pin, ``rebuffer71936/A``, 331.9 ps against 320 ps (SS)
   * - port registers against the mean, SS
     - south slices up to +42.1 ps
     - channel 1's south slices up to +50.6 ps of a mean of 502.5 ps (the project's reading of sign-off's extraction); +29.9 ps at TT, +17.4 ps at FF
   * - SLVT share (``scripts/check_slvt.py`` on the final netlist)
     - 28.7%
     - 32.9% (31,670 of 96,265 cells), over the 32% limit

The flow's own routed timing (``make routed-timing-top``) reads func setup -10.2 ps on fabric request
inputs and capture output hold -54.2 ps at the fast corner; its port budgets count from another
reference register than sign-off's.
The hold repairs inserted 23,202 delay cells, all of them SLVT (14,052 in the tree stage's functional
repair and 7,474 in the first post-route round's), which took the SLVT share over its limit; it was not
brought back under 32% in this run.
The slew pin, the capture output hold and the slow-corner port window stand in ``signoff/pending``.

Whole run and CI
----------------

``signoff run signoff/mce_top.toml -j 8 --record`` was started at commit 61240ec on trial d's layout.
It passed lock, size, placement, structure, design, crossings, grid, macros, rtl, lvs, power, bench (16
of 16), equiv, parasitics, corners, ir, gatesim (20 of 20) and routing.
Slack and electrical were open only on their pending items, and the drop maps give 1.377% on VDD and
1.443% on VSS at the top (limit 1.9%), 1.86% and 1.91% with the partition's.
Mutants failed: 25 of 30 caught, against 26.
The survivor ``u_bist_done_sync.data_out[3] stuck at 1 as the condition of 'fail_q <= 0'`` keeps channel
3's fail bits cleared, and the bench faulted only channel 0's and channel 1's macros.
The ``bist_reset`` run now faults the read staging macro of every channel (commit 89301f8); it fails on
that mutant (fail bits 8421004210 against 8421084210) and passes on the RTL.
The run ended before drc, coverage, clocks and the timing audit finished (drc was in its windows and the coverage build of the whole top had run 40 minutes), so it wrote no verdict and no figures.

A dry run of CI on a clean clone of 61240ec (``make ci`` at two steps and two sign-off cores side by
side, beside the whole run) passed design, coverage, flow, slack, early, layout, floorplan, the
floorplan case and equivalence, and failed mutants with the same draw (25 of 30).
Run again on 89301f8, its design step passed (bench 16 of 16) and its mutant step passed on both
levels: the top 26 of 30 and 18 of 20.
The survivors left without a test are the BIST engine's drain term (``~(|small_check)`` stuck at 1), a
stop term of one link slice, one write of the request queue's memory, and the request queue's flush
drain term (``!drained`` with ``drained`` stuck at 0).
