Top routed to GDS
=================

The top was placed on the routed partition's views, given a clock tree, routed and merged with
the partition's layout (``make routed-timing-top gds-top``), on the RTL of commit 00d3ed0.
It routed with no violation and no unrouted net, but timing is not closed.

The routed partition's view carries its clock insertion into every output arc, so the partition's
``clk`` pins must be driven early by the partition's mean register arrival, measured on the routed
partition with its parasitics: 236 ps at the slow corner and 160 ps at the fast one.
The clock tree stage builds a trunk of 29 ``BUFx12f`` buffers from the core root multiplexer
along the south strip to the centre, then equal binary legs to the eight ``clk`` pins, on double
width and double spacing; the register tree of the top's own flops is built by the tool.
Three delay buffers ahead of the register tree put the partition pins at the registers' mean less
236 ps to within +0.7 ps at the slow corner, which leaves them 30 ps early at the fast one;
balancing at the fast corner instead put the slow corner 64 ps late and hold at -117.8 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree, clk register tree
     - 921 buffers, latency 661 to 706 ps, skew 44 ps, registers 133 ps apart with derates
   * - clock tree, hclk and tck
     - 12 buffers with 11 ps of skew, 54 buffers with 15 ps
   * - clock tree, after repair
     - hold -93.0 ps with 11,168 hold buffers, utilization 80.7%
   * - global route, 0.25 reserve on every layer
     - 1,203 tracks over on 1,178 edges (M6 640, M4 341), all in the south strip at y 12 to 24 um, mostly on repair and hold buffer nets
   * - global route, reserves M2 and M3 0.05, M4 and M6 0
     - 66 edges over (M3 54, M2 12); setup -298.5 ps and hold -119.4 ps on the estimate
   * - detailed route
     - 39,452 violations after the first pass, 0 at the end (1,057 s); 791,180 um of wire
   * - final
     - 0 violations, 0 unrouted nets, 65,640 cells
   * - func, slow, extracted
     - setup -75.4 ps (TNS -36.9 ns), hold -127.5 ps
   * - func, fast, extracted
     - setup +125.2 ps, hold -93.0 ps

Hold repair at global route was dropped at the top: with a 15 ps margin it added another 14,192
buffers, took setup to -299.7 ps and still overflowed.
The worst setup paths are the idle controller's closing (``closed_q`` to ``north_block_q``), the
register-bus stations, and the root enable and ``bist_mode`` paths into ``u_channel4`` and
``u_channel5``; the worst hold paths all start at the ``pc_rsp_data`` inputs.
Twenty pins exceed the 320 ps slew limit (worst 409 ps).

The cause is the register tree's latency: with 5% OCV on about 700 ps, and no common clock path
between the port registers and the mean-arrival reference, most input port registers and
partition output paths miss hold by about 90 ps, and the hold buffers fill the south strip.
The fix is the plan's low-latency tree, an H-tree on M7 to local taps for each channel with the
tool building only below the taps, which should about halve the latency.
Both misses stand in ``signoff/pending``.

A rebuild of the same flow from a clean checkout (commit 46c4728, with the chain-end bound of
commit 3e744c0, since withdrawn) ended detailed routing with 1,371 violations left in the south strip, so the top's
routing is not yet repeatable and CI stops at its placement.

The routed figures above were read with a bound of four core periods on the chain ends outside
shift, which the locked limits do not allow (at most 714 ps); the bound is back at one period.
At placement the far partitions' chain ends then miss it by up to 208 ps, because the routed
partition's view carries its 236 ps of clock insertion into the arc, which the top's tree takes
back by driving the partitions' clk pins early.

Not run: the shift, capture and bist modes at the top, sign-off on the top's layout, and flat
timing.
The clock tree stage's shift hold round reports no figure, since the functional mode's case
analysis on ``test_clk`` stays loaded when the shift constraints are read on top.
