Partition routed to GDS
=======================

The partition was taken through its clock tree, global route, detailed route, fill and the GDS
merge (``make routed-timing-channel gds-channel routed-views-channel``) on the netlist of
commit 00d3ed0 (59,679 cells, 17,216 flops).

Each macro's clock pin now hangs on a leaf buffer of its own beside the macro, fed from whichever
nearby register leaf brings it closest to the registers' mean arrival at both corners; the nearest
leaf had clocked the tag 49 ps early, since the leaves beside the macros mostly drive clock gates::

  cts: u_meta_way0.u_macro clock against the registers' mean: slow +11.4 ps fast +10.4 ps
  cts: u_tag.u_macro clock against the registers' mean: slow +4.5 ps fast +0.9 ps

The first detailed route left three M4 spacing violations where stacked macros abutted (each
macro's ``rd_out[0]`` pin 48 nm from its neighbour's obstruction, against 72 nm), so the macros
now stand 0.288 um apart.
Global route repairs setup and hold (hold with a 15 ps margin, shift hold too) and then routes
again; M6 keeps 15% of its tracks for its straps.
Fill and decap cells go in before detailed routing.
ASAP7's technology has no antenna rules, so the antenna repair finds nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ps)
     - hold, fast (ps)
     - overflow
     - DRC
     - time
     - peak memory
   * - clock tree, repaired
     - +17.3
     - +10.0
     -
     -
     - 134 s
     - 1.6 GB
   * - global route
     - +28.5
     - +10.8
     - 0
     -
     - 51 s
     - 1.7 GB
   * - detailed route
     -
     -
     -
     - 0
     - 32 s
     - 2.1 GB
   * - final, extracted
     - +33.3 (func), +27.8 (bist)
     - +11.1 (func), +9.0 (bist)
     -
     - 0, no unrouted net
     - 19 s
     - 1.3 GB

The final design area is 17,588 um2, 59% of the core, and 15.1% of the cells are SLVT.
The congestion map of the decoder's window (``doc/images/mce_channel_congestion.png``, usage over
capacity summed over M2 to M6, scale 0 to 120%) has no gcell over capacity and a peak of 95%.

Sign-off
--------

A whole ``signoff run`` on an earlier routed build of the same flow (netlist of 17:22, compared
with the RTL of 18:15) was stopped before its verdict.
Its completed checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack, corners, routing, placement, grid, macros, power, parasitics, gatesim, crossings, bench, coverage, size, design
     - pass (slack 72 of 72, hold +9.4 ps at the fast corner)
     -
   * - drc, lvs
     - could not run
     - the configuration named a fixed GDS path instead of the layout's; it now follows the layout
   * - electrical
     - fail
     - three ``scan_en`` pins at 323.6 ps of slew against 320 ps; 29 ports meet logic without a buffer
   * - ir
     - fail
     - 0.66% on VDD and 0.60% on VSS against the partition's 0.5%, at (20.5, 204.3) um beside the north-west macro column, where the tag's clock buffer and repair buffers sit
   * - structure
     - fail
     - ``test_mode`` unread; now allowed with its reason
   * - equiv, rtl
     - fail
     - the synthesized netlist came from older RTL than the one compared, which is the likely cause of both; not checked further
   * - mutants
     - fail
     - 22 of 30 caught, since raised to 26 of 30 by new tests (run 010)

Not run: sign-off on this build, and flat timing with the top.
