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

Run J: the whole run
--------------------

One clean run of one commit: a fresh checkout of 3ded315 with an empty build folder, ``make signoff
VARIANT=compact THREADS=6 SIGNOFF_FLAGS=--record``, from 22:06:45 UTC. The GDS was written at 00:49,
sign-off ended at 01:35, the own checks and the floorplan check at 01:51 (run's end). Beside it ran the replay and its sign-off (until
23:22), CI (22:37 to 23:01) and a rebuild of the base (below).

``SIGNOFF PASS photinia-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
The figures went to ``runs/signoff.csv`` with ``--record``.

The run's route up to the stage is run I's: its ``5_2_route.odb`` equals run I's byte for byte, the
stage's ``final ECO`` lines are the replay's, and its ``6_final.def`` and ``6_final.v`` equal the
replay's byte for byte. The stage met its targets after one round (the log above).

========================================= ================ ================== ==================
Figure                                    Run G (1.1)      Run I              Run J
========================================= ================ ================== ==================
setup, slow, func and bist                +0.740 ns        -0.011 ns          +0.364 ns
setup, slow, shift                        +2.705 ns        +2.545 ns          +2.538 ns
hold, worst corner (fast)                 +0.041 ns        -0.001 ns          +0.058 ns
hold, typical                             +0.108 ns        +0.049 ns          +0.118 ns
utilization                               56.0%            56.4%              56.4%
standard cells (without fill and decap)   813,811 um2      828,304 um2        828,326 um2
wire length                               3.063 m          3.040 m            3.040 m
power in the peak window (typical)        49.24 mW         48.60 mW           48.60 mW
IR drop (VDD)                             0.280%           0.240%             0.240%
========================================= ================ ================== ==================

The layout picture ``compact_tapeout_layout.png`` is now run J's ``final_all.webp.png``, reduced as
before. Release 1.2's own area column comes with the release run; run J differs from run I's column by
the three resized buffers and one hold buffer.

Own checks
----------

Every own check passed on run J's files (``make own-checks`` and ``make check-floorplan`` on
``3_place.odb`` in the run): utilization 56.4%, supply current density 0.239 of the LEF limit, clock
trunk 0.065, ADC clock insertion inside its window at every corner (hold margin 0.319 ns at slow),
scan shift (3 chains of 2408/2408/445, 9,379 bits through unchanged), memory BIST with ID 0x52535011
and a stuck bit on bank 1's SRAM reported as 1, four-state, reset domains (4,816 registers, 86 spare
flip-flops apart), supply labels (20), spare reach (NAND2 174.1, NOR2 177.5, inverter 186.4, MUX2
190.8, A21OI 174.1, XOR2 178.1, BUF4 181.9, flip-flop 177.7 um; limit 200) and the floorplan check.

The extra-rule DRC (``make drc-extra VARIANT=compact THREADS=12``) on run J's GDS was started after
the run, at 01:55 UTC, and stopped unfinished at 02:37 to land the session's work; it has no result.
It goes with the release run on both release GDS files. Run I's GDS, which
differs from run J's in 16 nets and four cells, had no marker.

The base beside it
------------------

To try the release run's byte compare ahead of it, the base was built from a clean checkout of
adcf04b (``make gds VARIANT=base THREADS=8``, 23:24 to 01:32 UTC, beside run J). Its ``6_final.def``
and ``6_final.v`` equal, byte for byte, those of the rebuild of run E's commit ed83821 and those of
run G. Sign-off was not run on it.

CI
--

``.ci/run`` with an empty HOME passed at 3ded315 in 24.0 minutes on 4 threads (22:37 to 23:01 UTC),
beside run J and the replay's sign-off.
