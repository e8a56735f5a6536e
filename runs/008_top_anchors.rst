Top placement with anchored strip logic
=======================================

After the strip split (run 007) the worst functional paths still ran between the strips.
Global placement had left some of the idle controller's registers in the wrong place, for example
``north_reset_n_q`` in the west column and ``north_hold_q`` in the south strip, and repair then put
buffers on the crossing wires, which legalization could only move into a strip or the west column,
giving detours of up to 500 um.

Exclusive regions for each channel were tried first and dropped: the placer keeps every cell that is
not a member out of a region, and repair buffers join no group, so the result was -4.5 to -13 ns.
The flow now anchors 1,837 named cells (the north and south parts of the idle controller, the
register-bus stations and the reset stages) in the strip beside their channel after global
placement, holds them while an incremental placement settles the rest, and then releases them
(``flow/mce_top_anchors.tcl``).
Repair prices a wire from strip to strip on M7 alone, since only M7 crosses a partition and no
buffer can stand over one, and wires longer than two partition widths on M4 to M7.
The partitions now stand at one fixed step on the 0.048 um grid, which gives 11.96 um channels
where rounding each position alone gave 12.012 um.

The 76 wires that cross a partition's height are register to register, 293 to 298 um long, with
+160 ps or more of slack.
The south strip was widened from 16 to 24 um after a trial global route overflowed there:

.. list-table::
   :header-rows: 1

   * - south strip
     - overflow at global route (tracks)
   * - 16 um
     - 3,197
   * - 20 um
     - 2,013, then 1,174 with long wires on M4 to M7
   * - 24 um
     - 314, then 401 with the final placement settings
   * - 28 um
     - 1,103

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - func WNS / TNS (ps)
     - -172.8 / -3,777
     - -30.1 / -38.9
   * - func worst hold before the tree (ps)
     - -6.2
     - +23.1
   * - max-slew violations (func)
     - many, up to 669 ps
     - 0
   * - utilization, partitions included
     - 82.4%
     - 80.2%
   * - die (um)
     - 976.21 x 324.00
     - 976.21 x 332.64

Placed again on the RTL that reports the tag clear as busy (46,697 cells, 16,038 flops; 50,399 cells placed at 80.2%, SLVT 4.0%), the top met the functional mode within 3 ps::

  path:     -3.0 u_channel6/clk scan_out[167] 10
  path:     -1.5 u_ahb_regs.station[6].u_channel_registers.misses_q[0]$_DFF_P_/CLK u_ahb_regs.station[6].u_channel_registers.misses_q[31]$_DFF_P_/D 18

In the first placement of these settings the worst path was the 32-bit status counter ``u_ahb_regs.station[4].raw_line_q`` to
``raw_q[31]`` (16 stages, -30.1 ps), so the counters' carry chains and the partition chain ends sit at the edge either way.
With global-route parasitics WNS falls to about -149 ps, so the south strip's congestion and that
loss are the next work; the global route here was a trial outside the flow's stages.
Not run: the top's clock tree and routing.
