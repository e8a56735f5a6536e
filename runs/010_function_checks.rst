Function checks
===============

Reading the RTL
---------------

The sign-off mutant check reads the RTL with Yosys, writes it back and simulates that, and its
first run without a mutant failed the partition's workload run::

  ERROR cycle 787 test workload seed 1: channel 0 line 03e5949 stored beat 0 15ffffffff6db3ff000000000000dddd, expected 75ffffffff6db3ff000000000000dddd

Five writes to a slice with a variable start (in the encoder, the request queue and, at two lanes,
the decoder) came back as selects with a negative start, which Verilator simulates without the
shift, so groups 1 to 3 of the kept lengths and signs were lost.
Yosys itself reads them correctly, so the synthesized netlist was not affected.
Each is now a loop over constant slices under an index compare; the old and new RTL were proved
equal module by module, and the workload run passes in both readings.

Reset and busy
--------------

The four-state reset check found ``pc_req_write`` and ``pc_req_last`` unknown after reset at both
levels, since the staging beat ring and the link slices had no reset on their payload.
The write and last bits, and each slice's control bits, now have one (``make check-reset-rtl``:
0 of 15 and 0 of 10 outputs unknown, against 2 before).

The top bench's register run found that idle gating could close a channel's clock during the
tag clear that follows reset, which held two writes in the slice for 76 cycles.
The request queue now reports busy from reset until the clear ends.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - proof
     - verdict
     - time
   * - partition, placed netlist against RTL
     - equivalent
     - 59 to 84 s
   * - partition, one NAND2 made a NOR2
     - not equivalent, as it must be
     - 324 to 533 s
   * - top, placed netlist against RTL
     - equivalent
     - 25 to 30 s
   * - top, one gate changed
     - not equivalent, as it must be
     - 210 to 258 s

The top's proof replaces the three root clock multiplexers with buffers of their functional input
in both designs, since the prover traces clocks only through buffers, inverters and clock gates;
their select and test inputs are therefore not compared.
The partition's proof treats unknowns of the RTL as free, chiefly a read of the six-entry beat
ring with a three-bit index, whose pointer never passes five.

Mutants, coverage and idle power
--------------------------------

New partition tests (busy and flush-done checks on every run, an exact metadata miss count, a read
behind a younger write with full staging, and a prefix pattern that crosses the decoder's first
group) raised the partition's mutant score from 22 to 26 of 30 over all modules and from 16 to 18
of 20 in control logic.
Seven survivors remain; each was read and none shows at the ports under the specified use:
the tag capture enable (13) and the write history shift (109), whose extra updates hold values
that are never used, the large march's request on stop (8), the BIST running flag while ``go`` is
low (93), a BIST way-0 verdict bit (27, visible only with a faulty memory, which the memory model
cannot inject), the encoder's size skid term (16), and the encoder's queue-full reset (103, not
resolved).
The top's mutant check had not been run at the time of this record.

Coverage of the partition bench is 99.42% of lines and 98.84% of branches.
The top's coverage build did not finish within sign-off's 60-minute limit for Verilator; the
simulator's own count on a build that leaves the partitions out gave 97.4% of lines and 96.1% of
branches of the top's modules, which is no sign-off figure.

The idle check (``make check-idle-power-placed``) simulated the whole block at gate level on the
placed netlists, with estimated parasitics and no clock trees, and read power at the typical
corner: 5.102 mW of standard-cell power idle against 139.497 mW at the workload, 3.7% against the
15% limit.
Of the idle figure, 4.07 mW is the top's, and 2.4 mW of that is sequential power, mostly the
1,450 registers of the AHB-Lite block's settings, status and counters on the ungated core clock.
With the partitions' root gates forced open the same check reads 17.0% and fails, as it must.

Benches
-------

The top's runs take 51 to 88 s by sign-off's count, depending on the machine's load, against the 40 s aimed at; the partition's take about 11 s.
The scan benches now assert that no clock edge comes within one ``test_clk`` period of a change of
``scan_en`` or ``test_mode``; a copy that changes ``scan_en`` 1 ns before an edge failed it.
