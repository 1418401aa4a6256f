X1 to X3: the flow extracts as sign-off extracts, and routes detoured nets afresh
=================================================================================

Layout L11 (floorplan revision A) left two open items: two ring pins at 1.569 ns of slew in
sign-off against the SDC's 1.5 ns, and the flow gate reading -0.104 ns of setup where sign-off
read +0.153 ns. These runs found one cause under both. Slack and slew are at ss_100C_1v60 in the
``func`` mode.

X1: two extractions of one database
-----------------------------------

The routed L11 database (rebuilt at e5692b7, which lays out L11 unchanged) was timed twice in
the layout tool, once with the layout tool's own extraction as the flow wrote it and once with a
SPEF that OpenROAD's extractor wrote from the same DEF, with the same calibre rules and cut
resistances:

.. list-table::
   :header-rows: 1

   * - figure
     - layout tool's extraction
     - OpenROAD's extraction
     - sign-off (run R1, same layout)
   * - worst setup slack
     - -0.106 ns
     - +0.108 ns
     - +0.153 ns
   * - slew at ``u_ring/load_slew13499/A``
     - 1.45 ns
     - 1.57 ns
     - 1.569 ns
   * - slew violations
     - 0
     - 2 (both R1 pins)
     - 2

OpenROAD's extraction gives sign-off's slew figures, and the flow therefore extracts with it
from now on (``extract_layout`` in ``flow/settings.tcl``: after routing, in every repair round,
at the finish, in the flow gate and in the change stage).

The two pins load ``u_ring/net10611``, a net of three pins within 70 um of each other
(driver ``u_ring/wire17636``, a buf_12 at (1356, 1155)), with 0.524 pF of wire: it was routed
2,681 um, up to the core's north edge, west to x = 880 and back. The global router's report
shows the gcell between driver and loads full (vertical capacity 2, usage 2 at
(1345.5, 1124.7)). A search of the database found nine nets routed over eight times the span of
their pins (2.2 to 2.7 mm each). Destroying the wires of those nine alone and routing them
again, in one incremental pass with no other change, took ``u_ring/net10611`` to 88.5 um and
each of the others to under 340 um.

X2: rerouting detours together with the repairs
-----------------------------------------------

The flow's repair rounds then destroyed the wires of every net over 500 um long and over four
times its pins' span, in the same incremental pass as the round's repairs. Round 1 left 18 such
nets and a slew 248% over its limit: the repairs' new cells made the pass overflow, and its
passes around the overflow made new detours. With a pass of their own for the detours, one net
still ran 3,614 um between two cells 380 um apart (``net7757``, 5.7 ns of slew, setup
-3.4 ns): 24 antenna diodes, which repair had placed along an earlier detour, spread its pins
over 860 x 700 um, and the detour test counted them in the span.

X3: detours routed alone, without their diodes
----------------------------------------------

The detour test leaves diodes out of the span; a detoured net loses its diodes with its wire,
is routed in a pass of its own after each round's detailed route (up to three passes), and
antenna repair places new diodes on the new route where needed. The rounds now stop when slews
and loads keep 5% of their limits (15% before, which was to cover the old extraction's
difference).

.. list-table::
   :header-rows: 1

   * - point in the flow
     - nets on detours
     - setup (ns)
     - hold (ns)
     - slew inside limit
     - load inside limit
   * - after the first detailed route and detour pass
     - 4, then 0
     - +0.123
     - +0.015
     - -104%
     - -95%
   * - round 1
     - 16, then 0
     - +0.101
     - +0.130
     - -12%
     - -5%
   * - round 2 (end)
     - 5, then 0
     - +0.078
     - +0.146
     - +18%
     - +44%

.. image:: x3-routed.png
   :width: 600

X3's routed layout (``make final-picture``): the two macro rows with their channels, and the
band of logic between them.

Sign-off subset (``--only placement,electrical,clocks,slack``) on X3's final layout, at commit
3197612::

    PASS  clocks       16 of 16 items passed, 202 s
    FAIL  electrical   19 of 20 items passed, 116 s
          fail pending/slew/*: nothing fails under the pending row osrad:electrical:slew/*: remove the row
    figures: ... setup_slack_ns=0.078162 hold_slack_ns=0.14617

Setup and hold in sign-off equal the flow's own figures to the picosecond. The slew row was
removed from the pending list. The whole sign-off of this layout is the release run's.

The channel bound on X3's placement (the placement of L11, unchanged by these runs) passes every
channel and the south row's cut, and finds 608 nets across the north row's cut against 602 free
tracks. The routed layout of X3 crosses the line under the north row (y = 1,101.75 um) with 561
vertical wire segments in the channels (354 on met2, 207 on met4), and global routing ended with
no overflow (corrected by run X4: global routing ended with 61 gcell edges over capacity, after
routing met3 and met4 below their track pitch; detailed routing resolved them): repair and the
clock tree change the netlist after placement. The bound was first
judged for whole rows at run F3 (590 against 602); it had not been run since run L6 moved the ring
clock and reset pins into north channel 2. On the netlist after the clock tree, which is the one
that global routing takes, the same cut reads 627 nets against 602 tracks. That more nets cross
the cut than it has free tracks, while the routed layout shows no overflow and 561 segments in the
channels, is not explained: either the bound's capacity (the global router's free tracks of the
two gcell rows at the cut) or its placement of the SRAM pins' terminals is off. The row is listed
as open in the pending list, and the channel bound now reads that list. (Run X4 found the cause:
the layout crosses the cut with met4 wires packed below their track pitch and with wrong-way jogs,
which the bound's track model does not have.)

The flow gate, run by CI on X3's layout at commit 8052311, passes every item (setup +0.078 ns and hold +0.146 ns over both modes at both corners) and fails only on its
pending row for negative setup, under which nothing fails any more; the row was removed.

A sign-off subset of the rounding change on X3's layout (``--only
frozen,electrical,slack,parasitics,crossings,goals``, commit fb39277) passed crossings,
electrical, parasitics and slack (setup +0.058 ns, hold +0.146 ns, 217 cells added, none moved),
and failed frozen only because its except list named three revision A diodes that the change's
sweep removes: sign-off does not count them as a change (``3 frozen.except names that match no
change``), so they were taken off the list again.
