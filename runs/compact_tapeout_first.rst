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

Not done
--------

The three misses above are not fixed, and the layout picture of run H was not drawn. The release run
has not been made.
