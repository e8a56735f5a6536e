Joinery-MCE integration notes
=============================

The block ``mce_top`` is a hard macro of 976.21 x 332.64 um that holds eight placed copies of the partition ``mce_channel`` in one row, with the link slices in a strip above and below them and the shared control in a column at the west end.
Fabric pins stand on the north edge above their channel's partition and controller pins on the south edge below it.
The core clock pin ``clk`` stands on the south edge at x = 509.1 um, the centre of the 12 um channel between partitions 3 and 4, and its root multiplexer ``u_core_clock_mux`` is placed beside it.
The AHB-Lite, TAP, test and reset pins, ``hclk``, ``tck`` and ``test_clk`` stand on the west edge.
Signals use M1 to M7, and M8 and M9 carry power only.
The ports, registers and reset behaviour are specified in the interface document, and the floorplan, power grid, clock tree and test structures in the specification.

Both levels pass sign-off, the top on run 033 and the partition on run 027. The flat timing of the top with its partitions passes across the partition boundary and misses at the top's own outputs (run 033), where it counts the budgets from a partition register and not from the top's registers as sign-off does.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the flow's final stage (``6_final``, which at the top follows the second round of post-route repair, ``5_4_eco``) and copies it into ``build/handoff/LEVEL/``, where LEVEL is ``mce_channel`` or ``mce_top``.
``build/handoff/MANIFEST.json`` names each file with its sha256, level, view, corner or mode, the stage that it comes from, the script that wrote it and the commit of the checkout that built it.
The target fails if any view is missing or empty.
Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/LEVEL/``
     - view
   * - ``LEVEL.gds``
     - layout with fill; the top's holds the partition's layout, and the memories stay empty cells because the kit has no layout for them
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own from constraints without driving cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics; the kit has one set of extraction rules, so the three files hold the same values
   * - ``LEVEL.v``
     - routed netlist without fill, decap and tap cells
   * - ``LEVEL_physical.v``
     - routed netlist with every cell and the ``VDD`` and ``VSS`` connections
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_bist.sdc``
     - constraints of each mode as read on the routed layout, with the port budgets resolved to a reference register
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database and DEF
   * - ``scan_chains.txt``
     - chain list, written by ``scripts/chain_list.py`` from the routed netlist
   * - ``clock_insertion_slow.txt`` and the same with ``typical`` and ``fast``
     - clock arrival at the registers and at every macro and partition clock pin, written by ``flow/handoff_clocks.tcl``

The source constraints stand in ``sdc/LEVEL/MODE.sdc`` and source ``/opt/signoff/sdc.tcl`` for their port budgets, so the resolved files above are the ones to read without that helper.
The memories' Liberty is typical only (0.7 V, 25 C) and serves every corner.
Timing derates the memories by 10% (0.90 early, 1.10 late) in place of slow and fast views, so every figure through a memory is an estimate, and so are the partition's views, which carry those paths.
The kit gives no simulation model of ``fakeram7_64x256``, and ``tb/models/fakeram7_64x256.sv`` stands in for it in every simulation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - frequency
     - root multiplexer
     - drives
   * - ``clk``
     - south, x = 509.1 um
     - 1.4 GHz
     - ``u_core_clock_mux``, beside the pin; ``test_clk`` while ``test_mode`` and ``scan_en`` are both 1
     - partitions, link slices, idle controller, settings, BIST engines
   * - ``hclk``
     - west
     - 500 MHz
     - ``u_clock_reset.u_ahb_clock_mux``; ``test_clk`` while ``test_mode`` is 1
     - AHB-Lite registers
   * - ``tck``
     - west
     - 50 MHz at most
     - ``u_clock_reset.u_tap_clock_mux``; ``test_clk`` while ``test_mode`` is 1
     - TAP, BIST control and result registers
   * - ``test_clk``
     - west
     - 100 MHz
     - none
     - every root in the scan modes

``clk``, ``hclk`` and ``tck`` are asynchronous to each other.
Every synchronizer between them lies in ``u_clock_reset``.
The root multiplexers have no glitch protection, so the tester stops every clock while ``test_mode`` or ``scan_en`` changes.
Behind the core root each channel has three clock gates: the partition's root gate ``u_root_gate`` at its ``clk`` pin and the north and south slice gates in ``u_idle_controller``.

Insertion delay is the arrival of a clock's rising edge at the registers, counted from the pin and taken midway between the early and late arrival, as the port budgets count it.
``make handoff`` reads it on the routed layout and parasitics in the functional mode at each corner and writes ``build/handoff/LEVEL/clock_insertion_CORNER.txt``.
A partition's registers are not in the top's own count, so their insertion is the arrival at the partition's ``clk`` pin (``macro_pin`` lines of the top's report) plus the partition's own (its ``registers`` line).
The figures below are those of run 020's layout, as run 024 read them, and change with every new layout, for which ``make handoff`` writes the reports again.

.. list-table:: Insertion delay in ps, run 020's layout (run 024), from ``clock_insertion_slow.txt``, ``_typical`` and ``_fast``
   :header-rows: 1

   * - clock and registers
     - slow, mean (earliest to latest)
     - typical
     - fast
   * - ``clk``, the top's 15,852 registers
     - 666.2 (435.4 to 697.2)
     - 529.9 (352.5 to 550.8)
     - 461.6 (312.3 to 475.7)
   * - ``clk`` at the eight partition pins
     - 434.5 to 458.5
     - 351.6 to 370.9
     - 311.3 to 328.3
   * - ``clk`` inside a partition, from its pin (17,221 registers)
     - 248.0 (237.1 to 260.8)
     - 191.8 (182.9 to 202.7)
     - 162.7 (155.0 to 174.0)
   * - ``hclk``, 123 registers
     - 790.2 (788.1 to 791.6)
     - 591.4 (589.2 to 593.0)
     - 480.0 (477.7 to 481.8)
   * - ``tck``, 126 registers
     - 786.5 (772.4 to 807.4)
     - 613.4 (599.5 to 634.6)
     - 519.0 (504.7 to 540.3)

The earliest ``clk`` registers of the top are the root gates' enable registers, which are clocked from the partition pins' own leaves.
Sign-off extracts its own parasitics; on run 033's layout its session reads a mean ``clk`` arrival of 501.6 ps at the slow corner and 353.6 ps at the fast one.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin.
An input is assumed to change no earlier than the minimum delay and to settle no later than the maximum delay after the edge at that mean arrival.
An output is assumed to be needed by the receiver the maximum delay before the next such edge, and to be held by it for the minimum delay after the edge.
The chip therefore drives each clock pin early by the block's insertion delay, so that its own registers at the links see the edge together with the block's, and the budgets hold at every corner.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - minimum and maximum delay outside, in and out
   * - ``fab_*``
     - ``clk``
     - 0 and 320 ps; inputs held still in shift
   * - ``pc_*``
     - ``clk``
     - 0 and 285 ps; inputs held still in shift
   * - AHB-Lite (``h*``, ``hresetn`` included)
     - ``hclk``; ``test_clk`` in shift and capture
     - 0 and 1.0 ns; 0 and 2.5 ns in shift and capture
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``; ``test_clk`` in shift and capture
     - 0 and 8 ns; 0 and 2.5 ns in shift and capture
   * - ``scan_in``, ``scan_out``
     - ``test_clk``
     - 0 and 2.5 ns in shift; ``scan_out`` is read outside shift only with every clock stopped
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - taken at the clock edge, at most 714 ps from the pin to the first flop, no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - held by case analysis in every timed mode; changed only with every clock stopped

Sign-off holds the port registers of both levels within 35.7 ps (5% of the period) of the mean arrival, and the top's lie within 16.7 ps at the slow corner and 29.2 ps at the fast one (run 033).
Inside the block a partition's ports have 200 ps in and out, from the partition's own mean arrival.
The constraints take ``test_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` as tied low in the functional and BIST modes, so a chip that leaves them open is not covered by the block's timing.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind at the pin
     - minimum length
     - clears
   * - ``rst_n``
     - asynchronous, synchronized inside to ``clk``
     - 64 ``clk`` and 4 ``hclk`` cycles, both clocks running
     - partitions, slices, settings, counters, idle controller, BIST engines
   * - ``hresetn``
     - synchronous to ``hclk``, released on an ``hclk`` edge
     - 2 ``hclk`` cycles
     - the AHB-Lite side of the registers
   * - ``trst_n``
     - asynchronous
     - 1 ns, with ``tck`` running or stopped
     - TAP, IR, ``BIST_CTRL``

The three resets may be asserted and released in any order, and each may be asserted alone.
At power-up the chip asserts all three, starts ``clk`` and ``hclk``, and holds ``rst_n`` for at least its minimum length.
The chip's fabric and controller link logic must be reset with ``rst_n``, because the block's reset cancels every transfer and a beat from before the reset must not arrive after it.
After ``rst_n`` is released the partitions leave reset 5 to 12 ``clk`` edges later, clear their tag arrays for 256 cycles, and then take requests, which their ready signals show.
AHB-Lite accesses end with ERROR until the AHB-Lite side sees the core out of reset, about 2 ``hclk`` cycles after that.
Software then writes ``META_BASE``, prepares each region, enables compression in ``CTRL`` and sets ``IDLE``, as the interface document's Metadata region section describes.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switches and no retention.
A partition's supply pins are its M6 straps (0.288 um wide at a 5.4 um pitch).
The top's M8 and M9 meshes (1.6 um straps at a 5.4 um pitch) carry power only, and its supply pins are on M9.

Bumps stand on a 50 um pitch over the whole block, 16 um wide, with ``VDD`` and ``VSS`` alternating in both directions and ``VDD`` on the south-west bump at (25, 25) um from the die's south-west corner.
The outline holds 20 columns and 7 rows of them, 70 bumps of each rail, and each bump feeds the M9 straps under its pad.
``signoff/mce_top.bumps.toml`` lists them as sign-off's supply points, made from the floorplan by ``make power-sources``.

.. list-table::
   :header-rows: 1

   * - case
     - power
     - current at 0.7 V
     - source
   * - sustained full-rate workload, whole block
     - 517.3 mW
     - 739 mA
     - sign-off's power check at the typical corner on the workload run's activity: 59.2 mW a partition (run 021, of which 32.0 mW in its five memories) and 43.7 mW in the top's own cells (run 022)
   * - workload, standard cells only
     - 267.2 mW
     - 382 mA
     - ``make check-idle-power``, typical corner, sign-off's extraction, on run 033's netlists
   * - idle with ``clk`` running and gating enabled, standard cells only
     - 16.8 mW
     - 24 mA
     - the same run; 6.3% of the workload's standard-cell power, against a limit of 15%

The idle figure leaves out the memories, whose Liberty gives no figure for a macro that is not accessed beyond its leakage.
No peak or transient current has been computed.

Static drop is budgeted at 3% a rail at 1.25 times the workload, which is 2.4% at the workload, because drop scales with current.
The top takes 1.9% and a partition 0.5%, and the two add, since a partition's grid hangs under the top's.
Both figures count from ideal sources at the bumps, so the package and everything above the bumps come on top of them in the chip's own budget.

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - run
   * - top, share 1.9%
     - 1.17%
     - 1.30%
     - 022
   * - partition, share 0.5%
     - 0.43%
     - 0.41%
     - 021
   * - sum, limit 2.4%
     - 1.60%
     - 1.71%
     - ``make check-ir-drop`` on both runs' reports

Test access
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks given
   * - func
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
   * - shift
     - 1
     - 1
     - ``test_clk`` at 100 MHz at every root
   * - capture
     - 1
     - 0
     - ``clk`` at 1.4 GHz at the core root, ``test_clk`` at the ``hclk`` and ``tck`` roots
   * - bist
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``, with ``BIST_CTRL`` written through the TAP

The tester changes ``test_mode`` and ``scan_en`` only with every clock stopped and gives the next edge no sooner than one ``test_clk`` period later.
In shift it drives ``scan_in`` and strobes ``scan_out`` a quarter of the ``test_clk`` period (2.5 ns) from the edge, and holds the link inputs (``fab_req_*``, ``fab_rsp_ready``, ``pc_rsp_*``, ``pc_req_ready``) still, since every flop then takes its scan input and the link is not in use.
The shift constraints make the ``D`` pins of the top's scan flops false paths for the same reason, so a chip-level shift analysis that keeps them will report hold on functional paths that shift never samples.
``scan_en`` opens every clock gate and ``test_mode`` holds ``trst_n`` inactive, so every flop shifts.

The block has 218 chains.
Chains 0 to 191 are the partitions' own, which run straight from the top's ports through the partitions, so channel ``c`` owns ``scan_in[24*c +: 24]`` and ``scan_out[24*c +: 24]``.
Chains 192 to 217 are the top's.
Every chain ends in a lockup latch, and one stands wherever a chain passes between ``clk``, ``hclk`` and ``tck``.
``build/handoff/LEVEL/scan_chains.txt`` lists each chain's cells in shift order with each cell's clock, active edge, polarity and nearest clock gate, the top's through its partitions, and ``make check-scan`` flushes a pattern through every chain of the routed netlists and expects each chain to return it exactly as its list gives.

The table gives the chains of run 020's layout, whose top had 24 chains of its own (192 to 215).
The top now has 26 for its 19,926 flops, stitched as 765 or 766 a chain and 777 on chain 192 with the TAP's 11 (its ``tdo`` flop on the falling edge of ``tck`` first, then ten rising-edge flops) in run 031, so a full load takes 777 ``test_clk`` cycles (7.8 us).

.. list-table:: Chains of run 020's layout, from the hand-off lists (run 024)
   :header-rows: 1

   * - chains
     - flops
     - shift cycles
   * - 0 to 191, the partitions'
     - 717 (128 chains) or 718 (64 chains)
     - as many as flops
   * - 192
     - 680, the TAP's ten flops and a lockup latch ahead of 670
     - 680
   * - 193 to 215
     - 670 or 671
     - as many as flops, except 669 for chain 215, whose falling-edge flop (``u_tap.tdo``) passes its bit on in the same cycle

In that layout a full load or unload takes 718 ``test_clk`` cycles, 7.2 us at 100 MHz.
Capture runs at speed: the tester gives ``clk`` pulses at 1.4 GHz with ``scan_en`` low, while the ``hclk`` and ``tck`` roots stay on ``test_clk``.

The memories are tested by the BIST engines, not by scan.
The tester runs BIST with ``clk`` at 1.4 GHz, ``rst_n`` released, no traffic and ``tck`` at up to 50 MHz, through the TAP sequence in the interface document's Running the test section.
The test itself takes 2,560 ``clk`` cycles (1.83 us) in every partition at once, and the third 48-bit status scan after the start is the first to find every done bit set.
``BIST_STATUS`` then gives one fail bit for each of the 40 macros.

Idle behaviour
--------------

With ``IDLE[0]`` set, a channel that has had no request, response, held beat, busy partition or pending flush for ``IDLE[15:8] + 1`` consecutive cycles has its clock closed at the partition's root gate and at both slice gates.
The first edge suppressed is the one that ends the fifth cycle after the last of those cycles, and the interface document's Idle clock gating section gives the sequence cycle by cycle.
``IDLE`` resets to 0x00001000 (gating off, ``IDLE[15:8]`` = 16), so no clock closes until software enables it.
A closed channel holds ``fab_req_ready`` and ``pc_rsp_ready`` low and offers nothing on ``fab_rsp`` and ``pc_req``.
A rising ``fab_req_valid`` or ``pc_rsp_valid`` at a closed channel in cycle ``t`` runs its clock again from the edge that ends cycle ``t+5``, and its first beat moves at the end of cycle ``t+6``, six cycles after the valid.
The partner must hold valid and its payload meanwhile, as the handshake requires anyway.
A write to the channel's ``FLUSH`` bit wakes it the same way, and clearing ``IDLE[0]`` wakes every channel.
``STATUS[15:8]`` shows which channels' clocks run.
Every gate stays open while its channel is in reset or BIST, and ``scan_en`` opens them all.

Open items
----------

``signoff/pending`` lists every miss of the last runs with its figure.
Sign-off's whole run of the top on run 033's layout ends SIGNOFF PASS, and the partition has no open item.
The row that remains is the project's flat timing.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - flat timing of the top with its partitions, at the top's own outputs
     - setup -17.6 ps on ``fab_rsp_data`` (slow corner), hold -13.9 ps on ``pc_req_data`` (fast corner, shift and capture) (run 033)
     - the outputs' budgets count from the register nearest the mean arrival over every register of the flat design, a partition register 79 ps before the top's slice registers at the slow corner; sign-off counts them from the top's own registers and meets setup by 27.4 ps and hold by 1.9 ps at the least, and paths across the partition boundary pass in the flat timing

An integrator whose timing takes the reference register from the flat design reads the same figures.
The block is released only on a layout that passes sign-off.
