Run J: photinia-compact with the last ECO round on the final route
==================================================================

Run I (``compact_tapeout_second.rst``) missed setup by 11 ps, hold by 0.6 ps and the capacitance
limit of three long-wire buffers, all on routes made after the post-route ECO had timed the design.
Commit 3ded315 adds ``flow/final_eco.tcl``, the derivative's ``PRE_FILLCELL_TCL``: it extracts the
routed database in an openroad process of its own (``flow/final_eco_extract.tcl``; extraction drops
the router's patches from the database it runs in), annotates the slow corner with the capacitance
times 1.12 and the fast corner times 0.88 as sign-off does, and while setup at slow is under 0.25 ns,
hold at fast under 0.02 ns or a pin is over a Liberty limit of capacitance, slew or fanout, it
repairs (repair_design with a 5% margin, then each remaining driver over a limit sized up one drive,
setup with a 0.3 ns margin, hold with 0.05 ns), legalizes only the new and resized cells with every
other cell LOCKED, destroys the wires of the nets whose pins changed or moved, routes them globally
(incremental) and in detail among the others, repairs antennas, and passes the router's leftovers to
``flow/route_repair.tcl``. At most two rounds; the base flow is unchanged.

Replay on run I's routed database
---------------------------------

Before the whole run, the stage ran on a copy of run I's build folder, from run I's ``5_2_route.odb``
(``do-5_3_fillcell`` of the flow at 6 threads, then the finishing stages and the chip GDS as
``make gds`` makes them), 22:04 to 22:34 UTC. Two earlier tries of the stage showed two faults that
the committed version corrects: the flow's 0.6 ns design-wide slew bound (``flow/photinia.sdc``, for
repair before routing) counted 114 pins that sign-off does not judge, and nets added by repair had no
parasitics at all, so repair_design put a ``sg13g2_buf_1`` on a 334 fF wire and setup fell to -0.265
ns. The stage now lifts the design-wide bound to the Liberty's limits, and gives changed nets the
placement's estimate while every other net keeps its extracted parasitics. The committed stage's log::

    final ECO extraction 0: setup -0.0115 ns at slow, hold -0.0006 ns at fast, 3 pins over a limit
        wire18845/X wire18844/X wire18847/X
    final ECO round 1
    final ECO: wire18845 sg13g2_buf_1 -> sg13g2_buf_2 (over a limit at wire18845/X)
    final ECO: wire18844 sg13g2_buf_1 -> sg13g2_buf_2 (over a limit at wire18844/X)
    final ECO: wire18847 sg13g2_buf_1 -> sg13g2_buf_2 (over a limit at wire18847/X)
    final ECO round 1: 4 new or resized cells legalized
    final ECO round 1: 16 nets routed again
    final ECO extraction 1: setup 0.3642 ns at slow, hold 0.0583 ns at fast, 0 pins over a limit
    final ECO: targets met after 1 rounds

The first extraction gives sign-off's figures for run I to the printed digits (-0.011457 ns,
-0.000572 ns, the same three pins). The four cells moved 20.3 um in all (18.9 um at most); the
router ended with no violation and no antenna violation, and the fill-cell stage with the ECO in it
took 12.7 minutes. Sign-off
on the replay's files, ``signoff run signoff/photinia_compact.toml --only
timing,placement,routing,antenna,lvs,drc -j 4`` with its own output folder (22:35 to 23:10 UTC)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       27 of 27 items passed
    PASS  sdc          31 of 31 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL photinia-compact (not signed off): 13 passed

Worst slack there: setup +0.364 ns at slow in func and bist (+2.538 ns in shift), hold +0.058 ns at
fast in every mode, +0.118 ns at typical. The extraction in the stage and sign-off's agree to 0.1 ps.
``make handoff handoff-read VARIANT=compact`` on the replay's ``6_final.odb`` and GDS passed 11 of 11
checks (23:15 to 23:22 UTC). This replay is no sign-off of a commit: its routed database came from
run I's commit.

CI
--

``.ci/run`` with an empty HOME passed at 3ded315 in 24.0 minutes on 4 threads (22:37 to 23:01 UTC),
beside run J and the replay's sign-off.
