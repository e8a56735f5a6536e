Top clock tree and repeatable route
===================================

The top of run 011 hung its registers on the tree builder's own tree from the west column, which
reached 661 to 706 ps, and a clean rebuild of its detailed route left 1,371 violations.
This run builds the planned trunk and H-tree with taps under each leaf, and routes the top to GDS
twice from the same global route with the same result.
The partition is the routed one of run 009 (its views frozen for this run); the top's placement is
that of commit 2e00bc5 and its tree and routing the flow of commit 93a0b51.

Tree
----

Two trunks of SLVT ``INVx11`` repeaters leave the root multiplexer, one east along the south strip
and one up the west column and along the north strip, and each ends in a three-level H-tree from
the centre (60 repeaters).
Buffers cost 28.5 ps a stage, and with inverters the leaves arrive about 150 ps earlier.
A first try with legs up the channels made the north groups the latest by about 100 ps, since the
channels hold no rows and a leg there ran 300 um unbuffered.
Under each leaf, taps serve the partition pin with its root-gate enable register, the south slices
and the north slices, and the tree builder makes the local trees (1,343 nets).
The partition's insertion delay is read from its routed netlist and parasitics, one corner a
session: 233.4 ps slow and 158.5 ps fast.
134 delay cells bring the groups within 17 ps of each other at the fast corner.

Balancing the gated nets under each tap as well (a setting, ``CLOCK_LEAF_BALANCE``, left off)
took their spread from 90 to 25 ps with 4,638 delay cells, but global route then missed setup by
60 ps (TNS -276 ns) with one congested edge; why was not found.

Route
-----

A 5% routing reserve on M2 and M3 left 42 congested edges at the via stacks under the M7 straps in
the strips; with none, global route has no overflow.
The router's first call stops at 1,137 violations in the west half of the south strip::

  73,366 52,589 38,021 27,947 22,428 15,367 10,571 8,182 5,120 1,137

and a second call with a 1,500 s budget for new starts ends at none.
Two detailed routes on copies of the same global route, on 6 threads each, gave the same count
after every pass.
The router wrote all 4.8 mm of the 61 trunk nets at default width (DRT-9973), so the double-width
rule did not survive.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - this run
   * - register latency, mean (slow / fast)
     - 661 to 706 ps (slow)
     - 662 / 462 ps; 1% to 99%: 526 to 769 ps slow, 374 to 516 ps fast
   * - hold cells
     - 11,168
     - 15,810 (14,171 HB delay cells)
   * - global route overflow
     - 66 edges left to the router
     - 0
   * - router violations, unrouted nets
     - 0 (1,371 in a rebuild)
     - 0, 0, the same in two runs
   * - wire, vias
     - 791 mm, 774,009
     - 735 mm, 794,501

Routed timing, extracted, one corner a session (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func, bist
     - -44.3 (TNS -48.9 ns)
     - -123.4
     - +134.2
     - -97.8
   * - capture
     - -44.3
     - -124.7
     - +133.4
     - -98.6
   * - shift
     - +647.6
     - -316.4
     - +680.9
     - -177.8

Causes
------

Port budgets count from the registers' mean arrival with a minimum of 0.
With 5% derates on a 460 ps tree at the fast corner and no common-path credit on a referenced input
delay, every port end needs about 45 to 55 ps of hold delay, so hold repair runs out of room before
it runs out of ends.
The setup misses (the ``pc_req`` outputs among them) launch from registers behind clock gates that
arrive about 109 ps after the reference, because gated nets are not balanced against ungated ones.
A shift-only hold repair put HB4 chains on clk-to-tck words and broke their 714 ps bound by 650 ps,
so the shift round now only reports; the shift misses are words that cross from the core tree into
the hclk tree behind its gates.

Chain ends outside shift are now false paths: channel 7's own clk-to-``scan_out`` arc is 472 ps at
the slow corner and the route to the west edge adds about 420 ps, and the bound ignores clock
latency, so no tree could meet it; the tester reads them only in shift.

A sign-off probe (``--only slack,electrical,clocks``) failed slack as above (func setup -29.9 ps at
SS on 4,738 ends, hold -96.5 ps at FF on 10,757) and electrical on 49 SI pins of the slices over
320 ps at SS (worst 508 ps on channel 4's ``pc_req`` slice).
Every miss stands in ``signoff/pending``.
Stage times on 6 threads: tree 233 s, global route 87 s, detailed route 634 s, final 15 s.
