First synthesis of both levels
==============================

The first netlists of the complete RTL were synthesized at the slow corner (SS, 0.63 V, 100 C)
with kept registers, inferred clock gates and all three thresholds, LANES = 4.
Both levels came out about twice the size that the plan budgets.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SLVT share
     - area (um2)
     - plan (cells, flops)
   * - mce_channel
     - 58,781
     - 16,792
     - 2,588
     - 4.8%
     - 14,809 (5,219 of it macros)
     - 33,000, 7,500
   * - mce_top
     - 50,171
     - 15,981
     - 16
     - 4.6%
     - 140,451 (partition views included)
     - 28,000, 14,400

The partition's flops split as follows: encoder 5,560, decoder 4,224, line staging 2,882,
request queue 2,490, memory wrappers 1,459 and BIST engine 163.
LANES stays 4, since the size limit of 66,000 cells still holds and the restore interval
depends on it.
Later netlists of the same RTL as it was completed came to 57,147 to 59,401 cells with
16,947 to 16,953 flops.

Synthesis foresaw a miss of 148 ps at the partition, on a path from ``u_request_queue.write_q``
to the enable of an inferred clock gate (the notes are in ``tools/logs/001_first_synthesis.txt``).
That path is the enable of an inferred clock gate behind 25 levels of the request queue's
write decode, and is listed for the RTL owners in ``runs/table.rst``.

Scan chains
-----------

With ten chains a partition, 16,953 flops made chains of 1,695 flops, over the limit of 800.
The partition and the top now have 24 chains each (``scan_in[23:0]`` at a partition, and chains
192 to 215 for the top's own), which gives 706 or 707 flops a partition chain and 665 or 666 a
top chain.
