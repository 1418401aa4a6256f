R7: release run with the corrected floorplan and scan check
===========================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit b870b37 from 19:00 to
20:41 UTC (101 min), with the lock folder beside it. b870b37 changes only the floorplan and scan
check against R6: its chain trace passes the library's two-stage buffer (``bufbuf``), which
placement repair had put on chain 7 after ``sample_newest[12]`` of stage 1, and a register that
samples a constant counts as a synchronizer's first stage only if it has an asynchronous reset or
set, as the reset synchronizer's first stage has. The ends of chains 1 and 2 are registers of stage
0's square-root unit that sample a constant and have neither.

The clone rebuilt R6's and Y5's final DEFs byte for byte (revision A ``0ed98501...``, revision B
``60e9ada9...``), so the layout picture and the figures of :doc:`r6-release` stand for R7.

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed, with three rows of the pending list open:

.. code-block:: text

   floorplan check (netlist)   6 passed, 0 failed, 0 open
   floorplan check (placed)    142 passed, 0 failed, 0 open   (16 chains, 11,111 registers)
   channel bound               every channel's cut holds its nets with its free share
   route log                   whole route, final congestion 0 / 0 / 0
   SRAM capture skew           lag limit 0.50 ns, lead limit 1.00 ns: PASS
   SRAM slew                   PASS on revision A, the rounding change and revision B
   crosstalk bound             24 passed, 0 failed, 1 open (on each of the three layouts)
   flow gate                   30 passed, 0 failed, 0 open
   scan shift                  SCAN SHIFT PASS on each layout
   routed equivalence          6 of 6 items on each layout
   hand-off views              the views agree with the DEF, both revisions, three corners

The open rows are the crosstalk bound's setup misses at the slow corner: revision A -0.158 ns,
the rounding change and revision B -0.807 ns. ``signoff run --release`` was not run on R7's
databases: run Y6 had by then found why the route stage's timing disagreed with the bound, and the
next release run (R8) rebuilds the layouts with that fixed.

Bad input for the corrected check
---------------------------------

``scripts/floorplan_bad_input.tcl`` writes a copy of R6's placed layout in which the end of chain
1 becomes a scan register with an asynchronous reset on a constant input, and the two-stage
buffer on chain 7 becomes a delay cell. The check on that copy::

    FAIL chain_1_end: last bad_end_register
    FAIL chain_7: 293 registers, scan_in to scan_out
    FAIL chains_complete: 401 scan registers on no chain
    139 passed, 3 failed, 0 open

On R6's own placed layout the same check gives 142 passed, 0 failed.
