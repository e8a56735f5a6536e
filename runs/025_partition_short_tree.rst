Partition clock tree from the centre
====================================

The top's link ports missed setup at the slow corner and hold at the fast one together on a tree of
686 ps, 248 ps of it inside the partition (runs 012 and 021), and the plan now asks for about 170 ps of
mean register arrival inside the partition at the slow corner.
This run rebuilds the partition's tree from its centre, moves ``clk`` and ``clk_en`` below the centre,
and gives ``clk_en`` a budget from the clock at the pin.
The build is ``build`` of branch ``wt-part7`` (``/var/cache/wt-part7/mce_channel``), from a copy of the
integration build; the layout stages run from the floorplan, since the pins moved.

Cause
-----

The tree stage left the tree to the layout tool's tree builder, and its latency came from levels, not
from wire alone::

  clkbuf_0_clk/A            (55.5, 34.3)   17.5 ps   the pin's net buffered 34 um in
  u_root_gate.u_icg/CLK     (46.8, 148.0)  61.5 ps   the root gate moved to the partition's middle
  clkbuf_2_0_0__017921_/A   (49.4, 83.7)  113.5 ps   down 65 um
  clkbuf_3_2_0__017921_/A   (49.1, 122.3) 142.7 ps   up again
  clkbuf_5_17__f__017921_/A (47.0, 140.1) 176.9 ps
  clkbuf_leaf_130__017921_/A(30.5, 131.8) 207.5 ps
  clockgate$_2190/CLK       (31.6, 132.8) 234.1 ps
  u_decoder.window_q[1][66]/CLK           260.6 ps   (tree stage, slow corner)

Every register lay behind eight or nine cells.
The builder moved the root gate from the pin to the middle of its registers, buffered the pin's net to
reach it, and built a binary tree whose levels went down and back up the core (level-to-level wires of 90
to 128 um).
Held at the pin, the gate got a tree of nine levels and 302.5 ps.
Synthesis gives each inferred gate about six registers, since it may use only ``ICGx1``, so 2,631 gate
pins of 2.2 fF loaded the leaves, and placement had left 43 gates more than 30 um from their registers
(up to 105 um).
The builder balanced gated against free registers (260.5 against 261.5 ps), so the gates cost no extra
latency beyond their load.

Fix
---

``flow/cts.tcl`` now builds the tree itself:

- The root gate becomes an ``ICGx8DC`` and is fixed beside ``clk``, which stands on the south edge at the
  die's centre line with ``clk_en`` 0.48 um west of it (``flow/mce_channel_pins.tcl``).
- The gate drives a leg up M5 to the core's centre, with one ``BUFx12f`` halfway.
- Two levels each split a node's sinks into two columns and two rows of equal count. Every part gets a
  ``BUFx12f`` of its own at the node, so that a driver carries one branch (4 and 16 drivers).
- Under each of the 16 nodes, leaves of up to 12 sinks within 30 um get a ``BUFx12f`` each, and taps
  (``BUFx12f``, 69 in all) drive up to four leaves from the centroid of their leaves.
- The registers of each enable are regrouped by place into groups of up to 18 within 20 um, each behind
  an ``ICGx4`` at its centroid (2,631 gates on 1,185 enable and test-enable pairs become 1,890, 105 of
  them copies). Free registers get a ``BUFx8`` for each such group (183), so both kinds stand one cell
  below the leaves.
- The leg and both levels are double-spaced at default width.
- The macros keep their own leaf buffers beside their pins, as before.

The tree stage and ``make clock-arrivals-channel`` (routed, extracted) print the arrival table of
``report_clock_arrivals`` in ``flow/load.tcl``.

In ``sdc/mce_channel/constraints.sdc`` ``clk_en`` has its own input delay against the clock at the pin
(200 ps max, 0 min, no reference pin), and ``signoff/mce_channel.toml`` has a ``[[timing.port]]`` entry
for it with ``against = "pin"``; the top launches it on the leaf that drives the pin (D19).

Trials
------

Tree stage, estimated wires, before repair, mean register arrival at the slow and fast corner.
Trials up to M ran on the integration build's placement (``clk`` at x = 55.9 um), the rest on the
placement with the moved pins.

.. list-table::
   :header-rows: 1

   * - trial
     - slow (ps)
     - fast (ps)
     - what was seen
   * - integration tree, rebuilt
     - 260.7
     - 171.1
     - nine cells to a register, root gate moved to the middle
   * - builder, root gate held at the pin
     - 302.5
     - 191.3
     - ten cells, the same zigzag from the south edge
   * - own H-tree to 15 taps, builder under each tap
     - 275.5
     - 188.1
     - the builder added a root buffer and three levels under every tap
   * - own leaves of 12 under the taps, gates where placed
     - 260.6
     - 168.0
     - a gate 143 um from a register (latest 449.5 ps)
   * - gates moved to their registers' centroid
     - 236.4
     - 160.3
     - gate loads up to 105 um across (latest 285.8 ps)
   * - gates regrouped by enable, 18 registers
     - 234.6
     - 158.7
     - latest 270.1 ps
   * - inverter trunk (``CKINVDCx20``, ``INVx8`` leaves)
     - 255.0
     - 188.5
     - inverter inputs of 5 to 12 fF slowed every branch
   * - builder from a fixed leg at the centre
     - 277.7
     - 187.5
     - eight levels again
   * - trunk and taps on 0.12 um wires
     - 215.0
     - 138.2
     - the width halved the leg's delay in the flow's estimate
   * - leaves of 9, 18, 24; gates of 24
     - 215.0 to 217.0
     -
     - no gain
   * - equal-count taps, then equal-count splits at both levels
     - 212.7, 214.9
     - 
     - spread of tap means from 20 to 10 ps
   * - a driver for every branch, 0.12 um trunk
     - 181.0
     - 115.6
     - ``BUFx24`` and ``BUFx16f`` drivers gave 187.8
   * - the same on the new placement
     - 181.4
     - 115.8
     - routed 197.3 and 126.3 ps in the flow's extraction
   * - trunk at default width, double-spaced
     - 237.7
     - 
     - leg 66 ps, centre branches 62 ps
   * - and a repeater halfway up the leg
     - 232.9
     - 
     - taken
   * - three levels (1x2, 2x2, 2x2)
     - 243.4
     -
     - one more cell, short branches gain less
   * - nodes at their box centres (an H-tree by area)
     - 235.9
     -
     - wider spread than equal-count splits

The tree with 0.12 um trunk wires (the next width of the kit's width table on M4 and M5) was routed
and judged by sign-off (``--only slack,clocks,electrical``): setup and electrical passed, hold failed at
the fast corner in every mode by up to 5.0 ps on 9 ends (scan paths such as
``u_decoder.window_q[1][436]`` to ``window_q[1][944]/SI``).
Sign-off's extraction reads the trunk at default width::

  leg net _017921_: sign-off 18.4 fF, 3,190 ohm; flow (routed views) 31.8 fF, 1,016 ohm

so it times the trunk 20 to 30 ps later than the flow and the partition's views do, and the top would be
balanced against views that its flat sign-off does not reproduce.
The trunk therefore runs at default width, double-spaced. That run's clocks check was stopped unfinished.

Raising the route stage's hold margin from 15 to 25 ps put 11,999 hold buffers in at global route and
took setup to -11.1 ps there, so the margin stays at 15 ps.

Results
-------

Before is the integration build of run 021's flow, measured again here with the same reports (the tree
stage's ``report_clock_arrivals`` on its ``4_cts.odb``, ``flow/clock_arrivals.tcl`` on its
``6_final.odb``); sign-off's figures before are those of run 021.
Arrivals are register clock-pin arrivals from the ``clk`` port with the constraints' input driver, each
midway between early and late; early and late are the earliest early and latest late arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - tree stage, slow: mean, early to late
     - 260.6, 231.8 to 295.8 ps
     - 232.8, 185.6 to 275.6 ps
   * - tree stage, fast: mean, early to late
     - 171.1, 153.0 to 196.5 ps
     - 168.4, 131.6 to 201.4 ps
   * - tree stage, port registers against the mean, slow / fast
     - -8.2 to +12.4 / -3.8 to +9.6 ps
     - -26.5 to +18.2 / -24.1 to +14.4 ps
   * - routed, slow: mean, early to late
     - 248.0, 217.6 to 281.2 ps
     - 223.0, 178.6 to 267.5 ps
   * - routed, fast: mean, early to late
     - 162.7, 143.0 to 187.2 ps
     - 161.4, 127.2 to 196.8 ps
   * - routed, port registers against the mean, slow / fast
     - -8.9 to +11.5 / -5.4 to +9.5 ps
     - -25.1 to +19.2 / -21.5 to +15.8 ps
   * - insertion in the routed views as the top reads it, slow / fast
     - 228.45 / 154.70 ps
     - 208.05 / 154.26 ps
   * - worst clock-pin slew, slow corner, tree stage / routed
     - 46.7 / 48.5 ps
     - 39.8 / 40.3 ps
   * - sign-off clock arrival, SS / TT / FF
     - 251.3 / 195.6 / 167.0 ps
     - 224.9 / 183.7 / 164.1 ps
   * - sign-off port skew, clock-pin slew (TT)
     - 14.9 ps, 30.7 ps
     - 28.0 ps, 28.1 ps
   * - tree stage after repair: setup, hold (functional); shift hold
     - +16.5, +10.0; +10.0 ps
     - +26.8, +10.0; +10.0 ps
   * - sign-off setup, func / shift / capture / bist, SS
     - +26.8 / +1120.7 / +26.8 / +26.8 ps
     - +16.0 / +1130.3 / +16.0 / +16.0 ps
   * - sign-off hold, every mode, SS / TT / FF
     - +27.5 / +17.3 / +9.9 ps
     - +30.9 / +20.9 / +12.6 ps
   * - clock tree cells (trunk, taps, leaves, free groups, macro buffers)
     - 551
     - 543
   * - inferred clock gates
     - 2,632
     - 1,891
   * - hold buffers (tree and route stages)
     - 4,190
     - 7,763
   * - cells without fill and taps, SLVT share
     - 70,408, 9.0%
     - 74,140, 9.2%
   * - routed design area, utilization
     - 17,573 um2, 59%
     - 17,773 um2, 60%
   * - global route overflow, router violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The mean register arrival from ``clk`` fell by 25 ps at the slow corner and by 1 ps at the fast one, to
223.0 and 161.4 ps routed, against the plan's aim of about 170 ps at the slow corner.
The fast corner hardly moved because the tree's long branches are timed mostly by their wire, and the
slow corner stops near 220 ps because every register lies behind about 330 um of default-width M5 and M4
and seven cells, each of which costs at least 17 ps there.
The port registers lie within 26.5 ps of the mean in the flow's reports and 28.0 ps in sign-off's (the
plan's limit is 30 ps, sign-off's 35.7 ps), and the wider spread of arrivals took 3,573 more hold buffers
than before.

Sign-off
--------

``signoff run signoff/mce_channel.toml --only slack,clocks,electrical --out /var/cache/wt-part7-so1 -j 4``
on ``build/mce_channel/6_final`` (log ``/var/cache/wt-part7-so1.log``)::

  PASS  electrical   25 of 25 items passed, 817 s
  PASS  slack        72 of 72 items passed, 821 s
  PASS  clocks       20 of 20 items passed, 3515 s
  figures: period_ns=0.714 setup_slack_ns=0.015983 hold_slack_ns=0.012582
  SIGNOFF PARTIAL mce_channel (not signed off): 3 passed; not run: lock, design, bench, ...

Not run
-------

The whole sign-off run (lvs, equiv, rtl, gatesim, drc, ir and the rest) was not run on this layout.
The regrouped clock gates change the netlist's gate instances (105 copies, 846 removed), which the
equivalence and RTL checks have to accept; the gates' enables and test enables are the same nets as
before.
The project's own checks (``make checks``) and the top were not run; the top has to read the new
partition views and insertion delays, and its partition pins moved (``clk`` to x = 52.86 um).
The routed timing reports of the flow (``make routed-timing-channel``) were not made.
The tree with 0.12 um trunk wires would give 197 ps if sign-off's extraction read its width.
The build was made with the flow of commit 380e88c; the later commit that carries this record changes a
comment of ``flow/cts.tcl`` alone, so the tree stage's input sum differs from that of the build.

Whole sign-off run on the layout of 65dfb3e
-------------------------------------------

Its first whole run (on 380e88c's layout) failed static drop only: 0.51% on VDD and 0.69% on VSS, at
the four first-level trunk drivers standing side by side at the partition's centre.
Commit 91ae5b1 moves each driver 15% of the way toward its part, and the whole run on that layout
(``signoff run signoff/mce_channel.toml -j 5 --record``, 5,253 s beside other jobs) ends SIGNOFF FAIL
with 27 checks passed and ir failed: VDD now passes, and VSS reads 0.749% along one row at y = 98.3 um
east of x = 97 um, beside the south-east staging macros.
The cells that draw that row's current were not read; the row is listed in ``signoff/pending``.
Clocks (with ``clk_en`` timed against the pin), sdc, constrained, exceptions, slack, electrical, drc,
lvs, equivalence, gatesim, coverage, mutants and the bench all pass, and the figures are recorded in
``runs/signoff.csv``.
