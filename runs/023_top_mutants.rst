Top mutant check with a cold-group write on every channel
=========================================================

Sign-off's mutant check of the top caught 25 of 30 mutants drawn over all modules in run 018 (bar 26).
One survivor, number 4, had been put down to a prefetch trigger that the prefetch's own commit overrides in
the same cycle.
Traced in sign-off's mutated netlist, it forces ``prefetch_trigger`` of channel 7 to 1 for every read,
write and prefetch decision in the request queue's stage D, so that a write miss also prefetches the next
group and the controller link carries one fill more.
The specification lets only a read miss, or the first read hit to a group that a prefetch filled, request
the next group.

The top bench's workload run now writes one line of a cold group on every channel and reads it back, and
each channel must then have made exactly one fill (commit 48b00c9).
On the mutant-capable bench rebuilt as sign-off builds it, with this bench, mutant 4 and the control draw's
mutant 91 (every read hit on channel 7 prefetches) fail the workload run, and the unmutated design passes
all eight runs::

  ERROR cycle 626 test workload seed 1: channel 7 write and read of one line of a cold group made 2 fills, expected 1
  BENCH FAIL test workload seed 1: 1 errors

``signoff run signoff/mce_top.toml --only mutants -j 4`` on commit 48b00c9 (750 s, beside the whole run 022):

.. list-table::
   :header-rows: 1

   * - draw
     - run 018
     - this run
     - bar
   * - all modules
     - 25 of 30
     - 26 of 30 (86.7%)
     - 26 (85%)
   * - control
     - 16 of 20
     - 17 of 20 (85%)
     - 14 (70%)

The pending row of the top's mutant check is removed.
Sign-off's bench check gave 38.9 s and 44 s for the new bench's runs in two runs at a load of 8 to 9,
against 30.0 s for the previous bench in the same hour.
Run one after the other, the two benches took 34.1 to 37.1 s (previous) and 30.5 to 39.8 s (new), so the
62 added workload cycles stay inside the noise; the BIST run alone, unchanged, took 11.5 to 17.4 s and
sets most of the spread.
With nothing else running, ``signoff run signoff/mce_top.toml --only design,bench -j 8`` on commit
d91f607's bench (that of 48b00c9) gave 37.3 s for the runs, without the note over 40 s:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - wall time (s)
   * - bist
     - 8,486
     - 15.3
   * - resets
     - 8,252
     - 7.0
   * - workload
     - 2,832
     - 5.0
   * - random
     - 15,754
     - 3.3
   * - tap
     - 9,392
     - 2.0
   * - registers
     - 2,095
     - 1.7
   * - idle
     - 8,028
     - 1.6
   * - scan
     - 4,970
     - 1.5

The BIST run keeps every clock gate open while the engines test all 40 macros and the TAP reads their
results at 50 MHz; it simulates about 550 core cycles a second, against 3,400 to 5,100 in the idle,
random, scan and tap runs.

Survivors
---------

Four survivors of the all-modules draw are not caught, and no test at the top's ports was found for them:

- 5, channel 1's BIST ``drained`` without ``~(|small_check)``: March C- ends with 256 reads back to back,
  so ``small_compared`` is high in every cycle in which ``small_check`` is not zero once the sequencer
  stops, and the done bit rises in the same cycle either way.
- 8, the controller response slice of link 3 shows occupied only when full: the flag reaches only the
  idle decision, where the partition's busy is already high whenever a response beat can sit in that
  slice; only a response beat without a read, which the link rules exclude, shows it.
- 23, bit 6 of channel 0's ``rq_wait`` memory write: the changed net is neither read nor driven anywhere
  else in the mutated netlist.
- 27, channel 7's flush stays busy one core cycle longer: the FLUSH bit covers that cycle for the idle
  decision, and only a ``STATUS`` read in exactly that cycle would see it, while AHB-Lite transfers start
  on hclk edges 2.8 core cycles apart.

Running the eight channels in lock step and comparing their outputs cycle by cycle was considered and not
taken: none of these four would show, and settings, flushes and BIST starts reach the channels through
the register stations in the order 0, 2, 4, 6, 7, 5, 3, 1, which the specification does not time.
The whole run 022, started before this change, judged the old bench and lists the check as open.
