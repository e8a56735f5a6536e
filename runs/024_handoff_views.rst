Hand-off views, chain lists and the paths of the known risks
============================================================

``make handoff`` was run at commit 22556bc on the build of run 020's layout (the top of commit 884122c's
flow, on the partition of runs 012 and 021).
Every stage sum matched that checkout, so no layout stage ran again.
Just before, at commit d6c11fc with the same view scripts, the flow's own view targets
(``routed-views-channel``, ``routed-views-top``, ``gds-channel``, ``gds-top``) had written the LEF, Liberty,
SPEF and mode SDC of both levels and both GDS merges again from the unchanged ``6_final`` databases, on 4
threads, in about five minutes.
The steps that ``handoff.mk`` adds ran on 2 threads in about a minute: the partition's SDC of each mode,
both netlists with physical cells, the clock reports of each corner, the chain lists and the copies.

.. code-block:: text

  chain list mce_channel: 24 chains, 17216 flops, lengths 717 to 718, written to build/handoff/mce_channel/scan_chains.txt
  chain list mce_top: 216 chains, 153830 flops, lengths 670 to 718, written to build/handoff/mce_top/scan_chains.txt
  handoff: 40 files of 2 levels in build/handoff/MANIFEST.json, commit 22556bcea82a71c03969854c129e02c342ec116c

The folder holds 20 files a level, 689 MB for the partition and 1.2 GB for the top.

Chain lists
-----------

The top's list runs through the partitions' chains and holds 219 lockup latches: the 192 at the ends of
the partition chains, the 24 at the ends of the top's own, one after the TAP's ten flops on chain 192,
and two on chain 215, where it passes from ``tck`` to ``hclk`` and from ``hclk`` to ``clk``.
No chain passes between those clocks without a latch, which the generator checks as it writes.
Chain 215 holds ``u_tap.tdo``, a falling-edge flop after rising-edge ones, and shifts in 669 cycles for
670 flops.

``make check-scan`` now reads both lists, on sign-off's partition netlist of run 021 and on the flow's
top netlist (``TOP_NETLIST=build/mce_top/6_final.v``, since this build holds no sign-off run of the top):

.. code-block:: text

  PASS scan_shift mce_channel: 24 of 24 chains returned the pattern, lengths 717 to 718, 17216 flops, 846 shift cycles, each as build/handoff/mce_channel/scan_chains.txt gives it
  PASS scan_shift mce_top: 216 of 216 chains returned the pattern, lengths 670 to 718, 153830 flops, 846 shift cycles, each as build/handoff/mce_top/scan_chains.txt gives it

Each check fails on its bad input: the generator on a partition whose chain 4 is cut
(``make case-chain-list``), and the shift simulation on the partition's list with the first two flops of
chain 5 swapped (``make case-scan-list``):

.. code-block:: text

  chain list mce_channel: chain 4: net chain4_q0 reaches nothing
  PASS bad case: the check failed with 'chain 4: net chain4_q0 reaches nothing'
    chain 5: cell 1 is u_line_staging.bq_data[4][121]$_DFFE_PP_ in the list and u_line_staging.bq_data[5][121]$_DFFE_PP_ in the netlist
  PASS bad case: the check failed with 'chain 5: cell 1 is'

``case-scan`` and ``case-scan-netlist`` still fail their cases after the tracer moved to
``scripts/scan_trace.py``.
The manifest script failed as it should when one file of its list was missing.

Clock insertion
---------------

From ``build/handoff/LEVEL/clock_insertion_CORNER.txt``, in ps from the clock pin, midway between early
and late arrival, in the functional mode on the flow's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - registers
     - slow, mean (earliest to latest)
     - typical
     - fast
   * - top, ``clk``
     - 666.2 (435.4 to 697.2)
     - 529.9 (352.5 to 550.8)
     - 461.6 (312.3 to 475.7)
   * - top, partition ``clk`` pins
     - 434.5 to 458.5
     - 351.6 to 370.9
     - 311.3 to 328.3
   * - partition, from its pin
     - 248.0 (237.1 to 260.8)
     - 191.8 (182.9 to 202.7)
     - 162.7 (155.0 to 174.0)
   * - top, ``hclk``
     - 790.2 (788.1 to 791.6)
     - 591.4 (589.2 to 593.0)
     - 480.0 (477.7 to 481.8)
   * - top, ``tck``
     - 786.5 (772.4 to 807.4)
     - 613.4 (599.5 to 634.6)
     - 519.0 (504.7 to 540.3)

The partition's slow figure equals run 012's; the top's mean is 19 ps under what sign-off's own session
read on the same layout in run 022 (685.6 ps), whose parasitics are its own.

Paths of the known risks
------------------------

``make risk-paths`` reports the worst path of each group on the routed layouts with the flow's
parasitics, one level, mode and corner a session (``build/checks/risk_paths/``).
The memories' delays are the typical Liberty's with the 10% derates, so the paths through them are
estimates.

.. list-table::
   :header-rows: 1

   * - group
     - mode, corner
     - slack (ps)
     - worst path
   * - staging input registers, behind the BIST multiplexer
     - func and bist, slow; func, fast
     - setup +85.4, hold +32.8
     - ``u_request_queue.in_rd_ptr`` to ``u_write_staging.macro_wdata[83]``; ``u_encoder.out_data[226]`` to ``u_write_staging.macro_wdata[226]``
   * - staging macro to its capture register
     - func and bist, slow
     - setup +386.1, hold +152.6
     - ``u_read_staging.u_macro/rd_out`` to ``u_read_staging.rdata``
   * - read staging capture register to header decode
     - func, slow
     - setup +183.6
     - ``u_read_staging.rdata[120]`` to ``u_decoder.header_q[120]``
   * - read staging capture register to the decoder's window
     - func, slow
     - setup +128.2
     - ``u_read_staging.rdata[48]`` to ``u_decoder.window_q[1][48]``
   * - running nibble offset
     - func, slow
     - setup +55.3
     - ``u_decoder.rd_sel_q`` to ``u_decoder.s1_offset_q[3][5]``
   * - carried value of the decoder's rebuild
     - func, slow
     - setup +36.4
     - ``u_decoder.g_lane[2].u_lane.index_q[1]`` to ``u_decoder.carry_exponent_q[10]``
   * - carried value of the encoder
     - func, slow
     - setup +378.8
     - ``u_encoder.beat_data[252]`` to ``u_encoder.last_exponent[8]``
   * - root gate enables into the partitions' ``clk_en``
     - func, slow and fast
     - setup +26.9, hold +94.5
     - ``u_idle_controller.channel[3].root_enable_q`` to ``u_channel3/clk_en``; channel 2 for hold
   * - partition chains, register to register
     - shift, fast
     - hold +12.7
     - ``u_decoder.window_q[0][890]`` to ``u_decoder.window_q[0][881]/SI``
   * - partition chain heads from ``scan_in``
     - shift, fast
     - hold +20.5
     - ``scan_in[19]`` to ``u_decoder.hd2_kept_before_q[1][1]/SI``
   * - top chains, register to register
     - shift, fast
     - hold +9.8
     - ``link[3].u_fab_req_slice.payload_q[0][244]`` to ``link[4].u_fab_req_slice.payload_q[1][264]/SI``
   * - top chain heads from ``scan_in``
     - shift, fast
     - hold -4.3
     - ``scan_in[208]`` to ``u_clock_reset.stage[1].partition_reset_n_q/SI``

The one miss is a chain head at the top, an input port path like the link ports that
``slack/mce_top/shift_fast`` in ``signoff/pending`` lists, and far smaller than their -65.2 ps.

Not run
-------

No sign-off run judged these views, and flat timing, the netlist BIST and reset simulations and the idle
power check were not run again on them; run 020 gives their figures on the same layout.
The top's scan check read the flow's netlist, not sign-off's.
