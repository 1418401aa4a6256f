L5 to L12 and S4: closing the 4.90 mm² outline
===============================================

These runs took the floorplan of run F3 through detailed routing and GDS, and judged each result
with the sign-off command, whole (S4, on L7) or with ``--only placement,electrical,clocks,slack``.
Each layout took 4 to 14 minutes on 8 threads. Slack is sign-off's at ss_100C_1v60 in ``func``.

Sign-off's own extraction runs OpenROAD's extractor, and the flow's runs the router's. On the
S3 database the flow's extraction gave 578.0 pF of total capacitance against sign-off's 538.1 pF
(7.4% more, with 41% more coupling capacitors), so the flow's setup read -0.093 ns at
``u_stage0/u_eigen/u_radius/partial_reg[1][12]`` where sign-off's parasitics gave +0.10 ns at the
same endpoint in the same timer. That is a pessimism the flow keeps. The via cut resistances, which
the technology LEF leaves out, were set to the kit's values before every extraction of the flow, as
sign-off sets them. Slews went the other way: some long nets in the ring node read up to 5% more
slew in sign-off than in the flow, so the repair rounds keep 15% of every slew and load limit.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow after routing
     - sign-off
   * - L5
     - F3 routed
     - setup +0.247, one net at 2.0 ns slew
     - not run
   * - L6
     - via cut resistances in the flow's extraction
     - slew 0.8 ns over on a ring net routed from channel 2 through the centre channel
     - not run
   * - L7
     - ring clock and reset pins moved to channel 2; no new cells in the north centre channel
     - no slew or load miss, flow gate positive
     - S4, whole: 26 checks pass. Fails: placement (a cell in a 1.4 um row beside an end
       channel, no tap), clocks (tt clock slew 224 ps at the capture registers in the centre
       channel, whose tree buffers had to stay outside it), electrical (one SRAM ``din0`` pin at
       1.624 ns), record (new outline). Setup +0.075, hold +0.124, IR, DRC, LVS, antenna, routing,
       gatesim, equiv and rtl pass.
   * - L8
     - channels recounted after the floorplan review (south centre channel 115 nets, end channels
       40)
     - slew 17% inside
     - electrical and slack pass (+0.552), placement and clocks fail as in L7
   * - L9
     - no closed centre channel; ring port nets buffered at their channel's mouth; end channels
       blocked for cells
     - clean after five rounds
     - placement, clocks, slack pass; electrical fails on 2 ring pins at 1.568 ns
   * - L10
     - L8 with the end channel blockage, and the centre channel opened for the tree
     - slew 15% inside
     - placement, electrical, slack pass; clocks fail (tt slew 195 ps, tree buffers still outside)
   * - L11
     - L9 with eight rounds at a 15% margin
     - slew 3% inside after round 6, no further gain
     - electrical fails on the same 2 pins at 1.569 ns
   * - L12
     - the ring node's logic held in the band between the two ring channels
     - slew 47% over after eight rounds
     - placement and slack pass; electrical fails on one pin at 1.632 ns, clocks on one port
       register's skew (0.509 ns against 0.5)

The two L11 pins sit on a net of the ring's address decoding, whose gates the placer had drawn to
the top of the north centre channel, halfway between the two port fences in channels 2 and 4. Its
wire ran the channel's length twice (2,681 um on one segment). L12 holds the ring node's cells in an
inclusive region of the band from the west edge of channel 2's fence to the east edge of channel 4's,
150 um deep below the north row's halo.

L12 was worse on both counts, so the landing commit builds L11's layout (the region is not in
it), and the two slew pins of L11 stay open with their figure. Four approaches have now been
recorded against the slew of a few long nets (S3's repair margin, L7 and L10's closed centre
channel, L9 and L11's mouth buffers with more rounds and margin, L12's ring region). The cause is
the same in each: a net of the ring node or of an SRAM's write data runs the length of a channel,
and the flow's extraction reads its slew up to 5% lower than sign-off's. Not run on L8 to L12:
the whole sign-off; the release run of the landing commit is the whole run for L11's layout.
