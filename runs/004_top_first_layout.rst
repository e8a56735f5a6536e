Top floorplan, drop and placement
=================================

The top was laid out around eight copies of the placed partition's abstract (105.73 x 291.60 um).
Its outline follows from the partition: a 2.16 um margin, the 30 um west column, a 12 um channel,
eight partitions with 12 um channels between them, and a 2.16 um margin from west to east; a margin,
the 16 um controller strip, the partitions, the 12 um fabric strip and a margin from south to north.
The die is 976.21 x 324.00 um (3.01 to 1) and the core 971.89 x 319.68 um.
The channels hold no rows, so nothing is placed there, and rows in the strips run the full width.

Early static drop
-----------------

The grid has M1 and M2 rails in the strips and the west column, M7 straps (0.544 um, pairs every
10.8 um) over the whole block landing on the partitions' M6 supply pins, and M8 and M9 meshes for
power alone (1.6 um straps, pairs every 5.4 um).
Bumps stand on a 50 um checkerboard, VDD and VSS alternating (60 of each), as 16 um sources.
M8 and M9 were given 0.01 kOhm/um (0.4 Ohm a square), as sign-off takes them.
The load is the plan's 1.5 W/mm2 over the whole die at 1.25 times the workload (593 mW), put on the
partitions because the top's own cells are not placed at the floorplan::

  ir: 1.500 W/mm2 over 976.2 x 324.0 um at 1.25 times the workload: 593.0 mW, 74.1 mW for each of 8 partitions (78% of the area)

The worst drop is 5.48 mV on VDD and 5.45 mV on VSS, 0.78% of 0.7 V on each rail
(``tools/logs/004_ir_early.txt``).

So the top's share of 1.9% holds with a margin of more than two to one.
An earlier run, before the partitions were found by their master, put the power of 1,597
instances on the grid and read 0.41%; that figure is void.
The load is an estimate by area, not the workload's own power, and the partitions' own drop
(budget 0.5%) was not run.

Placement
---------

.. list-table::
   :header-rows: 1

   * - placement density
     - slice cells beside their partition
     - WNS func (ps)
     - TNS func (ps)
   * - 0.60
     - 12,643 of 13,872
     - -379.7
     - -104,028
   * - 0.80
     - 13,866 of 13,872
     - -650.4
     - -19,725

At 0.6 the fabric slices spilled out of the 12 um north strip.
At 0.8 they stay beside their partitions, and what is left are paths that cross between the strips
over a partition, about 300 um on M7 with no place for a buffer on the way::

  path:   -650.4 u_channel6/clk link[6].u_fab_rsp_slice.in_ready_q$_DFF_P_/D 9
  path:   -304.9 u_channel7/clk clockgate$_1195/ENA 14
  path:   -297.6 u_channel7/clk u_idle_controller.channel[7].idle_count_q[4]$_DFFE_PP_/D 14
  path:   -275.1 link[6].u_fab_rsp_slice.in_ready_q$_DFF_P_/CLK u_channel6/fab_rsp_ready 4

The fabric slice's ready takes the channel's block signal from the idle controller, which stands in
the south strip, and the idle counters take the partition's fabric handshake from the north edge.
Each such path crosses the partition twice within the cycle.
These need the RTL's help (a registered block or busy copy beside each slice) or the fabric handshake
mirrored onto a south pin of the partition.

A third path is in the constraints rather than the layout: ``hresetn`` has the AHB-Lite input
delay of 1,000 ps and also meets the 714 ps bound towards the clk synchronizer, so it fails by
315 ps with no cell on the way::

  path:   -314.9 hresetn u_clock_reset.u_ahb_reset_sync.stage[0]$_DFF_P_/D 0

A second design repair after the timing repair, with wires limited to 150 um, changed nothing
that matters (run 005: -677.5 ps on the same path), since no buffer can stand over a partition or
in a channel.
