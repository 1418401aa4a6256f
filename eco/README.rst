Engineering changes
===================

Revision B is revision A with two engineering changes made after netlist freeze. Each change is a
patch to a copy of the frozen ``rtl/``, applied in order, so that ``make synth`` still rebuilds
revision A from its own files. The behaviour of revision B is specified in the block specification
(section Revision B) and the interface specification (section Beam-edge mode).

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - copy
   * - ``eco1-rounding/``
     - the final adder rounds half up, with saturation at 0 and 65535
     - ``build/eco1``: revision A with rounding
   * - ``eco2-beam-edges/``
     - GEOMETRY bit 31 (EDGE_REPLICATE) selects replicated beam edges
     - ``build/revb``: both patches, revision B

A copy is a small project root. It holds the patched ``rtl/``, a copy of ``tb/`` with the bench
patches of its revision (the make variables ``ECO1_BENCH_PATCHES`` and ``REVB_BENCH_PATCHES``)
and ``tests/cases/`` with the expected frames of revision B hardware. A patch that does not
apply exactly, without fuzz, stops the rule and leaves no stamp.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco1-rtl``, ``revb-rtl``
     - copies ``rtl/`` and ``tb/`` and applies the patches
   * - ``eco1-synth``, ``revb-synth``
     - synthesizes a copy by revision A's rule and script into ``build/eco1/synth`` or
       ``build/revb/synth``
   * - ``eco1-equiv``, ``revb-equiv``
     - proves that netlist equal to the copy's RTL by revision A's equivalence rule
   * - ``eco1-cases``, ``revb-cases``
     - writes the case list's expected frames for revision B hardware into the copy
   * - ``eco1-bench``, ``revb-bench``
     - every run of ``design.json`` on a copy, from the copy's root, logs in its ``bench/``
   * - ``eco-compare``
     - registers with a changed fan-in and the cells of those cones, each change against the
       netlist before it (``compare.rpt`` beside each netlist)
   * - ``eco``
     - both proofs, both case sets and the comparison

The copies' synthesis and proofs run at ``ECO_THREADS`` (4) threads and read the SRAM view from
``build/eco-work/views``. Revision A synthesized at four threads is identical to its netlist at
eight.

Expected frames for revision B
------------------------------

``osrad_model case --revision B LIST DIR`` computes every case of a list on revision B hardware:
the final adder rounds, and a case marked ``B`` sets EDGE_REPLICATE while a case marked ``A``
leaves it at 0. Without ``--revision`` each case runs on its own revision, as ``make cases`` has
always done, and ``--revision A`` runs every case on revision A, which ignores the bit. The case
names stay the same, so a bench finds a case's frames under its name in the folder that it reads.

The top-level bench reads ``tests/cases/`` from the folder in which it runs. The ``eco1-bench``
and ``revb-bench`` rules therefore run it from the copy, where that folder holds revision B's
frames, and the unchanged bench then checks revision B with EDGE_REPLICATE at 0. The sign-off runs
the bench from the project's root, so a bench patch for revision B must read its list and frames
from ``build/revb/tests/cases`` (the data folder of ``design_revb.json``), load the cases marked
``B`` for runs with EDGE_REPLICATE at 1, and write that bit as GEOMETRY bit 31.

Design files
------------

``design_eco1.json`` and ``design_revb.json`` are ``design.json`` with the RTL, the bench and its
data taken from the copies, for a sign-off configuration of each revision. The copies must be made
(``make eco``) before a sign-off reads them. Revision A's bench, unpatched, fails in a copy where
rounding or the new bit changes what it expects (see each patch's notes).

Comparison
----------

``compare.py`` flattens two netlists and simulates both on the same 4,096 patterns, drawn from the
names of the register outputs and top inputs. A register whose next state, clear or preset
differs, or whose fan-in reads a register that the other netlist lacks, has a changed fan-in.
Cells are then counted from the changed registers back to the nearest nets whose function the
netlist before already has, which is what a change on the routed database would have to add. The
check is by simulation, so a register listed as unchanged is not proved unchanged, and a full
synthesis rebuilds logic that a hand-made change would keep, so its counts are an upper estimate.
