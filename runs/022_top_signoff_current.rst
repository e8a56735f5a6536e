Whole sign-off run of the top on the current layout
===================================================

The routed top of run 020 (flow of commit 884122c, the layout that the CI clones build) was judged by a
whole ``signoff run signoff/mce_top.toml --record`` at commit 35bdcbf, -j 8 and patience 3, started at
22:29 with a separate mutant check and a CI dry run beside it for part of the time.
It ended after 13,435 s with ``SIGNOFF OPEN``: 27 checks pass, and slack and mutants are open, both
listed in ``signoff/pending``.
It is the top's first whole run in which every check ran to a verdict.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, structure, placement, design, crossings, equiv, grid, rtl, parasitics, electrical,
       corners, bench, macros, lvs, power, gatesim, routing, levels, goals
     - PASS
     - crossings 18 of 18; electrical 25 of 25; gatesim 16 of 16 (the scan run on the stitched chains);
       levels on run 021's partition report; bench 14 of 14, its runs 46 s in all under this load
   * - ir
     - PASS
     - 1.17% on VDD (8.16 mV) and 1.30% on VSS (9.12 mV) against 1.9%
   * - drc
     - PASS (9,676 s)
     - kit deck, 258 rules, 0 violations; 763,471 markers of stock-block rules not judged
   * - coverage
     - PASS (11,806 s)
     - 99.18% of lines (2,063 of 2,080) and 98.65% of branches (952 of 965); the build of the whole top
       took about 93 minutes and that of the top alone about 100
   * - clocks, sdc, constrained, exceptions
     - PASS (13,435 s)
     - the audit sessions took about 2 h each (func 22:48 to 00:50); clock-pin slew 30.4 ps; port registers
       within 34.1 ps of the mean at the slow corner (limit 35.7); 28 exceptions, every one with a reason
   * - slack
     - OPEN (63 of 78)
     - setup -23.8 ps (func, capture, bist at the slow corner); hold -58.1 ps slow, -63.2 ps fast, shift
       -65.8 ps fast
   * - mutants
     - OPEN
     - 25 of 30 with the bench of 35bdcbf, as in run 018; run 023 catches 26 of 30 with the bench of 48b00c9

.. code-block:: text

  OPEN  slack        63 of 78 items passed, 1039 s
          fail setup/func/SS: -0.023751 ns (at least 0), u_idle_controller.channel[0].closed_q$_DFFE_PP_/QN to u_idle_controller.channel[0].north_block_q$_DFF_P_/D; 611 of 35726 endpoints miss, by 4.509 ns in all
          fail hold/func/FF: -0.063167 ns (at least 0), fab_req_valid[3] to link[3].u_fab_req_slice.in_ready_q$_DFF_P_/D; 6847 of 35709 endpoints miss, by 132.4 ns in all
  PASS  drc          3 of 3 items passed, 9676 s
  PASS  coverage     3 of 3 items passed, 11806 s
  PASS  exceptions   3 of 3 items passed, 13410 s
  PASS  clocks       35 of 35 items passed, 13412 s
  PASS  constrained  33 of 33 items passed, 13414 s
  PASS  sdc          45 of 45 items passed, 13435 s
  SIGNOFF OPEN mce_top (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

The coverage check had given no figure in run 018, where the build of the top alone outran its two hours
at patience 2; at patience 3 both builds end, and the pending tool row for the top's coverage is removed.

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
     - hold ends missing at FF
   * - func
     - -23.8
     - -58.1
     - -58.9
     - -63.2
     - 6,847 of 35,709
   * - capture
     - -23.8
     - -59.3
     - -59.9
     - -62.9
     - 6,836 of 35,709
   * - bist
     - -23.8
     - -58.1
     - -58.9
     - -63.2
     - 6,847 of 35,693
   * - shift
     - met
     - -58.5
     - -58.6
     - -65.8
     - 6,931 of 35,940

Setup is met at the typical and fast corners in every mode.
A timing session on sign-off's database and slow-corner parasitics with ``func.sdc`` found the same 611
setup ends: 606 are link input registers (589 fabric request payload registers, -20.5 ps at worst, and
control, valid, count and ready registers) and 5 are internal (the idle controller's flags below, a
reset-hold flag into its north strip register, and two AHB-Lite counters, -2.6 ps at worst).
On the worst input path the budget counts from a lockup latch on channel 4's south branch, whose late
arrival (747 ps) launches the data while the payload register captures on its early arrival (601 ps), and
four hold buffers that the fast corner asks for take 171 ps of the remaining 220 ps.
The clock arrivals of the same session (mean 685.6 ps at the slow corner, 478.8 ps at the fast one) put
the 606 input ends that miss setup 18.1 ps before the mean on average; the 86 of them within 10 ps of
the mean miss by 8.3 ps at worst.
Hold at the fast corner misses by 63.2 ps on ends within 10 ps of the mean as well (5,610 of the 6,847),
so tighter skew among the port registers would nearly close setup but leaves the hold side of the
window short by about 60 ps at the fast corner.
Every hold miss ends at a link port register (worst ``fab_req_valid[3]`` into
``link[3].u_fab_req_slice.in_ready_q``); run 019 gives the cause.
The worst setup path is not a port path: ``u_idle_controller.channel[0].closed_q`` in the south strip
drives ``north_block_q`` in the north strip across the die through five BUFx2 repair buffers (447 ps of
data, slews up to 171 ps), launched on the south branch at 765 ps and captured on the north branch at
614 ps after the edge; larger drivers on that route are the next repair to try on a routed database.

Static drop sum
---------------

``make check-ir-drop`` on this run's report and run 021's:

.. code-block:: text

  PASS ir_drop_sum: VDD 0.431% (mce_channel) + 1.165% (mce_top) = 1.596%; VSS 0.409% (mce_channel) + 1.303% (mce_top) = 1.712%, limit 2.4% (3% at 1.25 times the workload)

The top's drop is higher than run 018's (0.82% and 0.79%), because sign-off's power now counts each
partition with the 59.21 mW of its own run (517.3 mW in all against 43.7 mW), and those currents flow
through the top's grid.
The other own checks were run on this layout in run 020 and were not repeated.
