Partition clock tree
====================

The supply pins of the lockup latches that scan stitching adds were left unconnected, which the
grid check fails.
Scan stitching, the placement repair and detailed placement now join every supply pin again
after their cell changes, and so does the new clock tree stage.

The partition's clock tree stage (``make cts-channel``, ``flow/cts.tcl``) was then run once on the
latest netlist (59,472 cells, 17,216 flops) with slow and fast corners loaded.
The root gate ``u_root_gate.u_icg`` is placed at the clk pin with its test enable on ``scan_en``.
Clock wires are estimated on M5, and the five macros' clock pins are held out of the tree and
then joined to the nearest leaf buffer of the register tree::

  [INFO CTS-0901]  Latency 269.5 - 286.5 ps, skew 16.9 ps, largest slew at a register 38.2 ps, wire 31828 um
  cts: u_meta_way0.u_macro clock on clknet_leaf_226__017921_, 19.3 um from its driver

After the tree the constraints are read again, so that the port budgets follow it, and setup and
hold are repaired in the functional mode, then hold in the shift mode.

.. list-table::
   :header-rows: 1

   * - point
     - worst setup (ps)
     - TNS (ps)
     - worst hold (ps)
   * - tree built, before repair
     - -31.0
     - -509.8
     - -60.5
   * - functional repair (1,929 hold buffers)
     - +19.5
     - 0
     - +10.0
   * - shift hold repair
     - see below
     -
     - +10.0

Slack is the worst over both corners, on estimated wires.
The shift figures were read in the same session after the functional constraints, so the
functional bound of 714 ps on ``scan_out`` stayed in place under the 3,500 ps shift budget and
the setup figure (-2,947 ps) is void.
Not checked: the port-register window (30 ps of the mean at every corner), each corner on its
own, and global and detailed routing, which were not run.
