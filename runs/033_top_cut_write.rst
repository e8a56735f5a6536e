Top laid out on the access words kept through hresetn
=====================================================

Until commit 2e228dc ``hresetn`` cleared the AHB-Lite side's access address, direction and data
together with its request to ``clk``.
``clk`` takes the words at its third edge after the request rises, and that edge can fall just after
the ``hclk`` edge at which ``hresetn`` clears them.
With each word bit reaching ``clk`` after its own delay, the edge then took some bits of the access
and some zeros, a write of a word that software never wrote, often into another register.
The mend leaves the three words out of the reset, so they hold the cut access's bits until the next
access loads them, which is no earlier than the first ``hclk`` cycle after the reset.
The top was laid out again from synthesis with that RTL and the same flow (run 033, layout of commit
487c3c4), and the partition is still run 027's.

The sweep
---------

``make check-cut-write`` simulates the register unit, the clock and reset unit and the eight stations
with a delay on each of the 44 crossing bits (the request and the three words).
Each trial resets the core, writes the target register to its new and then its old value without a
cut, then starts ``clk`` at a chosen offset from ``hclk`` and cuts a write of the new value with
``hresetn`` low for two ``hclk`` cycles from the edge at which its request would rise (cut 0, so the
request never rises), from the edge after it (cut 1) or from the one after that (cut 2).
It requires every register other than the target to be unchanged and the target to hold its old or
its new value.
The sweep takes 143 ``clk`` phases in 5 ps steps, six draws of the delays (three within 40 to 120 ps,
three within 10 to 700 ps), four targets (``META_BASE[1]`` and ``META_BASE[7]`` = 0x1ff, ``CTRL`` =
0x0a5, ``IDLE`` = 0xf01) and the three cut edges.
``make case-cut-write`` runs it on the register unit patched back to f73826d (both at commit 672a9de).

.. list-table::
   :header-rows: 1

   * - register unit
     - trials
     - wrong trials
     - of them another register
     - took effect at cut 0, 1, 2
     - left unchanged at cut 0, 1, 2
   * - f73826d (words cleared by ``hresetn``)
     - 10296
     - 326, all at cut 1
     - 75
     - 0, 1717, 3432
     - 3432, 1389, 0
   * - 2e228dc
     - 10296
     - 0
     - 0
     - 0, 3432, 3432
     - 3432, 0, 0

::

    WRONG clk 192.1 ps after the request's hclk edge, draw 0, CTRL = 0a5 (word 001): CTRL[0] 0->1 CTRL[1] 1->0 ...
    FAIL cut_write: 10296 trials, 326 wrong registers in 326 trials, 75 of them elsewhere, 5149 took effect, ...
    PASS cut_write: 10296 trials, 0 wrong registers in 0 trials, 0 of them elsewhere, 6864 took effect, ...

At commit 5cd8dde the sweep had cut 1 alone (3432 trials), and with every delay at zero the old unit
passed it, as a zero-delay simulation of the top does.
The sweep delays only the 44 crossing bits, not ``hresetn``, its synchronizer or the acknowledge, and
models no metastability.
Cuts later in the handshake, once the acknowledge is on its way, are not swept.
The nine bits of ``META_BASE`` hold no old value outside the bits of 0x1ff, so a mix equal to the old
value 0x0a5 would pass unseen there; ``CTRL`` and ``IDLE`` have old values outside their new ones.

Layout
------

Synthesis gives 59,269 cells and 19,926 flops, as before.
The first post-route repair round stopped at the group ``clock_south_6``, which took a delay buffer
after routing, because the buffer was made dont-touch before it was connected and the database refuses
a connection to a dont-touch instance.
Commit 487c3c4 sets it after the connections, and the round was run again from the detailed route.
The hold repair then put six delay cells ahead of the scan multiplexer of ``u_tap.g_async[1]``, past
the eight cells that the floorplan check and the chain list searched for a multiplexer, so both
broke chain 192 after two flops.
Buffers and inverters no longer count toward that depth (commit 04fb3bc), and every flop is then on a
chain.

.. list-table::
   :header-rows: 1

   * - item
     - run 032
     - run 033
   * - delay cells at the ``test_clk`` outputs (first repair round)
     - 158
     - 159
   * - the flow's routed setup (SS) and hold (FF)
     - -16.9 ps setup
     - +8.9 ps, +6.5 ps (capture)
   * - setup, slow corner (sign-off)
     - +30.5 ps
     - +27.4 ps (capture, ``fab_req_valid[6]`` into the idle controller)
   * - hold, fast corner (sign-off)
     - +3.5 ps
     - +1.9 ps (capture)
   * - port registers against the mean (sign-off, ``clk``)
     - 15.1, 15.9, 20.6 ps (SS, TT, FF)
     - 16.7, 24.2, 29.2 ps, limit 35.7 ps
   * - mean ``clk`` arrival at the registers (sign-off, SS)
     - 476.6 ps
     - 501.6 ps
   * - static drop (sign-off), sums with the partition
     - 1.573% / 1.288%, 2.051% / 1.752%
     - 1.488% / 1.350%, 1.965% / 1.814%
   * - flat timing, worst setup and hold
     - +8.5 ps, +2.4 ps
     - -17.6 ps, -13.9 ps
   * - flat timing across the partition boundary
     - +36.6 ps, +26.9 ps
     - +28.4 ps, +20.5 ps
   * - SLVT share (routed)
     - 24.1%
     - 21.2% (8,974 cells took LVT, 578 slow-load drivers took SLVT)
   * - idle power against the workload
     - 6.2%
     - 6.3% (16.8 of 267.2 mW)

The two repair rounds took 20 and 33 minutes on 4 threads, beside a mutant run of sign-off.
The flow's own routed timing now passes in every mode and corner, so the rows of its slow setup left
``signoff/pending``.

Flat timing
-----------

``make check-flat-timing`` on sign-off's parasitics of the whole run misses at 42 outputs
``fab_rsp_data`` for setup at the slow corner (func and BIST, -17.6 ps at ``fab_rsp_data[764]``) and
at 54 to 59 outputs for hold at the fast corner in shift and capture, nearly all ``pc_req_data``
(-13.9 ps at ``pc_req_data[179]``), with four ``hrdata`` bits and ``hreadyout`` in capture.

::

    func     SS           -17.6      27.5         28.6       109.3
    shift    FF           699.9     -13.9       1521.9        30.3
    capture  FF           124.8     -13.8        279.9        20.5

In the flat session the port budgets count from the register nearest the mean arrival over every
register, and 137,728 of them sit inside the partitions, so the reference is a partition register
(``u_channel7/u_encoder.beat_data[41]`` at 467 ps at the slow corner).
The launching slice register of the worst setup path arrives 79 ps after it, against 69 ps in run 032,
and its path to the port runs through a 52.5 ps hold cell at the output.
Sign-off's top counts from the top's own registers and meets both.
Paths that cross the partition boundary keep +28.4 ps of setup and +20.5 ps of hold.
The miss stands in ``signoff/pending``, and no repair against the flat reference was tried in this run.

Sign-off
--------

Sign-off's whole run of run 033 (``signoff run signoff/mce_top.toml -j 10 --record``, started at commit
5e9a301) ends:

::

    PASS  slack        78 of 78 items passed, 935 s
    PASS  gatesim      22 of 22 items passed, 2414 s
    PASS  ir           2 of 2 items passed, 3158 s
    PASS  mutants      2 of 2 items passed, 5374 s
    PASS  drc          3 of 3 items passed, 7580 s
    PASS  coverage     3 of 3 items passed, 7955 s
    PASS  clocks       35 of 35 items passed, 7972 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 135 minutes beside the project's own checks on three threads.
Coverage reads 99.20% of lines and 98.67% of branches, and mutants 27 of 30 and 18 of 20, with the
survivors of run 032 (the BIST engine's drain condition, a masked bit of the request queue memory write
and the flush drain term).
The bench's eleven runs took 34.6 s of simulation.

The project's own checks on run 033's netlists pass but for flat timing: four-state reset of both
levels, the shift simulation of all 218 chains (lengths 717 to 777), the netlist BIST run with a forced
fault, the SLVT share, the floorplan and scan rules, the clock-pin slew (231.1 ps at the worst,
``clock_trunk_north/A``, where no mode sets a limit), the static drop sums and idle power.
The partition is still judged by its whole run 027, on the same GDS.
