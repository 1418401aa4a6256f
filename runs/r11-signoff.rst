R11: sign-off of the clock network under the split crosstalk bound
====================================================================

Run R11 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clean clone of commit d35dc75, with
the lock folder beside it and an empty build folder, started 11:18 UTC and done in 122 min. It
rebuilt revision A from the frozen RTL with the clock network of runs W1 to W8, made both
engineering changes on its routed database with the change stage of runs C1 to C4, ran the
sign-off command on ``osrad``, ``osrad_eco1`` and ``osrad_revb``, and ran every own check with the
pending list of that commit (two crosstalk rows and 27 glitch rows).

Verdicts
--------

::

    SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL osrad_revb (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Revision B failed sign-off's frozen check: ``fail placement: 1 changes: load_slew8928 (removed)``.
The buffer is a repair buffer of the flow's revision A that drove only the two ring-node gates of
GEOMETRY bit 31's read path, which the change removes with its repair buffers, but its name stands
outside the ring node's pattern in the exceptions (release 1.2's buffers on that path were named
inside it). Commit f81225d names it, and ``signoff run signoff/osrad_revb.toml -j 10 --record`` on
R11's build gave:

::

    SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision A rebuilt the DEF of run W8 byte for byte, and the change stages rebuilt run C4's layouts
(269 and 279 cells added, none moved). Every own check passed, with the pending list's two
crosstalk rows and 27 glitch rows open: floorplan check, channel bound on the placement and after
the tree (north row 7.9% and 7.1% free), route log, SRAM capture skew and input slew, crosstalk
bound (31 passed; 30 passed and 1 open on each change), glitch bound (20 passed and 9 open on each
layout), flow gate (30 passed), scan shift through 16 chains on all three layouts, the four-state
bench, routed equivalence (EQUIVALENT on all three), the change layouts' channel bound (6.9% and
6.2% free) and the hand-off views of both revisions. Sign-off's ``rtl`` check notes that 1,239 of
34,128 compare points rest on 20,000 random cycles (1,234 of 34,134 on the rounding change, 1,245 of
34,149 on revision B).

Before and after
----------------

Each cell gives release 1.2 (run R10) and the head (run R11). The crosstalk bound and the glitch
bound are those of the head's checks; R10's layouts were read again with them. Setup is func at the
slow corner, hold func at the fast corner, figures in ns unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - rounding change
     - revision B
   * - crosstalk bound, setup WNS (TNS)
     - -0.482 (-19.441); +0.013 (0)
     - -0.450 (-19.438); -0.097 (-0.258), open
     - -0.484 (-20.857); -0.121 (-0.791), open
   * - crosstalk bound, hold WNS at the slow and fast corners
     - -0.454 and -0.263; +0.300 and +0.024
     - -0.454 and -0.263; +0.300 and +0.024
     - -0.448 and -0.262; +0.294 and +0.024
   * - as extracted, setup and hold (sign-off)
     - +0.416 and +0.106; +0.498 and +0.157
     - +0.416 and +0.106; +0.358 and +0.152
     - +0.416 and +0.104; +0.358 and +0.152
   * - clock nets' coupling share of their wire capacitance, slow extraction
     - 32.6%; 31.3%
     - not read; 31.3%
     - not read; 31.6%
   * - clock latency, skew and port skew (sign-off)
     - 3.271, 0.512 and 0.208; 3.458, 0.248 and 0.079
     - 3.271, 0.512 and 0.208; 3.458, 0.249 and 0.079
     - 3.276, 0.515 and 0.205; 3.466, 0.227 and 0.074
   * - SRAM capture lag and lead under the bound (limits 0.5 and 1.0)
     - 0.293 and 0.237; 0.208 and 0.241
     - not read; 0.208 and 0.241
     - not read; 0.179 and 0.230
   * - glitch bound, slow corner: clock, reset and SRAM control nets over, worst figure (V)
     - 66 (0.966), 17 (0.803), 1 (0.226); 71 (1.102), 21 (0.921), 2 (0.241)
     - 66 (0.966), 17 (0.803), 1 (0.226); 72 (1.102), 21 (0.921), 2 (0.241)
     - 65 (0.966), 17 (0.773), 1 (0.224); 71 (1.108), 22 (0.922), 2 (0.267)
   * - cells: placed (hold cells among them); added by the change, none moved
     - 76,425 (954); 78,632 (3,456)
     - 215; 269
     - 242; 279
   * - north row cut, share of its tracks free (limit 5%)
     - 6.1% after the tree, its 36 ruled nets counted as one track; 7.1% after the tree
     - 5.9% routed; 6.9% routed
     - 5.3% routed; 6.2% routed
   * - signal wire (sign-off)
     - 2,876,232 um; 2,881,349 um
     - 2,879,854 um; 2,886,613 um
     - 2,919,092 um; 2,938,170 um
   * - power on the workload, clock power, static IR drop (sign-off)
     - 278.0 mW, 28.7 mW, 0.513%; 281.3 mW, 30.1 mW, 0.505%
     - 278.1 mW, 28.7 mW, 0.513%; 281.4 mW, 30.1 mW, 0.505%
     - 278.9 mW, 28.7 mW, 0.516%; 282.4 mW, 30.2 mW, 0.507%

The hold cells are the cells that repair names ``hold``. Revision A has 2,502 more of them than in
release 1.2, 20,257 um² (2.7%) more cell area and 3.3 mW more power. R10's SRAM capture skew and wire
figures of the two changes were not read again: a scratch run of the project's make rules with
another layout's folder rebuilt those folders from revision A's route before they were read, so
only revision A's are R10's. The coupling share of the changes' clock nets in R10 was likewise not
read.

Reports
-------

Crosstalk bound of revision A (``build/osrad/final/coupling_bound.rpt``), slack in ns:

::

    mode   corner check      wns_x1     tns_x1  wns_bound  tns_bound wns_uniform tns_uniform
    func   slow  setup       0.497      0.000      0.013      0.000      0.041      0.000
    func   slow  hold        0.682      0.000      0.300      0.000      0.535      0.000
    func   fast  setup       3.469      0.000      2.988      0.000      3.211      0.000
    func   fast  hold        0.157      0.000      0.024      0.000      0.102      0.000

Rounding change: ``OPEN setup_func_slow: func slow setup under the bound: WNS -0.097 ns, TNS -0.258
ns (as extracted: WNS 0.356 ns)``, on ``step[3]`` to ``scaled_flux[38]`` in stage 1. Revision B:
``WNS -0.121 ns, TNS -0.791 ns``, on stage 1's ``pair[65]`` to ``p12[2][22]``, then the rounding
change's paths (-0.100 ns).

Glitch bound of revision A at the slow corner (``glitch_bound.rpt``):

::

    OPEN clock_slow: 1141 nets, worst clknet_0_ring_clk at 1.102 V against 0.320 V, 71 over
    OPEN reset_slow: 153 nets, worst net6606 at 0.921 V against 0.320 V, 21 over
    OPEN sram_slow: 36 nets, worst g_stage1.u_stage1/u_img1/_033_ at 0.241 V against 0.160 V, 2 over
    glitch bound: 20 passed, 0 failed, 9 open

Channel bound after the tree (``channels_cts.rpt``):

::

    south row core edge | band      0.0   2710.8    499    703   29.0
    north row core edge | band      0.0   2710.8    644    693    7.1

.. image:: r11-clock-network.png
   :width: 600

The picture is R11's revision A: clock cells in yellow, the 415 trunks of the clock rule in cyan,
all in the band between the macro rows.

What was not run
----------------

``signoff run --release`` was not run, since no release is declared. Power, IR drop and the port
skew are sign-off's at its default corners; the SRAM figures rest on its typical-only views and are
estimates.
