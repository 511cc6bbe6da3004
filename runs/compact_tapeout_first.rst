Run H: photinia-compact with ID ties, spares and decap
======================================================

Run H is the derivative's first whole run with the additions for masks: the ID's revision ties, 86
spare clusters and 1,140 pF of decap (``doc/floorplan.rst``, derivative section). It was started from
a clean checkout of commit b6a9311 with ``make signoff VARIANT=compact THREADS=6
SIGNOFF_FLAGS=--record`` at 09:23 UTC. Global routing stopped in the decap hook ("can't read
::decaps"), since ORFS sources the hook inside a procedure. The hook was fixed in 53d53b6, which
changes nothing else that the flow reads, and the same checkout, moved to 53d53b6, was continued from
global routing at 10:17 (``make gds``, then ``signoff run signoff/photinia_compact.toml -j 6
--record``, ``make own-checks`` and ``make check-floorplan`` on ``3_place.odb``). It ended at 12:40.
The extra-rule DRC (``make drc-extra VARIANT=compact THREADS=4``) ran beside sign-off from 11:58 to
12:41. So run H is not one clean run of one commit: synthesis to the clock tree are b6a9311's, the rest
53d53b6's.

Result
------

``SIGNOFF FAIL photinia-compact (not signed off): 26 passed; failed: routing, lvs, parasitics``.
The figures went to ``runs/signoff.csv`` with ``--record``.

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 5 of 51952 loaded nets have no or partial parasitics (unrouted or open?):
                 spare_03_low, spare_10_low, spare_09_low, spare_83_low, spare_70_low
    FAIL  routing      3 of 5 items passed
            fail shorts: 1 shorts: VSS to net14017 on Metal5 at 1446.980 1436.320 um
    FAIL  lvs          23 of 24 items passed
            fail shorts: 1 shorts: VSS [_37862_/VSS (1614.24, 1219.05)] with net14017 [place14018/X (1465.68, 1052.73)]
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The three misses have two causes, neither found yet, since the run ended after the session's landing
time. One is a single short of signal net ``net14017`` to the VSS grid on Metal5, which the router left
and the post-route ECO did not clear; run G had none. The other is five spare tie nets that extraction
finds unrouted or open; their clusters' cells were spread up to about 50 um from the centre by later
legalizations, and whether the router left these dont_touch nets open is not yet known.

========================================= ================ ==================
Figure                                    Run G (1.1)      Run H
========================================= ================ ==================
setup, slow, func and bist                +0.740 ns        +0.489 ns
hold, worst corner                        +0.041 ns        +0.080 ns
utilization                               56.0%            56.3%
standard cells (without fill and decap)   813,811 um2      822,460 um2
spares                                    none             13,419 um2 (1,032)
decap                                     none             412,798 um2, 1,140.1 pF
wire length                               3.063 m          3.036 m
power in the peak window (typical)        49.24 mW         48.78 mW
========================================= ================ ==================

Every own check passed on run H's files: utilization 56.3%, supply current density 0.219 of the LEF
limit, clock trunk 0.067, ADC clock insertion inside its window at every corner, scan shift (3 chains
of 2408/2408/445), memory BIST with ID 0x52535011 and a stuck bit on bank 1's SRAM reported as 1,
four-state, reset domains (4,816 registers, 86 spare flip-flops apart), supply labels, spare reach
(every type within 177.7 um) and the floorplan check on ``3_place.odb``. Setup, hold, IR drop, clock,
electrical, equivalence, RTL, gate simulation, bench, coverage and mutants passed in sign-off.

The extra-rule DRC of run H's GDS, from the stand-alone configuration:
``SIGNOFF PARTIAL photinia-compact-drc (not signed off): 1 passed``, so the derivative with decap is
clean under the kit's whole deck. Release 1.0's GDS (run G's base, byte for byte release 1.0's
netlist and DEF) passed the same check from ``signoff/photinia_drc.toml``: 863 rules, no marker.

Placed-file trials
------------------

Before routing ended, the own checks that this work touches were tried on run H's ``3_place.odb`` and
a netlist written from it: the floorplan check and spare reach passed, reset domains passed with the
86 spare flip-flops apart, scan shift passed, and ``make own-bist VARIANT=compact`` passed with ID
0x52535011 and failed with ``OWN_BIST_ID=52535001`` ("ID reads 52535011, expected 52535001").
Sign-off's structure, equivalence and crossings checks passed on a placed database with spares.

CI
--

``.ci/run`` with an empty HOME passed at b6a9311 in 23.9 minutes on 4 threads, beside run H on 6, and
at 1c2f036 (the derivative's early checks and floorplan check added to CI) in 25.7 minutes. Where
release 1.1's 42.5 minutes went was measured in a run of 39 minutes: 17 of them were the base's
placement repair, run only to give the floorplan check legal cells. CI now legalizes global placement
as it stands for that check, and ``make signoff`` checks ``3_place.odb``.

Causes of the misses
--------------------

Both were traced on run H's files after the run.

*Spare tie nets.* Each of the five nets is one ``sg13g2_tielo`` driving all 21 inputs of its cluster
over three rows. In sign-off's slow-corner SPEF each net's resistor network falls into two parts: the
tie with the upper rows, and the lower row's NAND2 and NOR2 pins with the flip-flop. Every pin has
exactly one via in the routed wire, so no pin joins two wires. The five nets each have one point where
four wire segments meet (in ``spare_03_low``, Metal2 at 1776.00, 447.72 um, where the wire to the
upper rows leaves the lower row's Metal2 chain); of the other 81 tie nets, 4 have such a point. The
same extraction as sign-off's (OpenRCX with the kit's rules and via resistances) on run H's routed
database, with every other signal wire removed, gave the same five nets in two parts and the other 81
whole, in 90 seconds. The extractor's wire ordering is not in the installed tools' source, so why
four of the 81 crosses read whole is not known. The fix removes the pattern: a tie for each spare
cell, placed beside it (commit a8759a2), so no tie net has more than three pins or leaves its cell.

*Metal5 short.* ``net14017`` runs from a placement buffer below an SRAM (``place14018``, 1464.5,
1050.8 um) to one ``sg13g2_o21ai_1`` above it (1465.0, 1489.3 um), 440 um round the macro: Metal5
over the SRAM, Metal4 up its east side, and back west on Metal5 along the macro's top edge. There a
Metal5 jog of 3.8 um at x = 1446.98 (and a patch at 1424.18) crosses the SRAM grid's VSS at y
1435.12 to 1437.52 um. The router's report after the ECO's full reroute gives these two shorts, the
same from its fifth iteration to its sixtieth. Its global route (the guides in the database) runs on
Metal5 along the row of 7.2 um routing cells from 1432.8 to 1440.0 um, which holds the macro's edge
(1437.29) and the grid's top VSS strap (1435.12 to 1437.52), and comes down on Metal4 in the same
row; only the row's top 2.5 um is free on either layer, and the router keeps to its guides. Run G's
placement had no such net. The fix is a scripted stage after the ECO, ``flow/route_repair.tcl``: it
reads the router's last report, grows each named signal net's guides by one routing cell on every
side (two in a second round), removes the wires of those nets and of every signal net with a wire
within 5 um of a violation, and routes again, at most two rounds.

Replayed on run H's routed database (``5_2_route.odb``, 5 threads): a first version, which gave the
net a new global route instead, took up ``net14017`` and two neighbours and ended with two shorts of
the same net against VSS on Metal4 and then one on Metal5, as the new global route used the same row.
The version with grown guides took up the same three nets, and the router reported 110, 67, 67 and
then 0 violations in its first four iterations (16:37 to 16:49 UTC). The antenna check after it found
one net that the new route made; the stage's antenna pass repaired it and routed again (28, 1, 6, then
0 violations), the antenna check found none, and the second round read an empty report ("route
repair: no violation left"). The stage took 1,494 s.

Not done
--------

The layout picture of run H was not drawn. The release run has not been made from this commit; run I
(``compact_tapeout_second.rst``) is the whole run with both fixes.
