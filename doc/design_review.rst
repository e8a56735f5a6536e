Design review
=============

The findings below were raised against the plan before design work, from the requirements and the plan alone, and a second set was raised later from the same two documents.
Each row gives the failing case, its severity, the fix taken into the specification and the RTL, and the test or run that covers it.
Test names are bench runs (``mce_channel_tb`` or ``mce_top_tb`` with their ``+test=`` argument) or make targets.
The results of those tests on the current design stand in the run records in ``runs/`` and, for what is still open, in ``signoff/pending``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A three-burst line of sixteen literals has a 359-bit header, so its first four mantissas end in controller beat 4. If only beat 0 reached the decoder directly and the rest went through staging, the block would take 14 to 17 cycles against 12.
     - serious
     - Every beat of an uncontended read loads the decoder window as it arrives, and read staging serves only reads queued behind a busy decoder. The partition takes 9 cycles at ``LANES = 4`` and 10 at ``LANES = 2``.
     - ``mce_top_tb +test=workload`` (``decode_latency_cycles``); the partition bench's latency check
   * - D2
     - A write and then a read of one line enter the lookup on consecutive cycles. The read sees the way word before the write's merged word is written and returns stale bursts, and a same-set read's LRU update can clear the write's dirty bit.
     - serious
     - A lookup whose set matches an older request between its macro read and macro write takes that request's newer tag and way words. A read hit to the most recently used way writes nothing. Controller commands leave in pipeline order.
     - the Murphi pipeline model; ``mce_channel_tb +test=hazards``
   * - D3
     - Software initializes the metadata region through the compressor, so a line of equal words is stored in one burst and later fills read unwritten memory as codes. A byte-strobed write-back can also land inside a compressed line.
     - serious
     - Requests inside the region, and every request while compression is disabled, bypass the lookup, encoder and decoder as raw four-burst lines. Software writes the region while the cache is empty, and a flush writes back every dirty way word.
     - ``mce_channel_tb +test=region``
   * - D4
     - With one fill outstanding, every 32nd line of a sequential read stream waits a whole fill round trip, so the interval rises to about 5.6 cycles a line.
     - serious
     - The first touch of a group fetches the next group's way word, two fills may be outstanding, matched by order, and staging words are reserved in request order.
     - ``read_line_cycles`` in the workload runs of both benches
   * - D5
     - Sixteen line slots of staging turn over in 64 cycles at four cycles a line, which leaves 52 cycles for the controller, so the interval grows once the controller takes longer.
     - serious
     - Both staging buffers are rings of 64 words allocated by burst count, which cover about 128 cycles. The controller returns its first beat at most 64 cycles after a command.
     - the workload runs; ``mce_channel_tb +test=raw_stream``
   * - D6
     - A two-flop synchronized ``hresetn`` keeps the AHB-Lite registers in reset for the first address phase after release, so the first write is dropped.
     - serious
     - The AHB-Lite side takes ``hresetn`` directly as a synchronous reset, and its synchronized copy serves crossings only. Link slices hold ready low while their partition is in reset.
     - ``mce_top_tb +test=resets`` (an access in the first cycle after each reset)
   * - D7
     - If the ``clk`` copy of a setting follows the ``hclk`` register, ``hresetn`` alone changes the metadata base under traffic; if it only forwards writes, ``rst_n`` alone clears it while AHB-Lite reads back the old value.
     - serious
     - Settings live only in ``clk``-domain registers reset by ``rst_n``, reached through a handshake that holds ``hreadyout`` low. An access during core reset ends with ERROR, and the base changes only while its channel is disabled.
     - ``mce_top_tb +test=resets``; ``mce_top_tb +test=registers``
   * - D8
     - A TAP with a synchronous reset, reset by ``trst_n`` with ``tck`` stopped, powers up in a random state and reaches Test-Logic-Reset two edges late.
     - serious
     - The TAP state, IR and ``BIST_CTRL`` use the kit's asynchronous set and reset flop behind a scan multiplexer, and ``test_mode`` holds ``trst_n`` inactive in the scan modes.
     - ``mce_top_tb +test=tap``; the four-state reset simulation
   * - D9
     - With no requests in BIST the idle controller closes every root gate, a partition gated in reset never leaves it cleanly, shifting loses edges behind the gate's enable register, and BIST started with traffic in flight destroys dirty way words.
     - serious
     - Root and slice gates stay open while reset or ``bist_mode`` is active and take ``scan_en`` as their test enable. BIST holds the functional units in reset, software flushes first, and the tag array is cleared again after BIST.
     - ``mce_top_tb +test=bist``; the netlist BIST simulation; the scan shift simulation
   * - D10
     - A 10 um south strip must carry about 257 east-west wires at its west end on M2, M4 and M6, which is nearly every track left.
     - serious
     - The south strip is 16 um and status uses one shared pipelined bus.
     - the top's global route with no overflow and its congestion map
   * - D11
     - An enable register beside channel 7's clock pin, clocked early by the partition's insertion delay and fed from the west column 700 um away, needs about 757 ps against 714.
     - serious
     - Each channel's idle decision is made and registered beside its partition on the balanced clock, and a second register on the pin's leaf drives the gate, adding one cycle to wake-up.
     - the enable paths in placed and routed timing at the slow corner in every mode; flat timing
   * - D12
     - With VDD and VSS bumps alternating on the 50 um array, each rail's bumps stand 70.7 um apart and the top's drop estimates to 2.4 to 2.9%.
     - serious
     - The top's M8 and M9 carry power only and are sized for 1.9% at that spacing, each bump feeding the straps under its pad. A partition keeps 0.5%.
     - the early static drop run on the top floorplan; sign-off's ``ir`` at both levels
   * - D13
     - The slices alone hold about 13,500 flops, so 18 chains of 800 leave no margin.
     - serious
     - The top had 24 chains, set from the 15,981 flops of the first synthesis (about 670 a chain), and now has 26 for the 19,926 flops of its current synthesis (765 or 766 a chain, run 031). Each partition has 24 chains for its 16,792 flops.
     - the project's chain check on the stitched netlists
   * - D14
     - An 81 x 230 um partition is exactly 56% at synthesis, and taps, hold buffers and scan push it to 58 to 64%.
     - minor
     - The partition is planned at 87 x 240 um and sized again from its first placement.
     - the project's utilization check on the placed partition
   * - D15
     - 5% of 714 ps is 35.7 ps, but sign-off's port-register window on ASAP7 is 30 ps, and the outline had 18 um that no part claimed.
     - minor
     - The window is budgeted at 30 ps and the outline's margins are stated (826 x 272 um).
     - sign-off's ``clocks`` check at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``fab_rsp_ready`` low and read staging full, a read of line X waits in the request queue. A later write to X is sized first and enters the metadata pipeline ahead of the read, which then returns the new data.
     - serious
     - A read waits only for older writes to its line, and a sized write never enters the metadata pipeline ahead of an older read of its line.
     - ``mce_channel_tb +test=hazards``
   * - S2
     - A write beat presented while a partition's root clock is closing meets a suppressed edge and is lost, and the rest of the line is misframed. A flush request sent to a closed partition is missed.
     - serious
     - Handshakes across each clock gate are blocked from the closing decision until the clock runs again, and the channel wakes on a waiting valid, a pending flush or a pending controller response.
     - ``mce_top_tb +test=idle``
   * - S3
     - After ``rst_n`` in mid-traffic the controller still returns responses to reads that the partition has forgotten, and a write cut after two beats continues as a new write.
     - serious
     - The specification requires the fabric and controller link logic to be reset with ``rst_n`` and to cancel every transfer in flight.
     - ``mce_top_tb +test=resets``, with the link models reset by ``rst_n``
   * - S4
     - During BIST the partitions' functional units are in reset but the core reset pipeline is not, so the fabric slices accept writes.
     - serious
     - Each slice holds its ready low while its partition's functional reset, the core reset or ``bist_mode``, is active.
     - ``mce_top_tb +test=bist``

Review of the clock-latency change
----------------------------------

The clock sections of the plan were changed after the top's link ports missed hold at the fast corner and setup at the slow one together on a 686 ps tree (run 022), and the change was reviewed from the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D16
     - With the root at the middle of the south edge and an H-tree from the block's centre, the tree climbs 152 um up the centre channel and comes back down, because the top has no east-west layer over a partition. The longest route is then only 14% shorter than from the west root.
     - serious
     - The tree is rooted at the multiplexer beside the clk pin in the south strip. A binary tree along the south strip drives the partition pins, controller slices, idle registers and west column, and one leg up the channel between partitions 3 and 4 drives a matching tree along the north strip.
     - the tree stage's latency and port-window table at both corners before routing (run 026)
   * - D17
     - The worst port path is 125 to 150 ps short at the slow corner once its fast-corner hold is bought at 1.6 to 2 times the delay, and a 480 ps mean arrival gives back only 83 to 94 ps.
     - serious
     - The latency aim is about 360 to 380 ps from the clk pin. The remaining hold is bought with SLVT delay cells, whose slow-to-fast ratio is the lowest of the kit's cells (``make hold-delay``), and the input ports of the fabric request and controller response slices reach a register with nothing in front of it.
     - the worst port paths of each class at both corners on the trial tree (run 026), then sign-off's slack at the top
   * - D18
     - The middle of the die's south edge (x = 488.1 um) lies over partition 3 among its controller pins, while the gap between channels 3 and 4 is centred at 509.1 um.
     - minor
     - clk and the root multiplexer stand at the centre of the channel between partitions 3 and 4.
     - the project's floorplan check, item ``clock_pin`` (``make floorplan-top-check``)
   * - D19
     - A partition's root gate enable has the 200 ps budget counted from the partition's mean arrival, about 119 ps after the pin at the fast corner, but it is launched beside the pin on the pin's own leaf, so the partition's hold check on it is about 100 ps optimistic.
     - minor
     - The enable's input constraint counts from the clock at the partition's clk pin, and the path stays in the flat timing run.
     - the partition's sign-off slack (run 025) and the project's flat timing check across the boundary
