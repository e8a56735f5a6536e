Top sign-off run on the routed top of commit 3842307
=====================================================

The whole ``signoff run`` of ``mce_top`` (-j 3, patience 2) judged the routed top that a clean CI build of
commit 3842307 made (flow of that commit, on the partition of run 012), with the configuration and bench of
commit cdd3a17.
The machine ran out of memory after 96 minutes, while other runs shared it, and the kernel stopped sign-off's
own process, so the run wrote no ``report.json`` and no verdict.
Eighteen checks had ended by then; coverage, mutants, gatesim, drc, clocks, sdc, constrained, exceptions,
levels, goals and faults had not.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, placement, structure, design, equiv, lvs, grid, rtl, power, macros, bench, parasitics, corners
     - PASS
     - bench: the eight runs took 62 s under load
   * - ir
     - PASS
     - static drop 1.01% on VDD and 1.10% on VSS at the workload, against the top's share of 1.9%
   * - crossings
     - FAIL
     - the BIST done and fail entries named top-level nets, while the flat layout shows the partitions'
       pins (``u_channel*.bist_done``, ``u_channel*.bist_fail``); with the pins named, ``--only crossings``
       passes 18 of 18 on the same build
   * - routing
     - ERROR
     - one tile's rule check was stopped by the kernel for memory (exit -9); not a result of the layout
   * - electrical
     - FAIL
     - slew over 320 ps at 41 pins at SS (worst 545 ps at a repair buffer on a scan wire in channel 4's
       controller request slice)
   * - slack
     - FAIL
     - func setup -39.0 ps at SS (``fab_req_data[510]`` into a gated slice register), hold -150.8 ps at SS
       and -102.6 ps at FF (``pc_rsp_data`` into gated slice registers), shift hold -299.3 ps at SS
       (words from the AHB-Lite registers into the clock and reset unit)

The top's static drop is the first sign-off figure for it: with the partition's 0.43% and 0.41% the sum
is 1.44% on VDD and 1.51% on VSS, within the 2.4% that the two levels share.
The timing and slew misses are those of run 013 and led to the reworked top of run 016.
The whole run is to be repeated on that top, with no other sign-off run beside it.
