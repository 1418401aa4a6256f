Y1 to Y5: routing on the modelled tracks, SRAM input slew, the crosstalk bound and the chain ends
=================================================================================================

Release 1.0 routed only because the global router, short of tracks on the kit's met3 and met4
pitch, routed those layers at 0.615 um as a last resort and still left 61 gcell edges over
capacity for detailed routing (run X4). Its SRAM inputs reached 1.2 ns of slew, far past the 40 ps
that the SRAM view characterizes, and no run had bounded crosstalk. Runs Y1 to Y4 rebuilt revision
A from the same synthesized netlist (synthesis with the new SRAM view gave a netlist identical to
release 1.0's) in the working checkout, each from the stage that its change touched, with eight
threads.

Ring fence
----------

Run X5 had declared the tracks at 0.615 um and still ended its global route 48 gcell edges over,
33 of the congestion report's entries at y 1,670 to 1,690 um in north channels 2 and 4. That is
the lower edge of the ring port fences (1,675.2 um). In release 1.0's layout the port buffer of
``ring_in_data[12]`` stood at y 1,651 um, below the fence, while its pin is at the top edge
(1,806 um) and its register inside the fence (1,716 um)::

    ring_in_data[12]  PIN -> input2501 (clkdlybuf4s50_1, 890.56 1651.04)
    net2501           input2501 -> u_ring/port_in_data[12] (sdfxtp_1, 893.32 1716.32)

The exclusive fence kept every cell outside its group out, port and hold buffers included, so each
ring bit crossed the fence's lower edge three times. The buffers between a ring pin and its
register now join the register's fence before every legalization (103 at placement).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - Y1
     - tracks at 0.615 um and the fence change, from the floorplan
     - whole global route ends with no edge over capacity (final congestion 0 / 0 / 0), no
       off-track warning; tightest area 129% near (455, 1,104) um; route stage setup +0.075 ns,
       hold +0.094 ns, 0 router violations; channel bound passes with 13.7% free on the north cut
       (598 of 693 placed) and 10.2% after the clock tree (622 of 693)
   * - Y2
     - Y1 and the SRAM view that holds every SRAM signal input to 0.5 ns
     - global route as Y1 (first routes 14,333 tracks over, 0 at the end); setup +0.056 ns, hold
       +0.144 ns; worst SRAM input 0.422 ns at the slow corner; crosstalk bound setup -1.505 ns
       (TNS -62.6 ns), all five worst paths from capture registers to ``scan_out`` ports
   * - Y3
     - Y2 with repair after routing on the slow corner's coupling doubled and the fast corner's
       removed (route stage alone)
     - the repair rounds never stopped: slews under doubled coupling stayed 4% over their limits
       through rounds 5 to 8; bound setup -0.495 ns, TNS -6.0 ns
   * - Y4
     - Y3 with slews and loads judged on the extraction as it is; whole flow from the floorplan
     - rounds stop after round 3; global route clean; setup +0.344 ns as extracted (func, slow),
       hold +0.136 ns; worst SRAM input 0.362 ns; bound setup -0.482 ns, TNS -6.058 ns

The route stage's own timing under doubled coupling read +0.052 ns (Y3) and +0.039 ns (Y4) at its
last round, while the bound script reads -0.495 ns and -0.482 ns. On Y4 the script gives -0.482 ns
also on the route stage's own database and extraction, so the two sessions disagree on the same
files. The cause is not found. The remaining misses are the square-root unit of stage 0's
eigen-decomposition, whose paths keep +0.36 ns as extracted::

    setup_func_slow  -0.482  (+0.362 as extracted)
      u_stage0/u_eigen/u_radius/root_reg[0][7]/Q -> u_stage0/u_eigen/u_radius/partial_reg[1][12]/D
    setup_func_slow  -0.374  (+0.433)  same start -> partial_reg[1][7]/D

Hold under the bound (coupling grounded) keeps +0.138 ns at the fast corner. The report's split
scene, which takes doubled coupling for late and none for early arrivals in one session, reads
-0.782 ns of hold at the slow corner and -0.245 ns at the fast corner. It is reported and not
judged: the bound as specified applies one factor to every net of a check, clock nets included.

Change stages
-------------

The beam-edge change on Y2's database ended with 31 slew and 6 load misses and setup -0.017 ns.
Every round had isolated one net on a failing path, which short-circuited the splitting of nets
over a limit, and the worst nets were driven by the change's own buffers, which splitting left
out. Both cures now run in the same round, and splitting takes any driver. The rounding change
timed with the doubled coupling (Y3's database) split 8,768 nets and failed to legalize, so the
change stages keep sign-off's extraction as it is.

SRAM input slew
---------------

Worst slew at any SRAM signal input, both modes (sram-slew; release 1.0 read on R4's layout).

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.0, revision A
     - release 1.0, revision B
     - Y2
     - Y4
   * - ss_100C_1v60
     - 1.201 ns, 451 pins over 0.5 ns
     - 1.281 ns, 454 over
     - 0.422 ns, none over
     - 0.362 ns, none over
   * - tt_025C_1v80
     - 0.739 ns, 217 over
     - 0.785 ns, 242 over
     - 0.264 ns
     - 0.244 ns
   * - ff_n40C_1v95
     - 0.519 ns, 5 over
     - 0.545 ns, 7 over
     - 0.194 ns
     - 0.176 ns

Crosstalk bound
---------------

Slack in ns under the bound (coupling doubled for setup, grounded for hold), func mode.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0, A
     - release 1.0, B
     - Y2
     - Y4
   * - setup, slow (WNS / TNS)
     - -1.240 / -72.5
     - -1.371 / -90.6
     - -1.505 / -62.6
     - -0.482 / -6.058
   * - setup, fast
     - +2.808
     - +2.719
     - +2.586
     - +3.120
   * - hold, fast
     - +0.097
     - +0.098
     - +0.096
     - +0.138
   * - setup as extracted, slow
     - +0.078
     - +0.061
     - +0.056
     - +0.344

The clock nets carry 32.1% of their extracted wire capacitance as coupling on release 1.0's
revision A (13.7% with the pins' loads), and 32.9% (13.6%) on Y4. No clock routing rule was
added, so there is no after figure for one. The check was seen to fail with the setup factor at
10 on release 1.0's revision A::

    FAIL setup_func_slow: func slow setup at factor 10: WNS -15.489 ns, TNS -13427.093 ns (factor 1: WNS 0.078 ns)
    FAIL setup_func_fast: func fast setup at factor 10: WNS -1.253 ns, TNS -1.500 ns (factor 1: WNS 3.330 ns)
    coupling bound: 23 passed, 2 failed, 0 open

The sram-slew check fails on every release 1.0 layout (above), and the route-log check on release
1.0's route log (the whole route ended 0 / 2 / 61, with one off-track warning and one incremental
session left over capacity). The channel bound's free share failed when asked for 12% on Y1's
clock-tree database (``north row keeps 10.2% of its tracks free, under 12%``).

Not checked here: sign-off on Y1 to Y4 (the release run R5 runs it), glitch noise, and the channel
bound on the change stages' layouts.

On Y4 the check reads its own open row, and fails without it (``COUPLING_PENDING=/dev/null``)::

    FAIL setup_func_slow: func slow setup at factor 2: WNS -0.482 ns, TNS -6.058 ns (factor 1: WNS 0.344 ns)
    coupling bound: 24 passed, 1 failed, 0 open

Y5: scan chains that end on the main tree
-----------------------------------------

The release run R5 rebuilt Y4 byte for byte and failed sign-off's port skew on revision A::

    FAIL  clocks       15 of 16 items passed, 238 s
            fail port_skew/func/ss_100C_1v60/clk: 0.54692 ns (at most 0.5), g_stage1.u_stage1/tensor_a_capture[4]$_DFF_P_/CLK at 3.697, mean 3.15; 1 of 75 port registers over

The scan outputs are port paths, so each chain's last register counts among the port registers.
The serpentine order ended 12 of the 15 pixel chains on SRAM capture registers in the top rows of
the band, and these take their SRAM's gated clock, the latest in the tree. Release 1.0 had the same
kind of chain ends and a port skew of 0.456 ns; the new placement's tree put one of them 0.547 ns
after the mean. The chain stitch now moves the last unit that is not a capture register to the end
of its chain. Run Y5 is Y4 with that change, from the floorplan, in a scratch clone.

.. list-table::
   :header-rows: 1

   * - figure
     - Y4 (R5)
     - Y5
   * - port skew, clk, slow corner (sign-off, ``--only clocks,slack,electrical``)
     - 0.547 ns
     - 0.215 ns
   * - setup, hold (sign-off)
     - +0.344, +0.136 ns
     - +0.393, +0.110 ns
   * - crosstalk bound, setup func slow (WNS / TNS)
     - -0.482 / -6.058 ns
     - -0.158 / -1.453 ns, root_reg[0][7] of stage 0's square-root unit to ``scan_out[1]``
   * - north row cut, placed / after the clock tree
     - 598 / 622 of 693 (13.7% / 10.2% free)
     - 638 / 651 of 693 (7.9% / 6.1% free)
   * - worst SRAM input, slow corner
     - 0.362 ns
     - 0.442 ns
   * - whole global route
     - no edge over
     - no edge over, no off-track warning

The north row's cut carries 40 more placed nets on Y5's placement, for a cause not yet read, and
still keeps more than 5% of its tracks free.
Only the three checks named ran on Y5; the whole sign-off and the change stages on it are the next
release run.

Both changes were replayed on Y5 in the same clone. The rounding change added 266 cells and moved
none (setup +0.015 ns as the stage extracts, hold +0.110 ns, no slew or load miss), and the
beam-edge change added 257 and moved none (+0.015 ns, +0.117 ns), each with a clean global route.
The beam-edge change removes cells inside the ring node only on this layout, so its frozen
exceptions no longer name repair buffers outside it.

.. list-table::
   :header-rows: 1

   * - figure (Y5)
     - revision A
     - rounding change
     - revision B
   * - crosstalk bound, setup func slow (WNS / TNS)
     - -0.158 / -1.453 ns
     - -0.807 / -4.173 ns
     - -0.807 / -6.795 ns
   * - worst path under the bound
     - ``u_stage0/u_eigen/u_radius/root_reg[0][7]`` to ``scan_out[1]``
     - ``u_stage0/u_update/step[4]`` to ``scaled_flux[19]``, +0.033 ns as extracted
     - as the rounding change
   * - hold under the bound, fast
     - +0.145 ns
     - +0.145 ns
     - +0.145 ns
   * - worst SRAM input, slow corner
     - 0.442 ns
     - 0.442 ns
     - 0.443 ns
