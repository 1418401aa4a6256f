F1 to F3: the outline at 58% starting utilization
=================================================

These runs took the frozen netlist (68,611 cells, 702,051 um² with scan flops) into the outline
that the requirements' 58% starting utilization gives, 2,710.78 x 1,806.08 um (4.896 mm²), against
5.37 mm² in run S3. Six turned SRAMs leave each row 191.3 um for its seven channels, against 320 um
before. Each run went through the floorplan, scan, pins, grid, placement and clock tree into the
global route, which stops on any overflow. Each took under two minutes on 8 threads.

The nets through each channel's mouth were first counted on the placement of run S3 (36 to 90 for
most channels, 183 for the north centre channel with the ring). Every net from a macro's long edge
must cross the mouth on met2 or met4, so the whole north row, with its 105 ring pins, needs about
560 crossings of the line between the row and the band, against about 3 free tracks per um.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - north nets per um
     - WNS placed (ns)
     - overflow
     - where
   * - F1
     - draft, not committed
     - channels in proportion to their nets, ring pins and fence in a 60 um north centre channel
     - 3.0
     - -0.20
     - 754 tracks
     - north centre channel (313), north channels 4 to 6 at their mouths
   * - F2
     - draft, not committed
     - east end macros mirrored so that write data faces the die edge, end channels of 3 to 6 um
       routed over the die margin
     - 2.7
     - -0.08
     - 289 tracks
     - the ring's fence in the north centre channel (169), a few at mouths
   * - F3
     - af55fad
     - ring pins split, requests in through north channel 2 and out through north channel 4, each
       with its own fence
     - 2.7
     - 0.00
     - 0
     - none in the final route
   * - L5
     - af55fad
     - F3 through detailed routing, GDS
     - 2.7
     - +0.247 routed
     - 0
     - 0 router violations; one reset net in the centre channel detoured

F1's congestion (red) sat at the mouths of the north channels and over the ring fence, while the
south row, at 2.3 to 2.5 nets per um, routed clean:

.. image:: f1-congestion.png
   :width: 600

F2 cleared the mouths. What remained was the ring fence, whose 103 registers and 105 port buffers
filled the top of one channel that also carried two macros' wires:

.. image:: f2-congestion.png
   :width: 600

F3 placed (congestion map of its global route next to it, one gcell over by one track in an
intermediate pass and none in the final one):

.. image:: f3-placed.png
   :width: 600

.. image:: f3-congestion.png
   :width: 600

Channel bound of F3 (whole rows and the tightest channels):

.. code-block:: text

   channel   between                                x_um width_um      g      c
   north 2   u_stage0 u_grad_b | u_stage0 u_tensor_a    875.6     49.0    203    292
   north 4   u_stage1 u_img0 | u_stage1 u_grad_b   1786.9     49.4    200    301
   south row core edge | band                        0.0   2710.8    465    614
   north row core edge | band                        0.0   2710.8    590    602

L5 routed with 0 router and 0 antenna violations and setup +0.241 ns, hold +0.147 ns in the flow's
own extraction. Its five repair rounds on the extracted wires did not clear the slew of one net,
``net6593``, which the router took from the north centre channel at x = 1,347 um through north
channel 2 at x = 897 um and back, so that four antenna diodes landed on it and its slew reached
2.0 ns against 1.5 ns. That net is part of the buffer chain from ``ring_rst_n`` in the centre
channel to the ring's reset synchronizer. The ring clock and reset pins then moved into north
channel 2, beside the ring's requests in (commit of run L6).

Not run on F1 to F3: detailed routing. On L5: sign-off.
