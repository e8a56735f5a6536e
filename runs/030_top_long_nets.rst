Top trials against the three slew pins of run 029
=================================================

Run 029 left three pins over the 320 ps slew limit on sign-off's extraction, two at the far ends of nets
of 295 um that cross channel 7 between the strips and one at the end of ``scan_in[127]``'s 163 um route
behind a ``BUFx2`` port buffer.
The two trials below changed only the post-route repair rounds, in a separate build that started from
run 028d's routed layout, and were judged by sign-off's ``--only slack,electrical`` probe and by the
project's reading of the port registers on the probe's own extraction at each corner.
Neither change was kept: the flow of main is that of run 029.

Changes tried
-------------

- Every signal net whose pins span 200 um or more takes double width and spacing and is routed again
  (71 nets, all between the strips), which halves its resistance.
- A port buffer of the two weakest sizes (``BUFx2``, ``BUFx3``) whose net spans more than 75 um takes
  ``BUFx4_ASAP7_75t_R`` (83 to 90 buffers).

Trial a applied both in the first repair round, trial b only in the second, on the first round of run
029.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 029
     - trial a
     - trial b
   * - slew (sign-off)
     - three pins over, worst 457.2 ps
     - every pin within the limit
     - every pin within the limit
   * - setup, slow corner (sign-off)
     - +21.0 ps
     - +20.2 ps
     - +7.4 ps
   * - hold, fast corner (sign-off)
     - +6.4 ps
     - -0.3 ps on one scan input (``link[6].u_fab_rsp_slice`` behind a south station register)
     - +0.3 ps
   * - flow's routed timing, worst
     - setup +15.0 ps, hold +2.5 ps
     - func setup -15.0 ps (``fab_rsp_data`` output)
     - setup +11.0 ps, hold +3.3 ps
   * - changes in the second repair round
     - 412 instances
     - 9,636 instances
     - 495 instances
   * - port registers against the mean, fast corner (project's reading of sign-off's extraction)
     - -25.0 to +17.1 ps
     - -35.6 to +24.5 ps
     - -35.9 to +25.2 ps

Both trials close the slew limit, but both move the north groups of port registers about 10 ps later
against the south ones at the fast corner, which takes the south slices of channels 4 to 7 to the edge
of the 35.7 ps window (-35.9 ps in trial b).
The cause is the unbuffered leg that carries the clock up the channel beside the root to the north
strip: in trial b a widened net, ``net69262`` (295 um), was routed beside it, the leg's coupling to one
neighbour rose from 3.4 to 12.2 fF and its total capacitance from 36.3 to 40.3 fF, and its wire delay at
the fast corner rose from 61.3 to 78.5 ps on the same 4.10 kohm.
The leg carries no spacing rule of its own (``CLOCK_TRUNK_NDR`` is 0), so any long net in that channel
can couple to it.
A spacing rule on the leg, or keeping the widened nets out of its channel, comes before these changes
are tried again.
