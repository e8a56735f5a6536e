Top clock tree from the south strip
===================================

Run 022 left the top's link ports short of a window: setup -23.8 ps at the slow corner and hold
-63.2 ps at the fast one on a tree whose registers arrived at 686 ps (slow) and 479 ps (fast).
A port path loses about 19% of the latency from its window, so the tree was rebuilt for latency.
The core root multiplexer moved beside a new ``clk`` pin at the centre of the channel between
partitions 3 and 4 (commit 8f86a31), and the tree stage now starts there (commits 9aa234b and 0a22b28).

Trials at the tree stage
------------------------

Each trial ran the tree stage alone on the same placement (run 020's partition views, insertion
228.4 ps slow and 154.7 ps fast), on 4 threads in about two minutes.
Arrivals are the tree stage's estimates, the mean of early and late at every top register.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean arrival slow / fast (ps)
     - port registers beyond 30 ps of the mean (slow / fast)
   * - run 020
     - west root, trunks up the west column
     - 647.8 / 424.8
     - 0 / 0
   * - 1
     - root beside clk, south binary tree, one unbuffered leg up the channel to a north binary tree
     - 550.8 / 350.8
     - 5,252 / 0
   * - 2
     - SLVT port buffer, multiplexer and idle gates (``ICGx4``), taps drive lone gates directly, clusters of 40 within 30 um, repeaters 150 um apart
     - 462.7 / 308.2
     - 4,825 / 0
   * - 3
     - trunk wire rule set before the groups are balanced
     - 469.4 / 312.3
     - 0 / 0
   * - 4
     - strip registers on one level of leaf buffers under each gate
     - 486.1 / 334.2
     - 1,553 / 2,590
   * - 5
     - the same on two levels (branch and leaf)
     - 469.5 / 316.4
     - 1 / 0
   * - 6
     - ``BUFx24`` trunk repeaters in place of ``INVx11``
     - 495.1 / 330.0
     - 0 / 0

Trial 3 was kept.
In trials 1 and 2 the double-width rule went onto the trunks only after the groups had been balanced,
so the north strip, behind the 300 um leg, came out 55 ps early at the slow corner.
Trials 4 and 5 gave nothing over the tree builder's three levels under a gate, and trial 6's buffers cost
more than the inverters they replaced.
Before balancing, the partition pins were the latest group (pin arrival about 245 ps plus the partition's
228 ps at the slow corner), followed by the north slices behind the leg.

Routed, first layout (026a)
---------------------------

Trial 3's tree with the fabric request and controller response slices on a bare input register (139d641),
24 top chains, routed and repaired on 4 threads, judged by ``signoff run --only slack,clocks``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - 026a
   * - mean register arrival, slow / fast (sign-off)
     - 686 / 479 ps
     - 499.9 / 350.4 ps
   * - worst setup, slow corner (sign-off)
     - -23.8 ps on 611 ends
     - +26.0 ps, every mode met
   * - worst hold, fast corner, func (sign-off)
     - -63.2 ps on 6,847 ends
     - -25.2 ps on 2,175 ends
   * - worst hold, fast corner, shift (sign-off)
     - -65.8 ps
     - -70.4 ps

Of the 2,175 func hold ends at the fast corner, 1,857 are ``fab_req_data`` into the bare input registers,
missing by 6.5 ps in the median, and all but one, a ready port, had setup slack at the slow corner for
2.4 times their hold miss, so the window was open and the post-route repair had simply not bought enough hold.
Its own timing had left those ends met; sign-off's session, one corner at a time, picks another register
as the mean (in 026b's slow session a lockup latch, ``scan_lockup_199/CLK``), and read them up to 25 ps worse.
The routed trunks also came out at default width (the router writes rule wires tapered), so the north
strip arrived 15 ps after the mean at the fast corner and the south strip 22 ps before it.

In shift the link inputs missed hold by up to 45 ps at the fast corner, 29 ps more than in func, since
``test_clk`` reaches the core root through its leg from the west edge and widens every early-late pair;
the crossing words from the AHB-Lite registers missed by 70 ps, as the hclk and tck roots had been
balanced against the core tree as ``clk`` reaches it.

Second layout (026b)
--------------------

Commit 0a22b28 balances on default-width trunks, aims the hclk and tck roots at the core tree as
``test_clk`` reaches it, repairs hold with SLVT delay cells alone and raises the post-route hold margin
to 25 ps; commit de3e5c4 holds the link inputs by case analysis in shift (the tester holds them still).
With the ready ports' bare registers (aadc649) and 26 top chains (3abd93d), sign-off's probe read:

.. list-table::
   :header-rows: 1

   * - figure
     - 026a
     - 026b
   * - worst setup, slow corner
     - +26.0 ps
     - -9.0 ps on 34 ends (``fab_req`` inputs and ``fab_req_valid`` into the idle controller)
   * - worst hold, fast corner, func
     - -25.2 ps on 2,175 ends
     - met in func, capture and bist at every corner
   * - worst hold, shift
     - -70.4 ps (fast)
     - -174.3 ps (slow), partition ``bist_fail`` outputs into the BIST controller
   * - electrical
     - not run
     - one slew over 320 ps, on a placement repair buffer of ``test_clk``

The 25 ps hold margin overshot: the setup misses have 40 ps or more of hold slack at the fast corner.
The placement repair had left two ``BUFx2`` buffers on ``test_clk`` toward the multiplexer's first
position, so ``test_clk`` reached the core root 436 ps after ``clk`` at the slow corner and 239 ps at the
fast one, and balancing the tck root on the mean of both left it 100 ps off at each corner in shift.
The tree stage now starts the leg at the port's own buffer and removes the repair buffers, and the
post-route setup margin is 25 ps.

Third and fourth layouts (026c, 026d)
-------------------------------------

026c is the first top built on the partition of run 025 (insertion 208.1 ps slow, 154.3 ps fast), with
the ``test_clk`` leg starting at the port's buffer (``test_clk`` now reaches the core root 194 ps after
``clk`` at the slow corner and 158 ps at the fast one) and a 25 ps setup margin after routing.
Sign-off's probe passed setup and hold in func, capture and bist at every corner; shift hold missed by
72 ps on the partitions' ``bist_fail`` outputs into ``u_bist_controller.fail_q``, and one port lost its buffer.

026d (commits 91ae5b1 and 65dfb3e) is the layout of this commit's flow: the partition's trunk drivers are
spread for its static drop, the top keeps its port buffers through the tree stage's repairs, and the
tree stage's shift repair keeps 80 ps of hold in hand on the words between the core tree and the hclk
and tck roots.
A clean clone of 65dfb3e built both levels byte for byte the same in CI's flow step (2,854 s).

Tree stage of 026d (estimates, both corners):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - partition insertion from its routed views
     - 207.4 ps
     - 152.5 ps
   * - mean register arrival at the top
     - 524.8 ps
     - 371.8 ps
   * - port registers against the mean (10,528)
     - within 15.5 ps
     - within 18.1 ps
   * - latest group before balancing
     - north slices of channel 0 behind their gate, 519.7 ps
     - 381.9 ps

Worst setup at the slow corner and hold at the fast one of each port class after the tree stage's
repair (``find_timing_paths`` on ``4_cts.odb`` with the functional constraints; the flow's 10 ps hold margin is in the figures):

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow (ps)
     - hold, fast (ps)
     - setup, slow, of the five worst hold ends (ps)
   * - fabric request inputs
     - +7.5
     - +13.2
     - 67.9 to 74.3
   * - controller response inputs
     - +68.4
     - +27.7
     - 71.1 to 124.5
   * - ready inputs (``fab_rsp_ready``, ``pc_req_ready``)
     - +41.1
     - +20.8
     - 50.4 to 68.4
   * - fabric outputs
     - -4.5
     - +25.4
     - 20.6 to 61.7
   * - controller outputs
     - +4.8
     - +8.5
     - 34.1 to 36.2

Every class has a window at the tree stage: where setup is short, hold has room, and the reverse.

Sign-off's probe of 026d (``--only slack,clocks,electrical``; the clocks audit was stopped unfinished):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func
     - met
     - met
     - met
   * - capture
     - met
     - met
     - output hold -3.5 ps on 5 ends (``hrdata`` on ``test_clk``)
   * - bist
     - met
     - met
     - met
   * - shift
     - met
     - -135.9 ps on 14 ends
     - -87.2 ps on 48 ends

The flow's own routed timing of 026d (CI's slack step) passes func and bist at both corners and capture at
the slow one, and misses capture hold at the fast corner (-60.8 ps, AHB-Lite read data) and shift hold
(-149.9 ps slow, -98.4 ps fast, the same ``bist_fail`` words).
Electrical fails on one port: the post-route repair removed the input buffer of ``haddr[8]``, which
the tree stage does not keep, since the placement repair names input buffers ``input*``.

What remains
------------

The link ports, which missed by 24 ps of setup and 63 ps of hold in run 022, now pass sign-off in every
functional mode at both corners.
The shift misses and the capture output hold all come from the tck root's tree: it reaches the BIST fail
registers, which placement spreads beside the eight partitions, so it spans the die, and routing left it
about 150 ps later than the tree stage's estimate.
In shift it meets the core tree on one clock, so the ``bist_fail`` words miss hold, and in capture it moves
the mean arrival of the registers on ``test_clk`` against the AHB-Lite read data.
Holding the BIST controller's registers in the west column beside the TAP would make that tree short and
its estimate sound; it was not tried in this run.

The mean register arrival of 525 ps at the tree stage is above the plan's aim of 360 to 380 ps.
Before balancing, the north slices behind their gates and the partition pins are the latest groups:
the 300 um leg up the channel is one unbuffered wire (the channels hold no rows), the inverter trunks run
at about 0.37 ps per um whatever their step or repeater (trials 2, 3 and 6), and the partition adds
207 ps, not the 170 ps aimed at (run 025).
The windows are nonetheless open at this latency, as the tables above show.
The SLVT share of the top's cells is 28.7% (limit 32%), since the hold cells are SLVT.

Arrivals on sign-off's extraction of 026d, read with the project's session (sign-off's own clocks check
was stopped unfinished):

.. list-table::
   :header-rows: 1

   * - registers
     - slow, against the mean of 491.0 ps
     - fast, against the mean of 343.7 ps
   * - north slices (11,488)
     - -22.6 to -5.1 ps
     - -3.4 to +9.5 ps
   * - south slices (6,144)
     - +0.8 to +42.1 ps
     - -16.3 to +12.9 ps

Run 022 read a mean of 686 ps (slow) and 479 ps (fast).
At the slow corner the south slices came out of routing later than the north ones, the reverse of the tree
stage's estimate, and some lie beyond the 35.7 ps window; this stands in ``signoff/pending`` until
sign-off's clocks check has run on the layout.
