OSRAD integration notes
=======================

The block ``osrad`` is delivered as a hard macro for chip integration. It is one flat level
with its own sign-off, placed once per chip between the frame-buffer controller on its west edge
and the frame-buffer write port beyond the scan converter on its east edge. The outline, the
macro rows and the pin groups are derived in the block specification (section Floorplan), and
everything seen at the ports and registers is specified in the OSRAD interface specification.

Views
-----

``make handoff`` writes revision A's views from the final database of the layout flow into
``build/osrad/handoff/`` and revision B's from the database of its engineering changes into
``build/revb/handoff/``. The router writes the abstract, the netlist, the timing views and the
constraints, each timing view in a session of its own with only its corner's cell library and
parasitics loaded. Each folder also holds the ring register map (``osrad_registers.csv``), generated
from that revision's ring node RTL and the interface specification's register table.

The two revisions have the same outline, pins, pin order, supply straps, macros, clock tree and
placement, because the changes add no port and are frozen against all of these. They differ only
in the GEOMETRY register's bit 31 (EDGE_REPLICATE, which reads 0 in revision A) and in the
arithmetic (rounding in the final adder, replicated beam edges when the bit is set). The netlist,
the timing views and the SPEF differ by the changed cones.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made from
   * - ``osrad.gds``
     - layout, top cell ``osrad``, with the cells and SRAMs merged from the PDK's own layouts and
       every pin shape also on its layer's drawing datatype
     - the final DEF, by the flow's GDS merge
   * - ``osrad.lef``
     - abstract: outline, pins with their antenna data, and obstructions that are exact within
       20 um of the outline and close the interior on every layer
     - the final database
   * - ``osrad_ss_100C_1v60.lib``, ``osrad_tt_025C_1v80.lib``, ``osrad_ff_n40C_1v95.lib``
     - timing model of the ``func`` mode: setup and hold at the inputs, clock to output, clock
       tree insertion of ``clk`` and ``ring_clk``, pin loads and limits
     - the final database, the corner's parasitics and the block's constraints without their input
       driver
   * - ``osrad.v``
     - netlist without fill and tap cells and without supply ports. Antenna diodes stay, because
       the parasitics name their pins.
     - the final database
   * - ``osrad_ss_100C_1v60.spef``, ``osrad_tt_025C_1v80.spef``, ``osrad_ff_n40C_1v95.spef``
     - parasitics, extracted with the PDK's maximum, nominal and minimum calibre rules and the
       kit's cut resistances
     - the final extraction of the layout flow, by OpenROAD's extractor from the final DEF, as the
       sign-off command extracts
   * - ``osrad_func.sdc``, ``osrad_shift.sdc``
     - the constraints of each mode as they apply to the final layout, written out in full, so
       they need none of the project's own constraint files
     - the block's constraints without their input driver
   * - ``osrad_pins.csv``
     - pin order, see Pins
     - the final DEF

Each timing view and each SDC is written without the ``sky130_fd_sc_hd__buf_4`` driver that the
block's sign-off assumes on every input. The chip's own drivers take its place, and a timing model
written with a driving cell would count that cell's delay into every arc.

The rule checks every view against the final DEF before it ends. The netlist must link against
the PDK's cell and SRAM views and have exactly the DEF's signal ports, with their directions. The
abstract must have exactly the DEF's pins, with their directions and every pin shape to the
nanometre. Each timing view, read alone in the router's timing engine, must have exactly the
DEF's signal pins and directions. The rule does not compare the GDS with the abstract (the
block's sign-off judges the GDS by DRC and LVS), nor the timing views with flat timing, nor the
parasitics or constraints with the netlist.

Pins
----

The pin order is generated from the final DEF and is not kept in this document. ``make handoff``
runs ``scripts/pin_order.tcl``, which writes ``osrad_pins.csv`` with one row for each pin shape.
The script fails if the DEF's pin count disagrees with its pins, if a pin is not placed, or if a
pin shape touches no edge or more than one edge of the outline.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``pin``, ``direction``, ``use``
     - port name with its bit, ``input``, ``output`` or ``inout``, and ``signal``, ``power`` or
       ``ground``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``order``
     - position in the order along the edge, counted west to east on the north and south edges and
       south to north on the east and west edges
   * - ``position_um``
     - centre of the shape along its edge, from the outline's south-west corner
   * - ``layer``
     - metal layer of the shape
   * - ``x1_um``, ``y1_um``, ``x2_um``, ``y2_um``
     - the shape's rectangle, from the outline's south-west corner

Every signal pin is 1 um deep from the outline. The stream pins are on met3 at the west and east
edges, and the ring, clock, reset and scan pins are on met2 and met4 in turn in the centre channels
of the north and south edges. The specification's Pins table gives each group's pitch and span.
Release 1.1 declares met3 and met4 tracks at 0.615 um, and every met3 and met4 pin stands on one of
them, so its pins lie up to 0.305 um from their places in release 1.0, in the same order. The pin
order file of each release gives its positions.

Supplies
--------

The block has two supply pins, ``VPWR`` (power) and ``VGND`` (ground). The SRAMs' own ``vccd1`` and
``vssd1`` are joined to them inside the block. The block's power grid ends in met5 straps that run
west to east across the whole die, and each pin shape is the end of one strap at the west or east
die edge, 1.6 um deep and as wide as its strap. The pin order lists every shape with its edge,
height and width. Both edges carry the same straps at the same heights, 11 of ``VGND`` and 12 of
``VPWR`` on the 4.90 mm² outline, from 10 um to 33 um wide. The rest of the grid (the met5 straps
inside the outline, the met4 straps and the met1 rails) is not part of the pins, and the abstract
closes met1 to met5 over the interior, so no chip wire may cross the block.

met5 is the PDK's top metal and the block's straps cover the die, so the chip joins the grid only
at the strap ends. Each strap is continued outside the block at its own height and width, from the
edge of its pin shape to the chip's grid beside the block, for example met4 straps of the right net
along both edges, joined to the continuations by met4 to met5 vias. Every strap must be fed at both
of its ends, since the block's drop is measured that way. The chip connects its supply nets to the
instance's ``VPWR`` and ``VGND`` pins by name, whatever it calls them (``vccd1`` and ``vssd1``, say).

The requirements limit the static drop to 3% of the supply per rail. The block's drop is measured
from its pin shapes, each held ideal, with each SRAM taken at 6 mW as the requirements assume. It is
0.46% on ``VPWR`` and 0.51% on ``VGND`` on the 4.90 mm² outline (run G1c). The drop in the chip's
grid up to the pins and along the continuations comes on top of it, so the chip must budget its own
part within the remaining share. A strap fed at one end only drops four times as much along the
block as one fed at both.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - function at the chip
   * - ``clk``
     - south
     - pixel clock, 100 MHz
   * - ``ring_clk``
     - north
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - south
     - pixel reset, active low
   * - ``ring_rst_n``
     - north
     - ring reset, active low
   * - ``scan_en``, ``test_mode``
     - south
     - 0 in functional operation, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - south
     - 16 chains, chain 15 on ``ring_clk`` and the others on ``clk``

The resets assert asynchronously and are released inside the block by its own synchronizers, so
the chip need not order them or release them on a clock edge. Their minimum lengths and their
effects are given in the interface specification (section Resets), and the scan shift mode in its
section Scan shift.

The port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. The timing views give the clock tree insertion of each clock (``max_clock_tree_path`` and
``min_clock_tree_path`` on ``clk`` and ``ring_clk``), and the chip's clock tree must clock the
flops on the far side of each port at that latency. If they are clocked at the block's clock pin
instead, the block's input registers capture one insertion delay later, and hold at the inputs
fails.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget each way in ``func`` (ns)
     - load at sign-off (pF)
   * - west
     - ``s_axis_*``
     - ``clk``
     - 4.0
     - 0.010 on ``s_axis_tready``
   * - east
     - ``m_axis_*``
     - ``clk``
     - 5.0
     - 0.020 on each output
   * - north
     - ``ring_*``
     - ``ring_clk``
     - 18.0
     - 0.020 on each output
   * - south
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 5.0
     - 0.020 on each output

In the ``shift`` mode both clocks run at 20 MHz and every port has 10 ns each way. ``m_axis_tready``
is the only input that is not registered at its edge. It loads the output register and pops the
output buffer directly, so its 5 ns budget leaves the other half of the cycle to the block.

Ring node
---------

The node number is the parameter ``RING_NODE`` of ``osrad`` (default 8'h10). It is compared with
``ring_in_addr[15:8]`` in the synthesized logic, so the delivered netlist and layout answer to
node 0x10 only. Another node number needs a new synthesis and layout. The register map, the ring
protocol and ``ring_in_ready`` are specified in the interface specification (sections Register
ring and Registers). Revision B adds the EDGE_REPLICATE bit as bit 31 of the GEOMETRY register and
changes no other register.

Timing views
------------

The clock-to-output arcs of the timing views are written without the block's on-chip variation
derate, whereas the setup and hold arcs at the inputs already contain it. The
chip's own derate of the cell delays (5% early and late in the block's constraints) must
therefore apply to the ``osrad`` cell like any other. Without it the views give clock-to-output
delays that are shorter than in flat timing for setup and longer for hold, by the derate.

The views are of the ``func`` mode. ``scan_en`` and ``test_mode`` are held at 0 in it, so the
views have no arcs for them. Scan shift at the chip is timed with the netlist, the parasitics and
``osrad_shift.sdc``.

Estimates
---------

The SRAM has a typical-corner timing view only, which the slow and fast sessions use with the
10% derate of the block's constraints. No arc of the timing views passes through an SRAM, so the
boundary arcs do not rest on it, but every internal slack of the block at the slow and fast
corners that includes an SRAM delay is an estimate. The IR drop rests on the assumed SRAM power and
is an estimate as well.
