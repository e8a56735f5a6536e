Latest netlists
===============

The RTL kept changing while the flow ran, and every change reran only the stages downstream of it.
The last partition netlist (59,644 cells, 17,216 flops, 24 chains of 717 or 718 flops) placed at
56.8% in the 105.73 x 291.60 um die and met the functional mode::

  placed: core 29754.2 um2, cells 64699 (11563.4 um2), flops 17216, taps 107.0 um2, macros 5218.9 um2
  placed: utilization 56.8%
  path:      0.5 u_decoder.header_q[119]$_DFFE_PP_/CLK u_decoder.hd2_odd_q[2]$_DFF_P_/D 12
  path:      0.7 u_encoder.p4_size_part[0]$_DFFE_PP_/CLK u_encoder.size_bursts[1]$_DFFE_PP_/D 20

The top (46,870 cells, 15,982 flops) placed on the views of that partition missed by 677.5 ps on
the paths that cross a partition between the strips, as described for run 004.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - placed utilization
     - SLVT
     - WNS func (ps)
     - TNS func (ps)
     - stages' time
     - peak memory
   * - mce_channel
     - 59,644
     - 17,216
     - 56.8%
     - 12.4%
     - +0.5
     - 0
     - 1 min 40 s
     - 0.97 GB
   * - mce_top
     - 46,870
     - 15,982
     - 82.4% (partitions included)
     - 6.6%
     - -677.5
     - -65,632
     - 2 min 23 s
     - 1.19 GB

Not run: clock tree, routing, the partitions' own drop and any mode other than the flow's and the
functional one at the slow corner.
