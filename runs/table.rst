Runs
====

Placed timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates
(10% on the memories) and 25 ps of setup uncertainty, with ideal clocks and estimated wires.
WNS and TNS are those of the functional mode (``func.sdc``); hold at placement is before the clock
tree and so no figure for sign-off.
Routed rows (009 and later) give timing on extracted parasitics, setup at the slow corner and hold
at the fast one unless named, with the global route's overflow and the router's violations.
Utilization counts cells, taps and macros over the core.
Runtimes are the sum of the stages on 4 threads unless named.
Run 014 (flat timing of the top of run 013 with its partition) and run 024 (the hand-off views of run 020's layout) have no row; their figures are in their records.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist (cells, flops)
     - die (um)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - SLVT
     - runtime
   * - 001
     - mce_channel
     - 58,781, 16,792
     - none
     - synthesis
     - -148 (estimate)
     -
     -
     -
     -
     -
     - 4.8%
     - 33 s
   * - 001
     - mce_top
     - 50,171, 15,981
     - none
     - synthesis
     - -147 (estimate)
     -
     -
     -
     -
     -
     - 4.6%
     - 17 s
   * - 002
     - mce_channel
     - 59,401, 16,953
     - 86.94 x 239.76
     - placement
     - -89.8 (flow)
     - -24,239 (flow)
     - -7.5
     - not routed
     - not routed
     - 83.7%
     - 13.8%
     - 1 min 5 s
   * - 002
     - mce_channel
     - 59,401, 16,953
     - 105.73 x 291.60
     - placement
     - +4.7 (flow)
     - 0 (flow)
     - -8.5
     - not routed
     - not routed
     - 56.6%
     - 16.4%
     - 1 min 34 s
   * - 003
     - mce_channel
     - 57,147, 16,953
     - 105.73 x 291.60
     - placement
     - -4.4
     - -4.5
     - -9.0
     - not routed
     - not routed
     - 56.1%
     - 12.2%
     - 1 min 37 s
   * - 003
     - mce_channel
     - 58,042, 16,953
     - 105.73 x 291.60
     - placement
     - -31.2
     - -125
     - -8.9
     - not routed
     - not routed
     - 56.4%
     - 14.9%
     - 1 min 50 s
   * - 004
     - mce_top
     - 50,143, 15,981
     - 976.21 x 324.00
     - placement, density 0.6
     - -379.7
     - -104,028
     - 
     - not routed
     - not routed
     - 82.4%
     - 6.2%
     - 2 min 30 s
   * - 004
     - mce_top
     - 50,143, 15,982
     - 976.21 x 324.00
     - placement, density 0.8
     - -650.4
     - -19,725
     -
     - not routed
     - not routed
     - 82.4%
     - 6.3%
     - 2 min 20 s
   * - 005
     - mce_channel
     - 59,644, 17,216
     - 105.73 x 291.60
     - placement
     - +0.5
     - 0
     - -8.9
     - not routed
     - not routed
     - 56.8%
     - 12.4%
     - 1 min 40 s
   * - 005
     - mce_top
     - 46,870, 15,982
     - 976.21 x 324.00
     - placement, density 0.8, wires to 150 um
     - -677.5
     - -65,632
     -
     - not routed
     - not routed
     - 82.4%
     - 6.6%
     - 2 min 23 s
   * - 006
     - mce_channel
     - 59,472, 17,216
     - 105.73 x 291.60
     - clock tree
     - +19.5
     - 0
     - +10.0 (slow and fast)
     - not routed
     - not routed
     - 58.1%
     - 13.5%
     - 1 min 50 s
   * - 007
     - mce_channel
     - 59,472, 17,216
     - 105.73 x 291.60
     - placement
     - -2.2
     - -2.2
     -
     - not routed
     - not routed
     - 57.0%
     - 13.5%
     - 1 min 40 s
   * - 007
     - mce_top
     - 47,089, 16,038
     - 976.21 x 324.00
     - placement, strips split
     - -172.8
     - -3,777
     -
     - not routed
     - not routed
     - 82.4%
     - 4.4%
     - 1 min 20 s
   * - 008
     - mce_channel
     - 59,679, 17,216
     - 105.73 x 291.60
     - placement
     - 0.0
     - 0
     -
     - not routed
     - not routed
     - 56.9%
     - 13.1%
     - 1 min 30 s
   * - 008
     - mce_top
     - 46,697, 16,038
     - 976.21 x 332.64
     - placement, strip logic anchored
     - -3.0
     - -4.5
     -
     - 401 tracks (trial global route)
     - not routed
     - 80.2%
     - 4.0%
     - 1 min 30 s
   * - 009
     - mce_channel
     - 59,679, 17,216
     - 105.73 x 291.60
     - GDS
     - +33.3 (routed, extracted)
     - 0
     - +9.0 (fast, bist)
     - 0
     - 0
     - 59%
     - 15.1%
     - 6 min 30 s
   * - 009
     - mce_top
     - 46,697, 16,038
     - 976.21 x 332.64
     - placement on the routed partition's views
     - -208.0 (chain ends; -9.2 on other paths)
     - -9,631
     -
     - not routed
     - not routed
     - 80.2%
     - 4.0%
     - 1 min 30 s
   * - 011
     - mce_top
     - 46,729, 16,038
     - 976.21 x 332.64
     - GDS
     - -75.4 (routed, extracted)
     - -36,900
     - -93.0 (fast)
     - 66 edges left to the router
     - 0
     - 80.7%
     -
     - about 35 min
   * - 012
     - mce_channel
     - 59,679, 17,216
     - 105.73 x 291.60
     - GDS, sign-off PASS
     - +19.8 (routed, extracted); sign-off +26.8
     - 0
     - +9.7 (fast); sign-off +9.9
     - 0
     - 0
     - 57.3% placed, 59.1% routed
     - 11.2%
     - about 6 min to GDS; sign-off 95 min
   * - 013
     - mce_top
     - 46,697, 16,038
     - 976.21 x 332.64
     - GDS
     - -44.3 (routed, extracted)
     - -48,900
     - -97.8 (fast), -316.4 (shift, slow)
     - 0
     - 0
     -
     - 5.4%
     - about 20 min from placement on 6 threads
   * - 015
     - mce_top
     - 46,697, 16,038
     - 976.21 x 332.64
     - sign-off, stopped for memory after 18 checks
     - -39.0 (sign-off, SS)
     - -50,060
     - -102.6 (FF), -150.8 (SS), -299.3 (shift, SS)
     - 0
     - 0
     -
     - 5.4%
     - 96 min of sign-off (-j 3)
   * - 016
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - GDS after post-route repair
     - -28.2 (routed, extracted)
     - -20,463
     - -65.5 (fast), -56.2 (slow), -64.1 (shift, fast)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 4.0%
     - about 40 min from synthesis on 8 threads
   * - 017
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - sign-off of run 016's top (whole run not ended; slack, electrical and clocks probe)
     - -32.3 (sign-off, SS)
     - -4,208
     - -65.9 (FF), -58.4 (SS), -62.0 (shift, FF)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 4.0%
     - over 135 min of sign-off (-j 2)
   * - 018
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - whole sign-off of run 016's top (-j 8, patience 2); drc, ir and 16 more checks pass
     - -32.3 (sign-off, SS)
     - -4,208
     - -65.9 (FF), -58.4 (SS)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 4.0%
     - drc 195 min of sign-off (-j 8)
   * - 019
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - three repairs tried on copies of run 016 (groups balanced after routing, port-branch delay cells, wide trunk); none kept
     - -28.2 (sign-off, SS, groups balanced); -51.4 (routed, wide trunk)
     - -14,380 (sign-off, groups balanced)
     - -65.1 (FF), -64.0 (SS) (sign-off, groups balanced); -60.0 (FF), -60.4 (SS) (routed, wide trunk)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 4.0%
     - post-route stage about 8 min each; tree stage to GDS about 45 min (4 threads)
   * - 020
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - run 016 with the post-route stage of commit 884122c (scan-enable nets split), GDS and views; sign-off probe of slack, electrical and clocks
     - -23.8 (sign-off, SS); -27.3 (routed)
     - -4,509 (sign-off); -19,882 (routed)
     - -63.2 (FF), -58.1 (SS), -65.8 (shift, FF) (sign-off); -65.3 (FF), -55.3 (SS) (routed)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 4.0%
     - post-route stage 8 min, sign-off probe about 26 min (-j 3)
   * - 021
     - mce_channel
     - 59,674
     - 105.73 x 291.60
     - whole sign-off of the current partition: SIGNOFF PASS (28 checks)
     - +26.8 (sign-off, SS)
     - 0
     - +9.9
     - 0
     - 0
     - 57.3% placed
     - 9.0%
     - 89 min of sign-off (-j 6)
   * - 022
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - whole sign-off of run 020's top (-j 8, patience 3): SIGNOFF OPEN, 27 checks pass, slack and mutants open
     - -23.8 (sign-off, SS)
     - -4,509
     - -63.2 (FF), -58.1 (SS), -65.8 (shift, FF)
     - 1 edge left to the router
     - 0
     - 80.7% placed
     - 3.9%
     - 224 min of sign-off (-j 8)
   * - 023
     - mce_top
     - 58,948, 16,102
     - 976.21 x 332.64
     - sign-off's mutant check with the bench of 48b00c9: 26 of 30 over all modules, 17 of 20 in control (pass)
     -
     -
     -
     -
     -
     -
     -
     - 12 min of sign-off (-j 4)
   * - 025
     - mce_channel
     - 59,674
     - 105.73 x 291.60
     - partition tree built from the centre, routed (mean register arrival 223.0 ps slow, 161.4 ps fast); sign-off slack, clocks and electrical pass (SIGNOFF PARTIAL)
     - +16.0 (sign-off, SS)
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 58.8% after the tree
     - 9.2%
     - 230 s from synthesis to final
   * - 026a
     - mce_top
     - 59,476, 19,686
     - 976.21 x 332.64
     - tree from the south strip on run 021's partition, bare input slices, routed; sign-off probe of slack and clocks
     - +26.0 (sign-off, SS)
     - 0 (sign-off)
     - -25.2 (FF), shift -70.4 (FF) (sign-off)
     - 1 edge left to the router
     - 0
     -
     -
     - about 55 min from synthesis to final (4 threads)
   * - 026d
     - mce_top
     - 59,009, 19,798
     - 976.21 x 332.64
     - flow of 65dfb3e on run 025's partition, routed, post-route repair, GDS; sign-off probe of slack and electrical
     - met in every mode (sign-off, SS); +7.1 func (routed)
     - 0
     - func met at every corner; capture output -3.5 (FF), shift -135.9 (SS), -87.2 (FF) (sign-off); capture -60.8 (FF), shift -149.9 (SS) (routed)
     - 1 edge left to the router
     - 0
     - 81.3% placed
     - 28.7%
     - 2,231 s of stages (4 threads); CI's flow step 2,854 s
   * - 027
     - mce_channel
     - 59,674
     - 105.73 x 291.60
     - grid halo of its own above and below the macros, routed; sign-off's whole run SIGNOFF PASS (28 passed)
     - +15.4 (sign-off, SS)
     - 0
     - +11.6 (FF, sign-off)
     - 0
     - 0
     -
     -
     - about 200 s from floorplan to final (8 threads)
   * - 028d
     - mce_top
     - 59,227, 19,798
     - 976.21 x 332.64
     - RTL of 824d590 on run 027's partition; BIST crossing beside the partitions, scan D pins false in shift, two post-route repair rounds, GDS; sign-off probe of slack and electrical
     - +5.9 (sign-off, SS); -10.2 func (routed)
     - 0 (sign-off)
     - +15.6 func, +16.0 shift, capture output -3.6 (FF, sign-off); capture -54.2 (FF, routed)
     - 0
     - 0
     -
     - 32.9%
     - about 40 min from synthesis to GDS (8 threads)
   * - 029
     - mce_top
     - 59,227, 19,798
     - 976.21 x 332.64
     - run 028d's routed layout through two new post-route repair rounds: port groups moved toward the mean, capture output hold, test_mode slews, SLVT to LVT; GDS; sign-off probe of slack and electrical
     - +21.0 (sign-off, SS); +15.0 (routed)
     - 0 (sign-off)
     - +6.4 (FF, sign-off); +2.5 capture (FF, routed)
     - 0
     - 0
     -
     - 23.8%
     - about 50 min for the two repair rounds (4 threads)
   * - 030d
     - mce_top
     - 59,227, 19,798
     - 976.21 x 332.64
     - run 029's first repair round; in the second, nets over 200 um widened, weak port buffers resized, the clock leg spaced, slow-load drivers to SLVT; GDS; sign-off probe of slack and electrical
     - +19.2 (sign-off, SS); +14.8 (routed)
     - 0 (sign-off)
     - +5.1 (FF, sign-off); capture output -2.4 (FF, routed)
     - 0
     - 0
     -
     - 24.2%
     - about 25 min for the second repair round (4 threads)
   * - 031a
     - mce_top
     - 59,422, 19,926
     - 976.21 x 332.64
     - BIST fail bits synchronized; GDS; sign-off probe of slack and electrical, whole run stopped at crossings
     - +15.1 (sign-off, SS); -2.3 (routed)
     - 0 (sign-off)
     - +5.0 (FF, sign-off)
     - 0
     - 0
     -
     -
     - about 45 min from synthesis (8 threads)
   * - 031
     - mce_top
     - 59,422, 19,926
     - 976.21 x 332.64
     - run 031a restitched with no synchronizer first stage ahead of a lockup latch; GDS; sign-off's whole run, SIGNOFF PASS
     - +33.2 (sign-off, SS); -0.7 (routed)
     - 0 (sign-off)
     - +4.1 (FF, sign-off)
     - 0
     - 0
     -
     - 24.1%
     - 31 min from scan stitching (8 threads)
   * - 032
     - mce_top
     - 59,422, 19,926
     - 976.21 x 332.64
     - run 031's detailed route; both repair rounds again with 25 ps of hold margin at the outputs on ``test_clk``; GDS; sign-off's whole run, SIGNOFF PASS
     - +30.5 (sign-off, SS); -16.9 (routed)
     - 0 (sign-off)
     - +3.5 (FF, sign-off)
     - 0
     - 0
     -
     - 24.1%
     - 25 min for the two repair rounds (4 threads)
   * - 033
     - mce_top
     - 59,269, 19,926
     - 976.21 x 332.64
     - access words kept through ``hresetn``; from synthesis; GDS; sign-off's whole run, SIGNOFF PASS; flat timing misses at the top's port ends
     - +27.4 (sign-off, SS); +8.9 (routed)
     - 0 (sign-off)
     - +1.9 (FF, sign-off)
     - 0
     - 0
     -
     - 21.2%
     - about 65 min from synthesis (8 threads, repair rounds on 4, beside other runs)

Paths for the RTL
-----------------

The worst path of each family (start and end register, bit indices dropped) stands in
``build/<level>/reports/3_place_timing_func.txt`` as lines that begin with ``path:``.
These are the long ones of the first layouts.

.. list-table::
   :header-rows: 1

   * - level
     - startpoint
     - endpoint
     - stages
     - slack (ps)
     - run
   * - mce_channel
     - u_request_queue.write_q
     - inferred clock gate enable
     - 25
     - -148 (synthesis estimate)
     - 001
   * - mce_channel
     - u_line_staging.order_head
     - u_decoder.window_q
     - 22
     - -89.8
     - 002
   * - mce_channel
     - u_line_staging.order_head
     - u_decoder.header_q
     - 22
     - -81.5
     - 002
   * - mce_channel
     - u_request_queue.rq_issue
     - u_tag.macro_addr
     - 18
     - -79.3
     - 003
   * - mce_channel
     - u_decoder.rd_sel_q
     - u_decoder.s1_offset_q
     - 18
     - -75.7
     - 003
   * - mce_channel
     - u_encoder.group_count
     - u_encoder.p1_candidate
     - 19
     - -52.5
     - 003
   * - mce_channel
     - scan_lockup_23 (chain end)
     - scan_out[23]
     - 1
     - -31.2
     - 003
   * - mce_top
     - u_channel6 (fab_rsp_valid)
     - link[6].u_fab_rsp_slice.in_ready_q
     - 9
     - -650.4
     - 004
   * - mce_top
     - u_channel7
     - u_idle_controller.channel[7].idle_count_q
     - 14
     - -297.6
     - 004
   * - mce_top
     - u_idle_controller.channel[3].closed_q
     - link[3].u_pc_rsp_slice.in_ready_q
     - 10
     - -315.7
     - 004
   * - mce_top
     - hresetn
     - u_clock_reset.u_ahb_reset_sync.stage[0]
     - 0
     - -314.9
     - 004
