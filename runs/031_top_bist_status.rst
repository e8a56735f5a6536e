Top laid out on the BIST result register with synchronized fail bits
=====================================================================

Until commit d12e3fc the BIST fail bits crossed into ``tck`` without a synchronizer, and the result
register took a channel's bits once, at the edge where its synchronized done first read 1, up to three
``tck`` edges after the engine's done rose.
``rst_n`` clears the engine's done and fail bits at one ``clk`` edge, so a reset that reached the
engine in that window left ``BIST_STATUS`` reading done 1 with the failing macro's bit 0 for one or
two captures.
The mend gives every done and fail bit a two-stage synchronizer of its own and loads a channel's six
result bits only at an edge where the synchronized bits equal the sample taken one edge before.
The top was laid out again from synthesis with that RTL and the same flow, with the new synchronizer
stages and samples anchored beside their partitions (commit 22fd667, run 031a), and once more from
scan stitching after the stitcher was mended (commit 0e8c425, run 031).

The sweep
---------

``make check-bist-reset-edges`` runs the top bench's ``bist_reset_edges`` test in four parts.
With the read staging macro of every channel faulted and ``BIST_CTRL`` at 11, each trial asserts
``rst_n`` at one ``clk`` offset around the end of a run and captures ``BIST_STATUS`` at one ``tck``
edge after it, until the done bits have fallen.
``make case-bist-reset-edges`` runs the same sweep on the RTL patched back to e6a85c6.

.. list-table::
   :header-rows: 1

   * - RTL
     - trials
     - wrong captures
     - offsets and edges
   * - e6a85c6 (before the mend)
     - 612
     - 98
     - offsets 19 to 79, ``tck`` edges 2 to 4 after ``rst_n``
   * - d12e3fc and later
     - 726
     - 0
     -

A two-state RTL simulation never takes a mix of old and new bits at one edge, since done and fail
change at one ``clk`` edge and are sampled alike.
The sweep therefore shows that the old register took cleared fail bits, but it would also pass a
register that synchronizes the fail bits without comparing two samples.
It runs at one ``tck`` phase, sets its window from the documented run length, and stops a trial's
captures once the done bits have fallen.

Scan stitching
--------------

Sign-off's whole run on run 031a stopped at its crossings check:

::

    fail synchroniser/u_channel*.bist_done: u_channel7.bist_fail[4] to u_clock_reset.u_bist_fail_sync.stage[0][39]:
      stage 1 of 2 (u_clock_reset.u_bist_fail_sync.stage[0][39]) must feed one flip-flop of its own clock
      and nothing else, and feeds scan_lockup_217_367, u_clock_reset.u_bist_fail_sync.stage[1][39]

That first stage was the last ``tck`` flop of chain 217's run in its domain, so the lockup latch
ahead of the ``clk`` flops took its output.
The stitcher now swaps such a first stage with the nearest flop ahead of it in the same run.
It moved that one flop on the top; the partition's stitched database is the same as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 030d
     - run 031a
     - run 031
   * - cells, flops (synthesis)
     - 59,227, 19,798
     - 59,422, 19,926
     - 59,422, 19,926
   * - setup, slow corner (sign-off)
     - +19.2 ps (probe)
     - +15.1 ps (probe)
     - +33.2 ps (whole run)
   * - hold, fast corner (sign-off)
     - +5.1 ps (probe)
     - +5.0 ps (probe)
     - +4.1 ps (whole run)
   * - electrical (sign-off)
     - 25 of 25
     - 25 of 25 (probe)
     - 25 of 25 (whole run)
   * - port registers against the mean (project's reading of sign-off's extraction)
     - -23.1 to +14.3 ps (FF)
     - -23.1 to +20.4 ps (FF)
     - -11.2 to +14.5 ps (SS), -16.6 to +12.9 ps (TT), -21.1 to +15.6 ps (FF)
   * - the flow's routed timing
     - capture output hold -2.4 ps (FF)
     - setup -2.3 ps (SS)
     - setup -0.7 ps (SS) on ``pc_req_data[512]``, hold +8.7 ps (FF)
   * - SLVT share (routed)
     - 24.2%
     -
     - 24.1% (9,072 SLVT cells with 300 ps of setup slack took LVT, 535 slow-load drivers took SLVT)
   * - top scan chains
     - 26 of 761 or 762
     - 26 of 765 or 766
     - 26 of 765 or 766, 777 on chain 192 with the TAP's

Run 031's layout took 31 minutes on 8 threads from scan stitching to GDS, 7 of them in detailed
routing and 21 in the two repair rounds.
The flow's own routed setup misses by 0.7 ps at an output port whose budget counts from the clock's
mean arrival, where sign-off's extraction meets it; ``signoff/pending`` lists it with a bound of
-5.0 ps for the functional, capture and BIST modes.

The project's own checks on run 031's routed netlists pass: four-state reset of both levels, the
shift simulation of all 218 chains (lengths 717 to 777), the netlist BIST run with a forced fault,
the SLVT share (24.1%), the floorplan and scan rules, and the clock-pin slew (197.6 ps at the worst,
``clock_trunk_north/A``).
Idle standard-cell power is 16.5 mW against 266.9 mW at the workload, 6.2% (typical corner, sign-off's
extraction).
Flat timing of the top with its eight partitions on sign-off's extraction passes across the partition
boundary (setup +39.8 ps, hold +26.0 ps at the least) and misses hold by 7.1 ps at the AHB-Lite output
``hrdata[1]`` in capture at the fast corner, where the flat session counts the budget from
``u_bist_controller.fail_q[34]``.

Sign-off
--------

Sign-off's first whole run of run 031 (started at commit 0e8c425) passed 28 checks and failed levels:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mce_channel: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS had been merged again from its unchanged layout when the top's flow started, and the
merge writes the time of writing into the file's library and structure records.
With those time stamps set back to 23:05:07 on 2026-12-26 the file has the sha256 that the partition's
whole run 027 recorded, so that file was put back, and the second whole run (started at commit b70d496,
``-j 10``) ends:

::

    PASS  slack        78 of 78 items passed, 613 s
    PASS  clocks       35 of 35 items passed, 5255 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 88 minutes. The merge still writes the time, so a GDS merged again needs a new run at its own
level before the top's levels check passes.
