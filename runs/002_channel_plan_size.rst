Partition at the plan's size
============================

The partition was first laid out at the plan's 87 x 240 um (die 86.94 x 239.76 um, core
84.78 x 235.44 um), with the three 256x64 macros in a column at the north-west (mirrored, pins
east) and the two 64x256 macros at the south-east (pins west).
The cells fit, but only at a density far above the target::

  placed: core 19960.6 um2, cells 64043 (11415.3 um2), flops 16953, taps 71.9 um2, macros 5218.9 um2
  placed: utilization 83.7%
  WNS -89.85 ps under the flow's constraints

Scan insertion grew the cell area from 9,590 to about 11,400 um2, so cells, taps and macros
need 16,700 um2, and a core of 29,800 um2 at 56%.

Keeping the height of 240 um would take the partition to about 127 um and the block to
1,146 x 272 um, which breaks the outline's 3:1.
The partition was therefore resized in both directions, so that the block stays at 3:1 with the
plan's margins, strips and channels: a die of 105.8 x 293.3 um, which snaps to 105.73 x 291.60 um
(core 103.57 x 287.28 um) and a block of 976.2 x 324.0 um.

.. list-table::
   :header-rows: 1

   * - partition die (um)
     - core (um2)
     - placed utilization
     - WNS (ps, flow constraints)
     - block (um)
   * - 86.94 x 239.76
     - 19,961
     - 83.7%
     - -89.8
     - 825.9 x 272.2
   * - 105.73 x 291.60
     - 29,754
     - 56.6%
     - +4.7
     - 976.2 x 324.0
