Top repair rounds: port window, capture output hold and SLVT share
==================================================================

Run 028d left the top with channel 1's south slices 50.6 ps after the clock's mean at the slow corner
(window 35.7 ps), output hold in capture 3.6 ps short at the fast corner, one pin over the slew limit and
an SLVT share of 32.9%.
This run changes only the two post-route repair rounds (``5_3_eco``, ``5_4_eco``, commit 1098484) on run
028d's routed layout; synthesis, placement, the tree and the first routing are those of run 028d.
It is judged by sign-off's ``--only slack,electrical`` probe, by the flow's routed timing and by the
project's own reading of the port registers on the final extraction.

Causes and changes
------------------

Routing moves the port registers against the mean.
On run 028d's routed layout the south slices of channels 0 to 3 lay 33.5 to 53.5 ps after the mean at
the slow corner and the north slices up to 37.8 ps before it, where the tree stage's estimate had held
every port register within 19.5 ps.
The south groups carry long delay chains and gated trees, which gain more at the slow corner than the
north groups' wire.
The first repair round now measures each group's port registers on the extracted layout and takes delay
buffers out of the chain ahead of the group's driver, or adds some, until they lie within 20 ps after
and 30 ps before the mean at both corners, judging the groups again after each move.
It took 36 delay buffers out of the chains of 15 south and west groups in three passes:

.. code-block:: text

   port_groups_before: clock_south_gates_1, 487 port registers, slow +49.6 to +53.5 ps, fast +16.7 to +18.8 ps
   port_groups_moved: clock_south_gates_1, 487 port registers, slow +2.6 to +6.4 ps, fast -11.5 to -9.3 ps

In capture the AHB-Lite and TAP registers run on ``test_clk``, whose registers form two clusters at the
fast corner, the ``hclk`` tree at the AHB-Lite port (hrdata_q at 444.8 ps) and the ``tck`` tree in the
west column (about 540 to 611 ps), with the mean between them.
Sign-off's one-corner session counted the output budgets from ``scan_lockup_192_0`` at 535.8 ps, the
flow's two-corner session from ``u_bist_controller.fail_q[31]`` at 611.1 ps.
The repair now adds ``HB2xp67_ASAP7_75t_R`` cells at ``hrdata``, ``hreadyout``, ``hresp`` and ``tdo``
until their hold is met in capture at the fast corner in its own session (134 cells in the first round,
none in the second), which holds for either reference.

``test_mode`` is held by case analysis in every mode, which hid a 332 ps slew on one of its buffers from
the repair; the shift slew repair now frees it together with ``scan_en``.

The hold repairs' 23,202 delay cells were all SLVT.
In the second round, 8,371 SLVT cells with 300 ps or more of setup slack at the slow corner take the LVT
master of the same footprint once the layout is routed.

Two router calls were not enough in either round: a short at the link[0] south slices stayed through
every new start of a further call.
Ahead of each further call the wires of the nets in each violation and of every net on a cell within 3 um
of it are now taken out (1,108 nets in the first round, 13,179 in the second), and one call then closed
the route in each round.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - run 028d
     - run 029
   * - setup, slow corner (sign-off)
     - +5.9 ps
     - +21.0 ps
   * - hold, fast corner (sign-off)
     - capture output -3.6 ps (12 ends)
     - +6.4 ps, met in every mode
   * - flow's routed timing, worst of all modes
     - func setup -10.2 ps (SS), capture hold -54.2 ps (FF)
     - setup +15.0 ps (SS), hold +2.5 ps (capture, FF); 16 of 16 items
   * - port registers against the mean (the project's reading of the flow's final extraction)
     - +50.6 ps (SS, sign-off's extraction), 1,236 registers beyond 35.7 ps
     - -20.2 to +20.2 ps (SS), -10.8 to +10.0 ps (TT), -17.4 to +14.0 ps (FF)
   * - slew
     - ``rebuffer71936/A`` 331.9 ps (SS)
     - three pins over 320 ps, below
   * - SLVT share (``scripts/check_slvt.py`` on ``6_final.v``)
     - 32.9%
     - 23.8% (22,881 of 96,268 cells)

Sign-off's electrical check fails on three pins, at every corner for two of them:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _098414_/A 0.4572 ns (at most 0.32), u_idle_controller.channel[7].north_active_q$_DFF_P_/SI 0.4456 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst _098414_/A 0.4401 ns (at most 0.32), u_idle_controller.channel[7].north_active_q$_DFF_P_/SI 0.4205 ns (at most 0.32)

The first two end nets of 295 um that cross channel 7 between the strips, where the channel has no rows,
behind ``load_slew69279`` (``BUFx12f``) and ``rebuffer74297`` (``BUFx8``).
Both have 3.9 kohm of wire in both extractions, but sign-off's keeps 7 nodes on the net against the
flow's 80, and reads the slew at the far end at 457 and 446 ps where the flow's reads 276 and 290 ps; a
faster master of either driver gains 5 to 8 ps on sign-off's parasitics.
The third, ``max_length67868/A`` at 347.9 ps (SS only), ends the 163 um route of ``scan_in[127]`` behind
its ``BUFx2_ASAP7_75t_R`` port buffer, which the repairs may not resize; a ``BUFx4`` there reads 217 ps.
The three stand in ``signoff/pending``.

Whole run
---------

``signoff run signoff/mce_top.toml -j 8 --record``, started at commit 7069802 on this layout, ends SIGNOFF
OPEN after 3 h 27 min: 28 checks passed (clocks 35 of 35, slack 78 of 78, drc, lvs, coverage, mutants 26
of 30 and 18 of 20, ir, gatesim, bench 16 of 16, equiv, routing among them) and electrical is open on the
three slew pins above.
The top bench's ten runs took 30.9 s (``rtl_simulation_s`` of ``--only design,bench``), under the 40 s aimed at.
