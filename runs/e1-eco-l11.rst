E1: both engineering changes on layout L11
==========================================

The change stage ran on the routed database of layout L11 (commit db8162e, 4 threads), first the
rounding on revision A, then the beam edges on the rounding's result. Figures are the stage's own,
on the flow's extraction. Sign-off's figures for these changes come from the release run, which
has not been recorded.

.. list-table::
   :header-rows: 1

   * - change
     - gates (on spares)
     - new registers
     - cells added, moved, removed
     - nets rerouted
     - setup, hold (ns)
     - slew and load misses left
   * - rounding
     - 216 (29)
     - 2 (``scaled_flux[19]`` of each stage)
     - 218, 0, 130
     - 452
     - +0.007, +0.144
     - 0
   * - beam edges
     - 202 (10)
     - 5 (ring register, transfer, pixel-side set, two applied sets)
     - 259, 0, 9
     - 600
     - +0.007, +0.144
     - 7 slew, 2 load

Each new register joined the clock leaf of its nearest register behind the same clock gate and the
scan chain behind it. The first try of the beam-edge change stopped with "no register behind
ring_clk": the ring clock's tree on this layout uses ``bufinv`` cells, which the stage's tracing of
clock sinks did not follow (fixed in db8162e).

The beam-edge change leaves 7 slew and 2 load misses in the flow's own check after its repair
rounds, where the rounding leaves none. They are not diagnosed yet. Not run here: the sign-off
command, the scan shift simulation and the routed equivalence of either change.
