Joinery-MCE integration notes
=============================

The block ``mce_top`` is a hard macro of 976.21 x 332.64 um that holds eight placed copies of the partition ``mce_channel`` in one row, with the link slices in a strip above and below them and the shared control in a column at the west end.
Fabric pins stand on the north edge above their channel's partition, controller pins on the south edge below it, and the AHB-Lite, TAP, test, clock and reset pins on the west edge.
Signals use M1 to M7, and M8 and M9 carry power only.
The ports, registers and reset behaviour are specified in the interface document, and the floorplan, power grid, clock tree and test structures in the specification.

Hand-off views
--------------

``make`` writes every view under ``build/`` (``make BUILD=DIR`` moves it), one folder a level.
The flow runs at present from synthesis to detailed placement at the top, and to the clock tree in the partition, so several views are not built yet.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
     - state
   * - synthesized netlist
     - ``synth-channel``, ``synth-top``
     - ``build/mce_channel/1_synth.v``, ``build/mce_top/1_synth.v`` (with ``mce_channel`` as a black box)
     - built; before scan insertion
   * - placed database and DEF, scan stitched
     - ``place-channel``, ``place-top``
     - ``build/LEVEL/3_place.odb``, ``build/LEVEL/3_place.def``
     - built; no clock tree
   * - partition LEF
     - ``views-channel``
     - ``build/mce_channel/views/mce_channel.lef``
     - built, as an abstract of the placed partition
   * - partition Liberty, slow, typical and fast
     - ``views-channel``
     - ``build/mce_channel/views/mce_channel_slow.lib`` and the same with ``typical`` and ``fast``
     - built from placement with estimated wires and ideal clocks, so its delays are estimates
   * - routed partition views: LEF, Liberty for each corner, netlist, SPEF for each corner
     - ``routed-views-channel``
     - ``build/mce_channel/routed_views/``
     - built, each corner's Liberty in a session of its own from an SDC without driving cells; the top reads these
   * - routed top views: LEF, Liberty and SPEF for each corner, netlist, SDC for each mode
     - ``routed-views-top``
     - ``build/mce_top/routed_views/``
     - built the same way
   * - routed databases, netlists and SPEF
     - ``final-channel``, ``final-top``
     - ``build/LEVEL/6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - built, with fill; the flow stops on a router violation or an unrouted net
   * - GDS
     - ``gds-channel``, ``gds-top``
     - ``build/mce_channel/6_final.gds`` and ``build/mce_top/6_final.gds`` (the partition's layout merged in), where the sign-off configuration expects them
     - built; the memories have no layout in the kit and stay empty cells
   * - SDC per mode
     - none (source files)
     - ``sdc/mce_channel/{func,shift,capture,bist}.sdc`` and ``sdc/mce_top/{func,shift,capture,bist}.sdc``
     - in the repository; ``flow.sdc`` at each level holds every clock at once for the layout stages, and ``views-channel`` writes a copy of the partition's without driving cells to ``build/mce_channel/views/sdc/``
   * - chain lists
     - ``place-channel``, ``place-top``
     - ``build/LEVEL/scan_chains.txt``
     - written by scan stitching: each chain's ports and flop count, then every cell from ``scan_in`` to ``scan_out`` with its lockup latches; chain 192 of the top begins with the TAP's own segment, and chains 0 to 191 of the top run straight through the partitions
   * - routed timing
     - ``routed-timing-channel``, ``routed-timing-top``
     - ``build/LEVEL/reports/6_final_timing_MODE_CORNER.txt``
     - built on extracted parasitics, one mode and corner a session
   * - placed timing
     - ``timing-channel``, ``timing-top``
     - ``build/LEVEL/reports/3_place_timing.txt``
     - built, with estimated wires and ideal clocks
   * - early static drop
     - ``ir-top``
     - ``build/mce_top/reports/2_floorplan_ir.txt``
     - built on the floorplan from planned power figures
   * - pictures
     - ``pictures``
     - ``build/LEVEL/pictures/2_floorplan.png``, ``3_place.png``
     - built

The top's synthesis and layout read the partition's LEF and slow Liberty, so ``make timing-top`` builds the partition first.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - root multiplexer in ``u_clock_reset``
     - drives
   * - ``clk``
     - ``clk``
     - 1.4 GHz
     - ``u_core_clock_mux``, ``test_clk`` while ``test_mode`` and ``scan_en`` are both 1
     - partitions, link slices, idle controller, settings, BIST engines
   * - ``hclk``
     - ``hclk``
     - 500 MHz
     - ``u_ahb_clock_mux``, ``test_clk`` while ``test_mode`` is 1
     - AHB-Lite registers
   * - ``tck``
     - ``tck``
     - 50 MHz
     - ``u_tap_clock_mux``, ``test_clk`` while ``test_mode`` is 1
     - TAP, BIST control and result registers
   * - ``test_clk``
     - ``test_clk``
     - 100 MHz
     - none
     - every root in the scan modes

``clk``, ``hclk`` and ``tck`` are asynchronous to each other, and every crossing between them lies in ``u_clock_reset``.
Behind the core root each channel has three clock gates: the partition's root gate ``u_root_gate`` at its ``clk`` pin, and the north and south slice gates in ``u_idle_controller``.
Every gate takes ``scan_en`` as its test enable and stays open while its channel is in reset or BIST.
The roots' multiplexers have no glitch protection, so the tester stops the clocks while ``test_mode`` or ``scan_en`` changes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks given
     - set by
   * - func
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
     - the pins
   * - shift
     - 1
     - 1
     - ``test_clk`` at 100 MHz
     - the pins
   * - capture
     - 1
     - 0
     - ``clk`` at 1.4 GHz and ``test_clk``
     - the pins
   * - bist
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
     - ``BIST_CTRL[0]`` written through the TAP

In the system ``test_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` must be tied low.
The constraints take these ties as case analysis, so a chip that leaves them open is not covered by the block's timing.

Resets and sequencing
---------------------

.. list-table::
   :header-rows: 1

   * - reset
     - kind at the port
     - minimum length
     - clears
   * - ``rst_n``
     - asynchronous, synchronized inside
     - 64 ``clk`` and 4 ``hclk`` cycles, both clocks running
     - partitions, slices, settings, counters, idle controller, BIST engines
   * - ``hresetn``
     - synchronous to ``hclk``, released on an ``hclk`` edge
     - 2 ``hclk`` cycles
     - the AHB-Lite side of the registers
   * - ``trst_n``
     - asynchronous
     - 1 ns, ``tck`` running or stopped
     - TAP, IR, ``BIST_CTRL``

The three resets may be asserted and released in any order.
At power-up the chip asserts all three, starts ``clk`` and ``hclk``, and holds ``rst_n`` for at least its minimum length.
The chip's fabric and controller link logic must be reset with ``rst_n``, because the block's reset cancels every transfer and a beat from before the reset must not arrive after it.
After ``rst_n`` is released the partitions leave reset 5 to 12 ``clk`` edges later, clear their tag arrays for 256 cycles, and then take requests, which their ready signals show.
Software then writes ``META_BASE``, prepares each region, enables compression in ``CTRL`` and sets ``IDLE``, as the interface document's Metadata region section describes.

BIST through the TAP
--------------------

The tester runs the memory test with ``clk`` at 1.4 GHz, ``rst_n`` released and no traffic.
After a reset the metadata caches are empty, so the tester needs no flush; in a running system software stops traffic and flushes every channel first.

#. Reset the TAP by ``trst_n`` or by five ``tck`` cycles with ``tms`` high.
#. Shift ``0010`` into the IR (``BIST_CTRL``), then shift ``01`` (least significant bit first, so 1 then 0) and pass Update-DR.
#. Shift ``11`` into ``BIST_CTRL`` and pass Update-DR.
#. Shift ``0011`` into the IR (``BIST_STATUS``) and scan its 48 bits until bits ``[7:0]`` are all 1.
#. Read the fail bits: bit ``8 + 5*c + m`` fails macro ``m`` of channel ``c``, where ``m`` is 0 and 1 for the metadata ways, 2 for the tag array, 3 for write staging and 4 for read staging.
#. Shift ``0010`` into the IR and ``00`` into ``BIST_CTRL``.

The longer sequencer takes 2,560 ``clk`` cycles (1.83 us), about 92 ``tck`` cycles at 50 MHz, so the first or second poll normally finds every done bit set.
Every root gate is open during BIST whatever ``IDLE`` holds.
When ``BIST_CTRL`` returns to 00 the functional units leave reset and clear their tag arrays.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - ports at the top
   * - 0 to 191
     - partitions, 24 each
     - channel ``c`` owns ``scan_in[24*c +: 24]`` and ``scan_out[24*c +: 24]``
   * - 192 to 215
     - top
     - ``scan_in[215:192]``, ``scan_out[215:192]``

The chain counts were set from the first synthesis, which gave 16,792 flops in a partition and 15,981 in the top, so 24 chains at each level keep every chain near 700 flops, under the 800 limit.
They are the port widths of ``scan_in`` and ``scan_out`` in the RTL (24 bits in ``mce_channel``, 216 in ``mce_top``), and the flow's ``SCAN_CHAINS`` (24 at each level, in ``flow/mce_channel.mk`` and ``flow/mce_top.mk``) with ``SCAN_FIRST_CHAIN`` (192) agrees with them.
Chain 192 begins with the TAP's ten flops, which stand on it in the RTL.
Every chain ends in a lockup latch, and a chain that passes between clock branches has one at each crossing.

Shift runs at 100 MHz on ``test_clk`` with ``test_mode`` and ``scan_en`` at 1.
The tester drives ``scan_in`` and strobes ``scan_out`` a quarter of the period (2.5 ns) from the ``test_clk`` edge.
Capture runs with ``test_mode`` at 1 and ``scan_en`` at 0, ``clk`` at 1.4 GHz at the core root, and ``test_clk`` at the ``hclk`` and ``tck`` roots.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switches.
A partition's supply pins are its M6 straps (0.288 um wide at a 5.4 um pitch).
The top's M8 and M9 meshes (1.6 um straps at a 5.4 um pitch) carry power only, and its supply pins are on M9.
Bumps stand on a 50 um pitch over the whole block, 16 um wide, with ``VDD`` and ``VSS`` alternating in both directions and ``VDD`` on the south-west bump at (25, 25) um.
On the 976.21 x 332.64 um outline that gives 140 bumps, counted from the die's south-west corner (``signoff/mce_top.bumps.toml``, made by ``make power-sources``).

Static drop is budgeted at 3% a rail at 1.25 times the sustained full-rate workload, 1.9% in the top and 0.5% in a partition.
The early drop estimate spreads 1.5 W/mm\ :sup:`2` over the die at 1.25 times the workload, 593 mW in all, onto the partitions at 74.1 mW each. That density is planned and not yet measured.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, with a ``BUFx4_ASAP7_75t_R`` driving every input.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - clock
     - input and output delay
   * - ``fab_*``
     - top
     - ``clk``
     - 320 ps
   * - ``pc_*``
     - top
     - ``clk``
     - 285 ps
   * - AHB-Lite
     - top
     - ``hclk``, or ``test_clk`` in the scan modes
     - 1.0 ns, 2.5 ns in the scan modes
   * - ``tms``, ``tdi``, ``tdo``
     - top
     - ``tck``, or ``test_clk`` in the scan modes
     - 8 ns, 2.5 ns in the scan modes
   * - ``scan_in``, ``scan_out``
     - top
     - ``test_clk``
     - 2.5 ns in shift
   * - ``rst_n``, ``trst_n``
     - top
     - asynchronous
     - at most 714 ps to the first flop, no hold check
   * - every link and control port
     - partition
     - ``clk``
     - 200 ps
   * - ``scan_in``, ``scan_out``
     - partition
     - ``clk``
     - 3.5 ns in shift (the tester's 2.5 ns and under 1 ns of the top's route), 200 ps in the other modes

Outputs carry 5 fF at the top and 2 fF at a partition.
``test_mode`` and ``scan_en`` are held by case analysis in every timed mode.
Port registers at both levels lie within 30 ps of the mean clock arrival.

Memory models
-------------

The macros' Liberty is typical only (0.7 V, 25 C) and is used at every corner.
Timing derates the macros by 10% (0.90 early and 1.10 late) in place of slow and fast views, so every timing figure through a macro, and the partition's Liberty views, which carry those paths, are estimates.
The kit gives no simulation model of ``fakeram7_64x256``, and the project's own model stands in for it in every simulation.
