Top outputs on test_clk repaired with a hold margin
===================================================

The flat timing of run 031 (the top's netlist with its eight partitions' netlists, on sign-off's
extraction) missed hold by 7.1 ps at the AHB-Lite output ``hrdata[1]`` in capture at the fast corner.
In capture the AHB-Lite and TAP registers run on ``test_clk``, and the budgets of their outputs count
from the ``test_clk`` register nearest the clock's mean arrival, which falls between the ``hclk`` tree
at the AHB-Lite port and the ``tck`` tree in the west column.
The flow's repair session took ``u_clock_reset.u_bist_fail_sync.stage[1][36]`` (576.6 ps), and the flat
session ``u_bist_controller.fail_q[34]`` (588.2 ps), so the flat session read the same output 15.8 ps
worse than the repair had left it:

::

    flow, capture FF      u_ahb_regs.hrdata_q[1] -> hrdata[1]    arrival 591.5   required 582.7   slack   8.7
    flat, capture FF      u_ahb_regs.hrdata_q[1] -> hrdata[1]    arrival 587.3   required 594.3   slack  -7.1

The repair of those outputs stopped at zero slack.
It now keeps 25 ps at the fast corner, with up to five delay cells an output (commit d802f4c), which
covers the reference's move between sessions.
Run 032 is run 031 again from its detailed route (commit d802f4c): both repair rounds, fill and GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 031
     - run 032
   * - delay cells at the ``test_clk`` outputs (first repair round)
     - 106
     - 158
   * - the flow's routed timing, capture output hold (FF)
     - +8.7 ps
     - +29.7 ps at the least, on ``hrdata[22]``
   * - the flow's routed setup (SS)
     - -0.7 ps on ``pc_req_data[512]``
     - -16.9 ps on ``pc_req_data[512]``, TNS -191.7 ps
   * - setup, slow corner (sign-off)
     - +33.2 ps (whole run)
     - +30.5 ps (whole run)
   * - hold, fast corner (sign-off)
     - +4.1 ps (whole run)
     - +3.5 ps (whole run)
   * - flat timing, worst setup and hold
     - +5.1 ps, -7.1 ps (capture FF, ``hrdata[1]``)
     - +8.5 ps, +2.4 ps (shift FF); capture FF hold +8.0 ps
   * - flat timing across the partition boundary
     - setup +39.8 ps, hold +26.0 ps
     - setup +36.6 ps, hold +26.9 ps
   * - SLVT share (routed)
     - 24.1%
     - 24.1% (9,070 cells took LVT, 521 slow-load drivers took SLVT)

The two repair rounds took 14 and 11 minutes on 4 threads.
The flow's own routed setup at the slow corner now reads -16.9 ps on the output ``pc_req_data[512]``
from ``link[4].u_pc_req_slice``.
Its budget counts from the register nearest the mean arrival in the flow's session,
``link[6].u_fab_req_slice.g_bare.payload_q[1][144]`` at 428.8 ps, while sign-off's session counts it from
``link[1].u_fab_req_slice.g_bare.payload_q[0][203]`` and meets setup everywhere (+30.5 ps at the least,
a partition output into ``link[0].u_fab_rsp_slice``).
``signoff/pending`` lists the flow's reading with a bound of -20.0 ps for the functional, capture and
BIST modes.

The project's own checks on run 032's routed netlists, read from sign-off's probe of slack and
electrical, pass: four-state reset of both levels, the shift simulation of all 218 chains (lengths 717
to 777), the netlist BIST run with a forced fault, the SLVT share, the floorplan and scan rules, the
clock-pin slew (197.5 ps at the worst, ``clock_trunk_north/A``), flat timing, and idle power (16.5 mW
against 266.9 mW at the workload, 6.2%).

Sign-off
--------

Sign-off's whole run of run 032 (``signoff run signoff/mce_top.toml -j 10 --record``, started at commit
69d05c0) ends:

::

    PASS  slack        78 of 78 items passed, 1070 s
    PASS  gatesim      22 of 22 items passed, 2467 s
    PASS  mutants      2 of 2 items passed, 5144 s
    PASS  clocks       35 of 35 items passed, 6958 s
    PASS  coverage     3 of 3 items passed, 7612 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 127 minutes beside bench builds on four threads, against 88 minutes alone for run 031.
The port registers lie within 15.1 ps (SS), 15.9 ps (TT) and 20.6 ps (FF) of the mean arrival.
The top's static drop reads 1.573% on VDD and 1.288% on VSS, and ``make check-ir-drop`` adds the
partition's 0.478% and 0.464% to 2.051% and 1.752% against 2.4%.
Run 031's whole run had read 1.571% and 1.314%, and the README's figures for it (1.102% and 0.901%)
were not those of its report.
Mutants were 26 of 30 and 18 of 20, with the survivors of run 031.
That run's bench included ``bist_faults``, in which every macro of every channel fails.
The random run's check of valid under a held ready (commit 72b9f77) came after it, and sign-off's
lock, design, bench and mutants checks were run again at b3feedb (``--only``, ``-j 10``), not its gate
simulation or coverage:

::

    PASS  bench        17 of 17 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 489 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The slice's stop term in ``link[5].u_fab_rsp_slice`` no longer survives.
In an earlier draw on the same RTL, mutant 22 was a stuck fail bit in the result register's comparison
(``bist_fail_tck[1]`` stuck at 0), which no run caught until ``bist_faults``; in the whole run's draw it is
the comparison's result inverted, which the ``bist`` run catches, and in the ``--only`` run at b3feedb a
constant in the fail bits' synchronizer, also caught.
The memory models' fault injection moved into a shared include, so the 64x256 model differs from the
copy that the partition's whole run 027 judged; the partition's bench passes with it (lock, design
and bench checks, ``--only``).
