Placement timing in the functional mode
=======================================

A newer partition netlist placed at 105.73 x 291.60 um missed by 106 ps under the flow's own
constraints (``sdc/*/flow.sdc``), which leave ``scan_en`` free with a 200 ps input delay so that
shift paths get hold repair after the tree::

  path:   -105.8 scan_en u_decoder.hd1_start_q[2][28]$_DFF_P_/SE 21

The repair's own notes are in ``tools/logs/003_placement_repair.txt``.

The scan enable reaches about 19,500 pins and can't settle in 489 ps, so the repair judged the
target out of reach and stopped early on the functional paths too (func WNS -79 ps).
Sign-off holds ``scan_en`` by case analysis in every mode, so that path never counts.

Global placement and the first setup repair now read the functional mode's constraints
(``func.sdc``), and the repair closes every end that can meet rather than stopping at the worst.
Floorplan, scan stitching and every later stage keep the flow's constraints.

.. list-table::
   :header-rows: 1

   * - placement and repair constraints
     - WNS func (ps)
     - TNS func (ps)
     - WNS flow (ps)
     - SLVT share
   * - flow.sdc
     - -79.3
     - -12,914
     - -105.8
     - 13.6%
   * - func.sdc
     - -4.4
     - -4.5
     - -852.8
     - 12.2%

The flow-mode figure after the change is the unrepaired ``scan_en`` tree alone, which the hold
repair after the tree will also see; it is no functional path.

A later netlist of the completed RTL (58,042 cells) placed with a func WNS of -31.2 ps, within the
target of -36 ps.
Its worst paths are no longer logic but the chain ends: each chain ends in a lockup latch that opens
on the falling edge, and the partition's constraints give ``scan_out`` the 200 ps port budget in the
functional mode::

  path:    -31.2 scan_lockup_23/CLK scan_out[23] 1
  path:    -19.9 scan_lockup_21/CLK scan_out[21] 1
  path:     10.6 u_decoder.header_q[81]$_DFFE_PP_/CLK u_decoder.hd2_nonsame_q[2]$_DFF_P_/D 13

The top bounds its own ``scan_out`` by one core period outside shift, since the chain ends are read
only with the clocks stopped; the partition's constraints could do the same.
