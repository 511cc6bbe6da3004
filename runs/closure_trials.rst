Routed trials after the first sign-off run
==========================================

Two routed builds on 8 threads, each in a build folder of its own, tried the changes that the first
whole sign-off run (``signoff_first.rst``) called for, and a third step tried an ECO on the second
build's routed database. They decided the clock-gate placement in the tree, the SRAM input buffers,
the metal fill and the ECO stage.

Trial 2: the first run's fixes
------------------------------

The RTL of commit 85ad7c8 (asynchronous partial resets) with a buffer in front of every SRAM input
whose estimated edge reached 0.3 ns, 0.3 ns of setup margin in repair, and metal fill on fixed grids.
``signoff run --only slack,electrical,clocks,routing`` on it::

    fail setup/func/slow_1p08V_125C: -0.69779 ns (at least 0), core.lane_slot[0].lane.loading$_DFFE_PN0P_/Q
        to core.buffer.g_bank[1].g_sram[3].sram.macro/A_REN; 5 of 12938 endpoints miss, by 2.196 ns in all
    fail slew/func/slow_1p08V_125C: 79 pins over; worst core.lane_slot[0].lane.store.macro/B_ADDR[5] 1.097 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 174.29 ps (at most 150), core.lane_slot[0].lane.seq.addr_pipe[17]$_DFF_PN0_/CLK
    PASS  routing      5 of 5 items passed

The failing path starts in the lane, whose registers sit behind a clock gate. The gate is a leaf of
the main tree (2.62 ns), and its own subtree adds 1.44 ns, so the lane is clocked at 4.33 ns against
2.58 ns at the SRAM. The slow SRAM pins are driven from the far side of a macro: the net to
``B_ADDR[5]`` runs from a ``buf_2`` 200 um above the lane SRAM round the macro to its lower pin edge,
which the placement estimate did not see. The routing check no longer counts the bond-pad port pins
above Metal5, so its pending row was dropped. The DRC deck on this build's GDS found one marker, where
the first run had 237,064 off-grid fill markers::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2
        chip area [%]: 25.00' at (1200.00, 1200.00)

Our own count gives 24.5% of Metal2 in that window (11.0% drawn, 0.5% pins, 13.4% fill). The window
is logic in the centre band, where Metal2 wires leave few gaps of the 1.84 um that a 1 um fill square
needs with its clearance. Fill at the rules' own 0.42 um on ten shifted grids raised it to 24.8% in a
trial on the same GDS.

Trial 3: clock gates early in the tree
--------------------------------------

The RTL with synchronous clears (commit 6d4f471), with ``flow/cts.tcl`` now taking each clock gate's
clock from the tree buffer whose edge is early by the gate's own subtree, every SRAM input buffered at
its pin edge, and sink buffers from 0.1 ns of estimated slew. The tree hook printed::

    core.lane_slot[0].lane.lane_gate.gate_cell: 690 registers at 4.13 ns mean, gate at 2.76, tap at 1.39
    clock gates moved up the tree: 5
    SRAM inputs given their own buffer: 2560

============================================ =================== ===================
Item (slow corner, flow's extracted report)  Trial 2             Trial 3
============================================ =================== ===================
lane register clock                          4.33 ns             2.64 ns
hold endpoints to repair after the tree      1,001               347
setup worst slack at global route            +0.20 ns            +0.30 ns
setup WNS / TNS after routing                -0.21 / -0.51 ns    -0.33 / -0.36 ns
utilization (flow's count)                   57.8%               57.5%
============================================ =================== ===================

The worst path of trial 3 is again lane to SRAM read enable, now with both ends clocked at about
2.6 ns: 7.8 ns of logic and wire from ``seq.right_pipe`` through the notch's write valid, the lane's
``ld_ready`` and the buffer's read enable to ``g_bank[0].g_sram[3]``. A comparison of 218 nets' wire
capacitance between the global route's estimate and the extraction found the totals within 7%
(median ratio 0.78), but single long nets up to 2.67 times the estimate, ``net15209`` on that path
among them (0.159 against 0.216 pF). No uniform correction of the estimates fits that.

The ECO
-------

``flow/eco.tcl`` ran on trial 3's routed database: extraction, setup repair by sizing only
(``-setup_margin 0.1``), legalization, the global route updated, and all signal wires routed again,
since the router could not take up its own patches at the off-grid SRAM pins incrementally::

    before the ECO:  worst slack max -0.331   tns max -0.362
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO DRT-0199]   Number of violations = 0.
    after the ECO:   worst slack max 0.124    tns max 0.000

The reroute took 9.5 minutes on 8 threads. The ECO is now part of the route stage (``POST_DETAIL_ROUTE_TCL``),
with an antenna repair after the reroute.

Not checked
-----------

Trial 3 and the ECO were judged with the flow's constraints and extraction, not by sign-off. Hold
after the ECO, the electrical and clock checks on trial 3, and DRC on its GDS were not run.
