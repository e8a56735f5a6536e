Top after the strip split
=========================

The idle controller was split into a north and a south part for each channel, so that the
fabric slices take their block and activity signals from registers in the north strip and the
controller slices from registers in the south strip.
The top was synthesized again (47,089 cells, 16,038 flops) and placed on the views of the
unchanged partition (59,472 cells, 17,216 flops, placed at 57.0%, func WNS -2.2 ps).
Every slice cell now sits in the strip beside its own partition::

  strips: 8960 slice cells north beside
  strips: 0 slice cells north away
  strips: 4912 slice cells south beside
  strips: 0 slice cells south away

The worst functional path fell from -677.5 ps to -172.8 ps.
What remains crosses the partition's height between the two halves of the idle controller, or
leaves the TAP's and registers' clock domains through the scan path::

  path:   -172.8 u_idle_controller.channel[1].north_active_q$_DFF_P_/CLK u_idle_controller.channel[1].remote_active_q$_DFF_P_/D 9
  path:   -149.7 scan_lockup_193_428/CLK u_ahb_regs.hreadyout_q$_DFFE_PP_/SI 22
  path:   -146.1 u_channel7/clk scan_out[187] 21
  path:   -143.9 u_idle_controller.channel[1].north_reset_n_q$_DFF_P_/CLK link[1].u_fab_rsp_slice.spare_valid_q$_DFF_P_/D 9

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - utilization
     - SLVT
     - WNS func (ps)
     - TNS func (ps)
   * - mce_channel
     - 65,363
     - 57.0%
     - 13.5%
     - -2.2
     - -2.2
   * - mce_top
     - 53,292
     - 82.4% (partitions included)
     - 4.4%
     - -172.8
     - -3,777

Not run: clock trees, routing, and any mode but the functional one at the slow corner.
