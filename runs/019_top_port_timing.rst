Top port timing: cause and three attempts
=========================================

Sign-off's probe of run 017 left the routed top of run 016 with setup -32.3 ps at the slow corner and
hold -58.4 ps (slow) and -65.9 ps (fast), every hold miss on a path from or to a link port.
This run reads why those paths have no room, and tries three changes on copies of that build.
None of them was taken into the flow; their figures are below.

Cause
-----

The port budgets count from the register nearest the mean clock arrival, with a minimum input and
output delay of 0 (the specification's limits).
In sign-off's slow session that register is ``scan_lockup_192/CLK``, a lockup latch behind the south
gate of channel 4; the flow's own sessions pick edge-triggered registers only, and chose another.

The clock's early and late arrivals at one register lie far apart.
At ``link[4].u_fab_req_slice.count_q[0]`` sign-off's slow session gives 604.2 ps early and 729.7 ps late;
with every derate set to 1.0 the same pin gives 636.0 and 695.0 ps, since the kit's Liberty gives each
pin a minimum and a maximum capacitance.
So the early and late edges of a 670 ps tree lie about 9.4% either side of its middle: 5% from the
derates and 4.5% from the capacitance ranges.
A port path then needs about 125 ps of data delay at the slow corner and about 100 ps at the fast one
for hold, and may take about 220 ps at the slow corner for setup.
The kit's delay cells lose 0.51 to 0.61 of their slow delay at the fast corner (RVT to SLVT, from the
tables at 10 ps and a light load), so that the fast corner's hold costs 165 to 195 ps at the slow one.

The extracted arrivals were also split in two at the slow corner: the registers behind the south strip's
taps arrived at 650 to 680 ps and those of the north strip at 690 to 720 ps, with the mean (685.5 ps)
between them; at the fast corner all lay within 460 to 495 ps.
The tree stage had balanced the groups on estimated wires, and the north trunk's extra 300 um and the
leaf nets behind the north gates moved more than the rest once routed.

The hold misses at sign-off's wires (the flow's session, one corner at a time)::

  slow:  116 ends, all from input ports
  fast: 7,423 ends, 6,887 from input ports (fab_req_data 4,096, pc_rsp_data 2,042, fab_req_addr 416, ...)
        and 536 to output ports (pc_req_data 410, pc_req_addr 70, ...)

The data paths already carried the tree stage's RVT delay cells (``HB3xp67`` and ``HB2xp67``, 135 ps at the
slow corner and 52 ps at the fast one on ``fab_req_data[1784]``), so that their setup at the slow corner
was below 100 ps on every one of those 6,887 ends.

Attempts
--------

A. Groups balanced again after routing.
In the post-route stage each tap's chain of delay buffers was shortened or lengthened by whole buffers
(16.0 ps slow, 9.5 ps fast each) so that every group's mean came nearest the register-weighted mean at
both corners.
The groups went from 638.7 to 696.0 ps at the slow corner to 657.6 to 679.8 ps, and at the fast one from
449.3 to 482.9 to 454.6 to 472.5 ps (24 buffers out, 1 in).
Extracted again after routing, the registers lay within 655 to 690 ps (slow) and 450 to 475 ps (fast).

B. Delay on the ports' own branches.
Delay cells went after each input's buffers, ahead of each load that missed hold, and ahead of the
buffers that drive each output, in SLVT, while the slow corner's setup through that load allowed; the
tree stage's RVT and LVT delay cells on those chains were moved to SLVT first.
In the repair session 6,685 cells went ahead of 6,488 of 10,313 port loads, and 4,888 loads had no setup
room left for a cell; setup misses rose from 3,392 to 5,589 ends and hold misses fell only from 4,826 to
4,733.

C. A faster trunk.
The trunk's non-default rule at twice the width had been routed at the default width throughout (every
segment ``TAPER``): M6 and M7 allow only the widths of their width table (0.032, 0.16, 0.288 um and up).
With 0.16 um on both, the trunk was routed wide, but the groups arrived later (696.3 to 748.9 ps at the
slow corner after routing, against 638.7 to 696.0), since the trunk's inverters now drive the wider
wires' capacitance.

.. list-table::
   :header-rows: 1

   * - build
     - setup, slow (ps)
     - hold, slow (ps)
     - hold, fast (ps)
     - source
   * - run 016 as built
     - -32.3 (568 ends, -4.2 ns)
     - -58.4
     - -65.9 (6,885 ends)
     - sign-off probe, run 017
   * - A with B's first form (no change of cell flavour)
     - -28.2 (1,989 ends, -14.4 ns)
     - -64.0 (87 ends)
     - -65.1 (5,653 ends)
     - sign-off probe (``--only slack``)
   * - C with A and B
     - -51.4 (TNS -38.5 ns)
     - -60.4
     - -60.0
     - the flow's routed timing

What limits it
--------------

With the budgets counted from the mean and a 670 ps tree, the window of a port path is about
125 to 220 ps at the slow corner before the fast corner's hold is counted, and the delay cells cannot
buy the fast corner's 100 ps inside it.
A shorter tree is the remaining lever: 100 ps less latency gives back about 19 ps at each end of the
window.
Of the tree's latency, 228 ps (slow) and 155 ps (fast) lie inside the partition, and the top's trunk and
H-tree take about 400 ps; the trunk's stages (INVx11 every 100 um) are near the optimum for default-width
M6 and M7.
The misses stand in ``signoff/pending`` under ``slack/mce_top/*`` with these figures.
