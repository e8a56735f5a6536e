Partition grid halo and whole sign-off
======================================

The partition's whole run on the layout of 65dfb3e failed static drop on VSS alone (0.749% against
0.5%, run 025).
This run finds the cause, changes the grid, and runs the partition's whole sign-off on the new layout.

Cause
-----

Sign-off's drop map (``ir/VSS.voltage.csv`` of ``signoff run --only ir``) put the worst nodes along one
ground rail, y = 98.28 um, from x = 87 um to the core's east edge at 104.6 um, rising steadily to the
east with no upper-layer node on the row::

  scan_lockup_22     VSS M1  97.173 98.28  5.246 mV
  FILLER_356_1723    VSS M1  94.716 98.28  5.151 mV
  FILLER_356_1585    VSS M1  87.264 98.28  4.324 mV

The write staging macro ends at y = 96.048 um, and its halo of 2.16 um cuts both the rows and the
core grid's straps at 98.208 um.
The first row beyond the halo has its ground rail at 98.28 um, but the M5 straps over the macro's
width began at the next ground rail, 98.82 um, so that rail was fed only along 38 um of M2 from the
nearest strap west of the macro (x = 66.18 um).

Fix
---

The macro grid takes a halo of its own above and below the macros (``PDN_HALO_Y`` = 1.89 um, one
row less than the rows' 2.16 um), so the straps reach the first row's rail; placement keeps its halo,
and the layout is otherwise unchanged (5674c0b).

Result
------

``signoff run signoff/mce_channel.toml -j 4 --record``, started on commit 004ca27 (layout of
5674c0b, built in the integration build and equal to a build in a separate folder), ended
``SIGNOFF PASS mce_channel: 28 passed`` in 4,100 s.
The top's benches and their shared include changed while it ran (commits up to b3b8190), and the
partition's bench, gate-level simulation and mutant checks, which began after that, read them.

.. list-table::
   :header-rows: 1

   * - item
     - run 025 (65dfb3e)
     - this run
   * - drop, VDD
     - within 0.5%
     - 0.478% at clock_trunk_2_9 (68.47, 96.39)
   * - drop, VSS
     - 0.749% at scan_lockup_22 (97.17, 98.28)
     - 0.464% at _063878_ (68.50, 96.66)
   * - setup, func SS
     - +26.4 ps
     - +15.4 ps
   * - hold, worst corner
     - +8.7 ps
     - +11.6 ps (FF)
   * - port registers against the mean, SS
     - within 35.7 ps
     - 20.5 ps (mean 223.0 ps)
   * - mutants
     - pass
     - 26 of 30, 17 of 20 in control logic

Both rails now lie close to the limit (0.478% and 0.464% against 0.5%), so a later change of the
partition's activity or of the cells near the macros' corners can take them over again.
