R6: release run of the present flow
===================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit e7b3e50, started empty
at 16:30 UTC, where the lock folder stands beside it. At 16:42, while the flow ran, the clone was
moved to commit f9b65dc, which changes only the pending list's crosstalk rows and the beam-edge
change's frozen exceptions to the figures and names of run Y5's layouts. The flow reads neither,
and sign-off read the new configuration. The clone rebuilt run Y5's final DEFs byte for byte
(revision A ``0ed98501...``, revision B ``60e9ada9...``).

.. image:: r6-routed.png
   :width: 600

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (R4), A
     - revision A
     - rounding change
   * - setup, hold
     - +0.078, +0.146 ns
     - +0.393, +0.110 ns
     - +0.015, +0.110 ns
   * - port skew, clock slew
     - 0.456 ns, 112 ps
     - 0.215 ns, 118 ps
     - 0.217 ns, 118 ps
   * - IR drop, power
     - 0.496%, 277 mW
     - 0.514%, 278 mW
     - 0.514%, 278 mW
   * - cells added or moved
     -
     -
     - 266 (limit 300)
   * - global route at its end
     - 61 gcell edges over, off-track routing
     - no edge over, on the tracks
     - no edge over
   * - north row cut after the clock tree
     - 627 nets of 602 tracks
     - 651 of 693 (6.1% free)
     -
   * - worst SRAM signal input, slow corner
     - 1.201 ns
     - 0.442 ns
     - 0.442 ns
   * - crosstalk bound, setup func slow
     - -1.240 ns
     - -0.158 ns (open)
     - -0.807 ns (open)

The global route, cut, SRAM slew and crosstalk figures are those of run Y5, whose layouts R6
rebuilt byte for byte. The first own check, the floorplan and scan check, failed::

    FAIL chain_1_end: last u_stage0/u_eigen/u_radius/root_reg\[0\]\[7\]$_DFF_P_
    FAIL chain_2_end: last u_stage0/u_eigen/u_radius/partial_reg\[0\]\[6\]$_DFF_P_
    FAIL chain_7: 293 registers, scan_in to scan_out
    FAIL chains_complete: 401 scan registers on no chain
    138 passed, 4 failed, 0 open

The chain ends and chain 7 come from the chain-end change of commit e7b3e50, which moves a unit
of registers to the end of its chain; the cause of the short chain is not yet found. The scan shift
simulation of the same run passed (``scan registers 11111, on chains 11111, registers without scan
input 0``, ``SCAN SHIFT PASS``), so the final netlist's chains are complete and the check's trace
disagrees with it. The channel bound, the global route check, the flow gate (30 passed), the SRAM
slew check and the crosstalk bound (24 passed, 1 open, on each layout) passed as well. The other
own checks were still running when this record was written, and ``signoff run --release`` has not
been run on R6's databases. Release 1.1 is not declared.
