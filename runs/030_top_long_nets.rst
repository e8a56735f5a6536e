Top trials against the three slew pins of run 029
=================================================

Run 029 left three pins over the 320 ps slew limit on sign-off's extraction, two at the far ends of nets
of 295 um that cross channel 7 between the strips and one at the end of ``scan_in[127]``'s 163 um route
behind a ``BUFx2`` port buffer.
The trials below changed only the post-route repair rounds, in a separate build that started from run
028d's routed layout, and were judged by sign-off's ``--only slack,electrical`` probe and by the
project's reading of the port registers on the probe's own extraction at each corner.
Trial d is kept (commit f206932).

Changes tried
-------------

- Every signal net whose pins span 200 um or more takes double width and spacing and is routed again
  (71 nets, all between the strips), which halves its resistance.
- A port buffer of the two weakest sizes (``BUFx2``, ``BUFx3``) whose net spans more than 75 um takes
  ``BUFx4_ASAP7_75t_R`` (83 to 90 buffers).

Trial a applied both in the first repair round, trial b only in the second, on the first round of run
029. Trial c added triple spacing on the clock leg to the north strip in the second round, and trial d
gave the SLVT master of the same footprint to every driver whose loads read over 200 ps on the flow's
extraction once the second round was routed (397 drivers), where its hold slack was 25 ps or more.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 029
     - trial a
     - trial b
     - trial c
     - trial d
   * - slew (sign-off)
     - three pins over, worst 457.2 ps
     - within the limit
     - within the limit
     - one pin over, 338.8 ps (SS)
     - within the limit
   * - setup, slow corner (sign-off)
     - +21.0 ps
     - +20.2 ps
     - +7.4 ps
     - +19.2 ps
     - +19.2 ps
   * - hold, fast corner (sign-off)
     - +6.4 ps
     - -0.3 ps on one scan input
     - +0.3 ps
     - +5.1 ps
     - +5.1 ps
   * - port registers against the mean, fast corner (project's reading of sign-off's extraction)
     - -25.0 to +17.1 ps
     - -35.6 to +24.5 ps
     - -35.9 to +25.2 ps
     - -23.1 to +14.3 ps
     - -23.1 to +14.3 ps
   * - changes in the second repair round
     - 412 instances
     - 9,636 instances
     - 495 instances
     - 495 instances
     - 495 instances and 397 masters

Trials a and b close the slew limit, but both move the north groups of port registers about 10 ps later
against the south ones at the fast corner, which takes the south slices of channels 4 to 7 to the edge
of the 35.7 ps window (-35.9 ps in trial b).
The cause is the unbuffered leg that carries the clock up the channel beside the root to the north
strip: in trial b a widened net, ``net69262`` (295 um), was routed beside it, the leg's coupling to one
neighbour rose from 3.4 to 12.2 fF and its total capacitance from 36.3 to 40.3 fF, and its wire delay at
the fast corner rose from 61.3 to 78.5 ps on the same 4.10 kohm.
The leg carries no spacing rule of its own (``CLOCK_TRUNK_NDR`` is 0), so any long net in that channel
can couple to it.
With triple spacing on the leg (trial c) the port registers lie within -18.8 to +20.0 ps (SS), -17.3 to
+10.4 ps (TT) and -23.1 to +14.3 ps (FF).
Trial c's one slew pin, ``_097968_/A1``, ends a 193 um route of a 111 um span behind an RVT ``BUFx5``
that the second round's rerouting had lengthened; the flow's extraction reads 354 ps there once routed,
but no repair runs after routing, so trial d's driver masters were added.
Trial d's layout passes every slew item, and sign-off's placement, grid, macros and routing checks (``--only placement,macros,grid,routing``) pass on it; sign-off's whole run has not been made on it.
The flow's own routed timing reads capture output hold -2.4 ps on ``hrdata[29]`` at the fast corner there,
where sign-off meets it, and stands in ``signoff/pending``.
