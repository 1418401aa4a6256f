Rounding
========

The final adder of each stage rounds to nearest instead of truncating. ``rounding.patch`` adds
2^19 to the sum I(0,0)·2^20 + F·T before the shift by 20, so a half code rounds up toward plus
infinity, and the saturation at 0 and 65535 acts on the rounded value. The block specification
gives the rule and its test cases (section Revision B, Rounding). The patch applies to revision
A's ``rtl/`` and changes one expression of ``osrad_update``.

Cones
-----

The change touches the final adder and saturation of ``osrad_update`` in both stages. Revision A's
synthesis dropped ``scaled_flux[19:0]``, which the truncated result does not read. Bit 19 is now
read, so ``scaled_flux[19]`` returns as a register of each stage, fed by the lowest columns of the
time-step multiplier, which revision A built only for their carries.

The figures below come from ``make eco-compare``, which compares the synthesized netlist of this
patch with revision A's, both synthesized by revision A's script and settings at four threads
(revision A's netlist is then identical to the one that ``make synth`` writes). A register's fan-in
counts as changed when its next state differs on the comparison's random patterns.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision A with rounding
   * - registers with a changed fan-in
     -
     - ``value[15:0]`` of ``u_update`` in each stage (32)
   * - new registers
     -
     - ``scaled_flux[19]`` of ``u_update`` in each stage (2)
   * - cells that reach only these registers
     - 193
     - 202
   * - cells to add, up to nets whose function revision A already has
     -
     - 259 (113 in stage 0, 146 in stage 1)
   * - cells of revision A that no longer serve
     - 141
     -
   * - whole netlist
     - 68,623 cells, 11,111 registers
     - 68,574 cells, 11,113 registers
   * - setup slack by the synthesis estimate of the layout
     - 0.18 ns
     - 0.14 ns

Of the 259 cells to add, 70 and 79 lie in the cone of ``value`` and 43 and 67 in the cone of
``scaled_flux[19]`` (stage 0 and stage 1). The count rests on a full synthesis, which rebuilds the
multiplier's low columns in its own way. No net of revision A's multiplier gives bit 19 by an
exclusive or of two or three of its nets, so a change on the routed database needs new cells
there too. The 259 cells are under the limit of 300 for one change.

Checks
------

``make eco1-equiv`` proves the synthesized netlist equal to the patched RTL (equivalent, 888
compare points). Revision A's netlist against the patched RTL is reported not equivalent, as it
must be.

The top-level bench, unchanged, ran on the patched RTL from ``build/eco1`` with the expected frames
of revision B hardware (``make eco1-bench``). Eight of the nine runs pass. The ``statistics`` run
fails as expected: the bench computes the next speckle scale from ``stats_a``'s rounded sums as
4017, while the case list's ``stats_b`` carries 4018, the scale from revision A's sums, and
``stats_b``'s frame then differs. A bench for revision B needs that case with 4017.

The unit bench of ``osrad_update`` fails on the patched RTL in 2,612 of 7,247 stencils (the ten
that it prints are each one code above the truncated value), because its own reference truncates
and it applies only the model's truncating vectors. A bench for revision B applies the vectors
with revision 1 and rounds in its reference.
