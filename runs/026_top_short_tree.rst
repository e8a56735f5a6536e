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
