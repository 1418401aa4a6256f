R5: release run of the routing, SRAM slew and crosstalk changes (failed, stopped)
=================================================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit 3d68364, started empty
at 15:32 UTC, where the lock folder stands beside it. While the flow ran, the clone was moved to
commit 6cb1661, which adds the open rows of the crosstalk bound for both changes (measured on run
Y4's change layouts) and changes only the pending list, the README and records; the sign-off
command reads no row of the project's own keys. The clone rebuilt run Y4's final DEFs byte for byte
(revision A ``0c4850e3...``, the rounding change ``a44a2ea5...``, revision B ``175c6150...``).

.. image:: r5-routed.png
   :width: 600

Revision A failed sign-off on one item, the port skew::

    SIGNOFF FAIL osrad (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  clocks       15 of 16 items passed, 238 s
            fail port_skew/func/ss_100C_1v60/clk: 0.54692 ns (at most 0.5), g_stage1.u_stage1/tensor_a_capture[4]$_DFF_P_/CLK at 3.697, mean 3.15; 1 of 75 port registers over
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  lvs          10 of 10 items passed, 808 s

DRC, LVS, antennas, routing and IR drop pass on the layout with the 0.615 um tracks. The rounding
change, whose clock tree is frozen, failed the same item (0.54753 ns), and passed frozen (8 of 8),
equiv, gatesim, routing, power and IR before the run was stopped at 16:29 UTC, during its DRC. The
beam-edge change's sign-off and the project's own checks did not run. The cause of the port skew
and its fix are in the record of run Y5.
