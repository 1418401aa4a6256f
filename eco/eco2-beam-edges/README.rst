Beam edges
==========

The image window and the structure window can replicate the first and last beam instead of
mirroring the neighbouring beam, chosen by GEOMETRY bit 31 (EDGE_REPLICATE), which resets to 0
(mirroring, as in revision A). ``beam-edges.patch`` applies on top of the rounding patch. The
block specification gives the rule (section Revision B, Beam edges) and the interface
specification the register bit (section Beam-edge mode).

The patch changes:

* ``osrad_pkg``: the configuration set gains ``edge_replicate`` as its most significant field, so
  every other field keeps its bit position,
* ``osrad_ring``: the register bit, its write and read at GEOMETRY, and its place in the set,
* ``osrad_window`` and ``osrad_structure``: the input ``replicate`` and the row multiplexers of the
  first and last beam,
* ``osrad_stage``: the applied set's bit to both windows.

The transfer register, the delivered set and both stages' applied sets carry the bit without a
change of their text, because they are of the set's type. The update keeps its rule that no flux
crosses the first or last beam.

Cones
-----

The figures come from ``make eco-compare``, which compares the synthesized netlist of both patches
with that of the rounding patch alone, both synthesized by revision A's script and settings.

.. list-table::
   :header-rows: 1

   * - item
     - with rounding
     - with rounding and beam edges
   * - registers with a changed fan-in
     -
     - in each stage ``u_window/centre[47:32,15:0]``, ``u_window/window[143:128,47:32]`` and
       ``u_structure/pair[95:64,31:0]`` (128), and ``u_ring/port_out_data[31]`` (1), 257 in all
   * - new registers
     -
     - ``u_ring/edge_replicate``, ``u_config_cdc/transfer[109]`` and ``set[109]``,
       ``u_control/applied[109]`` in each stage (5)
   * - cells that reach only these registers
     - 272
     - 517
   * - cells to add, up to nets whose function the netlist before already has
     -
     - 509 (257 in stage 0, 249 in stage 1, 3 in the ring node)
   * - cells that no longer serve
     - 256 (one ``a22o`` for each row bit)
     -
   * - whole netlist
     - 68,574 cells, 11,113 registers
     - 68,744 cells, 11,118 registers
   * - setup slack by the synthesis estimate of the layout
     - 0.14 ns
     - 0.13 ns

``port_out_data[31]`` equals its old function on every random pattern, because a read of GEOMETRY
is too rare among them, and is listed because it reads the new register. Its two or three cells
for the read data are not in the count.

A full synthesis builds each changed row bit from scratch (an ``a221o`` and an ``and2`` where
revision A had one ``a22o``), so it would add 509 cells, over the limit of 300 for one change. The
function needs less. A 2:1 multiplexer in front of the existing one, on the mirrored row's input
and selected by ``replicate``, gives the new rule, and one such multiplexer serves both the
centre and the window register of a bit. That is 32 multiplexers in each image window (rows b and
b-2, 16 bits each) and 64 in each structure window, 96 in a stage and 192 in all, with about 8
buffers for the two select nets of 96 loads, 5 flip-flops and about 6 cells in the ring node,
about 211 cells. This count is derived from the netlists and not measured on a changed layout.
The change on the routed database should therefore be made in that form and proved equal to the
patched RTL, not taken from the synthesized netlist.

Checks
------

``make revb-equiv`` proves the synthesized netlist equal to the patched RTL (equivalent, 888
compare points).

The top-level bench, unchanged, ran on the patched RTL from ``build/revb`` with the expected frames
of revision B hardware and EDGE_REPLICATE at 0 (``make revb-bench``). Seven of the nine runs pass.
``statistics`` fails on the rounding, as described for the first patch. ``registers`` fails in 4
checks, each a read of GEOMETRY that returns bit 31 as written, where the bench's register model
keeps revision A's mask (``03ff01ff``). Its frames pass.

The unit benches of both windows pass on the patched RTL with ``replicate`` tied to 0 (a copy of
each bench with that one line added, not committed). The unit bench of the ring node fails only on
the new bit: the set leaves with bit 109 where its model has none, and GEOMETRY reads bit 31 as
written.

A bench for revision B must set EDGE_REPLICATE through GEOMETRY bit 31 with the rest of the set.
The top-level bench's ``+revision=B`` mode writes CONTROL bit 1 with each COMMIT instead, which
both revisions ignore, so that mode cannot check this patch as it stands.
