Top timing rework: clock tree, link slice, port buffers and post-route repair
============================================================================

Run 013 left the routed top with setup -36.2 ps and hold -141.3 ps at the slow corner, hold -97.8 ps at
the fast one and shift hold -322.4 ps.
Its reports gave three causes, and this run (commit 8318db8's flow and RTL, built from synthesis on the
partition of run 012, 8 threads) takes each of them on.

Causes and fixes
----------------

Gated branches.
Synthesis inferred 1,309 clock gates at the top behind the 16 idle gates, and the tree builder does not
balance a gated branch against free registers of the same tap, so registers behind one or two gates
arrived 50 to 90 ps (hclk up to 200 ps) after the free ones, and 4,659 of 10,376 port registers lay
outside the 30 ps window at the slow corner.
The top now infers no gates, and a tap that drives both a gate and free registers gets a driver for each
side, which the group balancing lines up::

  cts: widest spread under one tap 25.2 ps (root_2 at slow)
  cts: 13920 port registers at slow against the mean 647.8 ps: worst +28.2 ps (...), 0 outside 30 ps
  cts: 13920 port registers at fast against the mean 424.8 ps: worst +13.1 ps (...), 0 outside 30 ps

Ready fan-out.
The old slice loaded its main entry on the outgoing ready, so each ``pc_req_ready`` and ``fab_rsp_ready``
port reached 174 to 265 enables.
Their hold (about 100 ps against the mean-referenced budget) and their setup could not both be met: after
global route 1,079 hold ends were below 0 at the slow corner, all from those two port groups, and a hold
repair with no buffer limit still left them at -57 ps while setup fell to -11.9 ps.
The slice now keeps its two entries under write and read pointers, and the link's valid and ready reach
only its six handshake flops (RTL change 0cc30ec).
On the same flow the slow corner's hold ends after global route fell from 1,079 to 56.

Shift roots.
The hclk and tck roots had been balanced against the core tree at the fast corner alone, which left the
core groups 100 to 119 ps behind them at the slow corner.
They are now balanced on the mean of both corners, and shift hold is repaired with the functional mode
loaded as a second scene, so that the delay cells keep to the one-period bound of the crossing words.

Ports and repair.
Sign-off's electrical check had found 705 top ports that met logic with no buffer and 41 pins over the
320 ps slew limit, most on scan inputs whose first buffer stood 170 um from the pin.
Every top port now gets a buffer beside it, and a post-route stage (``5_3_eco``) repairs slew, capacitance,
hold where setup allows it and setup on the extracted layout.
With a buffer at every port, global route left one vertical edge in the south strip one track over
capacity after 100 and after 250 rounds; the detailed router is left that track and ended with none.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 flow (commit 3842307)
     - this run
   * - synthesized cells, flops, clock gates
     - 46,697, 16,038, 1,325
     - 58,948, 16,102, 16
   * - placed utilization, north and south strips
     - 80.2%, 40.3%, 18.4%
     - 80.7%, 49.2%, 21.4%
   * - register latency, mean slow / fast
     - 656 / 432 ps
     - 648 / 425 ps
   * - hold buffers
     - about 15,800
     - 17,307
   * - global route overflow, router violations
     - 0, 0
     - 1 edge, 0
   * - SLVT share (routed)
     - 5.4%
     - 4.0%
   * - stage times (8 threads, shared machine)
     - tree 524 s, global route 323 s, route 1,377 s
     - tree 291 s, global route 305 s, route 1,043 s, repair 669 s

Routed timing, extracted, one corner a session (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (TNS)
     - hold slow
     - setup fast
     - hold fast
   * - func, bist, before
     - -36.2 (-32.2 ns)
     - -141.3
     - +130.6
     - -97.8
   * - func, bist, now
     - -28.2 (-20.5 ns)
     - -56.2
     - +145.1
     - -65.5
   * - capture, now
     - -28.2 (-21.7 ns)
     - -57.6
     - +144.3
     - -66.3
   * - shift, before
     - +544.4
     - -322.4
     - +693.9
     - -164.2
   * - shift, now
     - +568.4
     - -57.2
     - +681.0
     - -64.1

What is left
------------

The top still misses timing in every mode.
The worst setup paths are link outputs (``fab_rsp_data``) whose output hold took 80 to 90 ps of delay
cells, launched by registers that routing left about 40 ps after the mean arrival.
The worst hold paths are link inputs into the slices' handshake flops (``fab_req_valid`` into
``in_ready_q``), whose registers routing left up to 50 ps after the mean.
With 5% derates on a 650 ps tree and no common-path credit on a referenced input delay, every port end
needs about 65 ps of hold delay at the slow corner before any skew, and the post-route repair left 7,476
of 8,301 hold ends alone because their setup slack could not carry the delay cells.
A repair session with both corners loaded also picks another reference register for the port budgets than
sign-off does with one corner, so its figures differ from the one-corner reports by up to 27 ps.
The register latency itself (the partition's 228 ps insertion delay behind a 420 ps trunk and H-tree)
sets the size of that hold demand, and shortening it is the next step.
In shift, the crossing words of the clock and reset unit stay up to 27 ps short at the fast corner, the
remainder of a 48 ps gap between the roots and the core tree that no single delay cell tracks across
corners.
Every miss stands in ``signoff/pending``.

Own checks on this build
------------------------

``make checks`` ran on the routed netlists and the flow's parasitics of this build (the top's whole
sign-off run had not ended, so the netlists, parasitics and layouts were named on make's command line):

.. code-block:: text

  PASS reset_x mce_channel netlist: 0 of 15 control outputs unknown over 600 cycles after reset
  PASS reset_x mce_top netlist: 0 of 10 control outputs unknown over 800 cycles after reset
  PASS scan_shift mce_top: 216 of 216 chains returned the pattern, lengths 670 to 718, 153830 flops
  PASS bist_march netlist: clean run: 40 macros, fail 0000000000; fault in channel 5 macro 2 (u_tag): fail 0008000000
  PASS slvt_share mce_top: 4.0% SLVT (3555 of 89875 cells), limit 32%
  floorplan check of mce_top: 6 items passed, 0 failed
  PASS clock_slew mce_top: no mode sets set_max_transition -clock_path; worst clock slew 118.8 ps
  FAIL flat_timing: worst setup -37.0 ps, worst hold -54.8 ps over 4 modes at 2 corners, 8 partition copies
  PASS idle_power: idle 17.031 mW against workload 256.832 mW of standard cells is 6.6% (limit 15%)

Flat timing misses only at the top's own port ends; across the partition boundary setup is +26.9 ps and
hold +1.5 ps at the least (shift, fast corner), where run 014 missed by 12.1 and 9.1 ps.
The drop sum waits for the top's sign-off report; the partition's ``ir`` on this build gives 0.43%.
A clean clone of commit 244d44c built the same top (identical ``6_final.def``) in CI's flow step
(3,515 s beside the other steps), and its equivalence step proved both routed netlists and found the
one-gate case different.
