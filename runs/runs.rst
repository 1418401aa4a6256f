Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 in the ``func`` mode, with 5%
derates and 0.3 ns setup uncertainty; before the clock tree the clocks are ideal. Area is the
standard-cell area of the scan-inserted netlist. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - P1
     - draft of the layout stages, not committed
     - placement, global route
     - -0.18
     - -0.36
     - not run
     - 1,008 tracks
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - P2
     - draft of the layout stages, not committed
     - placement, global route
     - -0.16
     - -0.27
     - not run
     - 0
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - P3
     - 9521c85 (RTL uncommitted, see record)
     - placement, global route
     - -0.17
     - -0.44
     - not run
     - 0
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - L1 / S1
     - 62e4bbb
     - GDS, whole sign-off
     - +0.074
     - 0
     - +0.139
     - 0
     - 0 router, 24 npc.2 in the kit's DRC
     - 735,080 (placed, with buffers and taps)
     - :doc:`s1-first-signoff`
   * - L2 / S2
     - 98f72d2
     - GDS, whole sign-off
     - +0.773
     - 0
     - +0.147
     - 0
     - 0
     - 743,240 (placed)
     - :doc:`s2-s3-signoff`
   * - L4 / S3
     - 90b45e5
     - GDS, whole sign-off
     - +0.211
     - 0
     - +0.144
     - 0
     - 0
     - 730,010 (placed)
     - :doc:`s2-s3-signoff`
