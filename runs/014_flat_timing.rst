Flat timing across the hierarchy
================================

``make check-flat-timing`` read the routed top of run 013 and the routed partition that it was built
on (run 009's flow), both levels' netlists and extracted parasitics, with each of the eight partition
copies given its parasitics by ``read_spef -path``, one mode and corner a session.
The kit has one set of extraction rules, so the same SPEF serves both corners.
The run took about 6 minutes on two sessions at a time and 3.3 GB a session.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - across the boundary, setup (ps)
     - across the boundary, hold (ps)
   * - func
     - SS
     - -33.9
     - -112.2
     - -12.1
     - -9.1
   * - func
     - FF
     - +126.1
     - -84.5
     - +284.8
     - -4.9
   * - shift
     - SS
     - +647.6
     - -316.4
     - +684.7
     - -181.2
   * - shift
     - FF
     - +680.9
     - -168.8
     - +1,600.6
     - -132.5
   * - capture
     - SS
     - -35.2
     - -113.5
     - -12.1
     - -9.1
   * - capture
     - FF
     - +125.3
     - -85.3
     - +284.8
     - -4.9
   * - bist
     - SS
     - -33.9
     - -112.2
     - -12.1
     - -13.3
   * - bist
     - FF
     - +126.1
     - -84.5
     - +284.8
     - -7.5

The worst paths across the partition boundary in the functional mode at the slow corner::

  u_channel0/u_line_staging.fab_rsp_id[7]  ->  link[0].u_fab_rsp_slice.main_payload_q[263]   -12.1 ps setup
  u_channel2/u_line_staging.fab_rsp_id[7]  ->  link[2].u_fab_rsp_slice.main_payload_q[263]    -8.7 ps setup
  u_channel1/u_line_staging.bq_data[1][124] ->  link[1].u_pc_req_slice.spare_data_q[124]      -9.1 ps hold

The misses inside the top are those of its own routed timing (run 013): hold at the mean-referenced
ports (``fab_req_data`` into the fabric slices, -112.2 ps) and the shift-mode words from the AHB-Lite
registers into the clock and reset unit (-316.4 ps).
Across the boundary, setup misses by up to 12.1 ps on the partition's response identifiers into the
fabric response slices, and hold by up to 9.1 ps (13.3 ps in bist) from the partition's staging
registers into the controller request slices; in shift, the partition chain ends into the top's
lockup latches miss hold by up to 181.2 ps, from the same skew between the trees in test mode.
The partition alone met hold with 9.0 ps (run 009), so the boundary paths lose about 18 ps between the views
and flat timing, more than the 4 to 6 ps that the margin allowed for.
These figures are for the top of run 013, which was built on the partition of run 009; the partition
of run 012 has not been timed flat with a top built on it.
