Run I: photinia-compact with a tie for each spare and the route repair stage
============================================================================

Run I is the derivative's second whole run with the additions for masks, after the fixes of run H's
misses (``compact_tapeout_first.rst``): a tie-low for each spare cell, and ``flow/route_repair.tcl``
after the post-route ECO. It is one clean run of one commit: a fresh checkout of f63068d with an empty
build folder, ``make signoff VARIANT=compact THREADS=6 SIGNOFF_FLAGS=--record``, from 16:54 UTC
(a first start at a8759a2, 16:24, was stopped in placement when the route repair was changed). The
flow ended at 19:10, sign-off at 20:00. The extra-rule DRC (``make drc-extra VARIANT=compact
THREADS=4``) ran beside sign-off from 19:24. Nothing else ran on the machine but the route repair
replay on run H's database (5 threads, until 17:00) and CI (4 threads, until 16:54).

Result
------

``SIGNOFF FAIL photinia-compact (not signed off): 27 passed; failed: slack, electrical``.
The figures went to ``runs/signoff.csv`` with ``--record``.

::

    PASS  parasitics   3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          24 of 24 items passed
    FAIL  slack        55 of 60 items passed
            fail setup/func/slow_1p08V_125C: -0.011457 ns (at least 0), core.compensation.fetch_far[0]
                 to core.compensation.term_pair[14]; 1 of 11107 endpoints miss (bist the same)
            fail hold/func/fast_1p32V_m40C: -0.000572 ns (at least 0), core.buffer.wr_data_bank[10]
                 to core.buffer.g_bank[1].sram.macro/A_DIN[10]; 1 of 11057 endpoints miss
                 (bist the same, shift -0.00053 ns)
    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst wire18845/X 321.9 fF (at most
                 300), wire18844/X 317.5 fF (at most 300) (bist and shift the same)

Both fixes held: all 86 x 11 spare tie nets have full parasitics, the router ended the ECO's route
with no violation ("route repair: no violation left", so the stage changed nothing), and routing,
LVS, DRC and antenna passed.

The new misses have one main cause. ``wire18844`` and ``wire18845`` are ``sg13g2_buf_1`` long-wire
buffers from placement repair at x = 876 um, each driving one ``sg13g2_a21oi_1`` at x = 1734 um, 858
um away across the SRAM spine, through a net with an antenna diode. At slow, ``wire18844`` drives
317.4 fF with a 2.0 ns slew and 1.45 ns of delay, and that stage is what the setup path to
``term_pair[14]`` misses by. The ECO measured a worst setup slack of +0.616 ns at the slow corner on
the extracted first route and repaired 442 slew violations there, but then removes every signal wire
and routes again, and three rounds of antenna repair with a new route each follow (22 and 2 diodes);
nothing times the final route inside the flow. The hold miss (0.6 ps, a buffer SRAM's data input at
fast) comes from the same last routes. Run H, on the same flow save the spares' ties, met setup with
+0.489 ns. The fix planned is a last scripted ECO round on the routed database that times it on
extracted parasitics at slow and fast, repairs capacitance, slew, setup and hold by sizing and
buffering, legalizes only the new and resized cells, and routes only the touched nets incrementally
(global_route -start_incremental and -end_incremental, the touched nets' wires destroyed); it is not
written yet.

========================================= ================ ================== ==================
Figure                                    Run G (1.1)      Run H              Run I
========================================= ================ ================== ==================
setup, slow, func and bist                +0.740 ns        +0.489 ns          -0.011 ns
setup, slow, shift                        +2.705 ns        +2.453 ns          +2.545 ns
hold, worst corner (fast)                 +0.041 ns        +0.080 ns          -0.001 ns
hold, typical                             +0.108 ns        +0.155 ns          +0.049 ns
utilization                               56.0%            56.3%              56.4%
standard cells (without fill and decap)   813,811 um2      822,460 um2        828,304 um2
spares (with their ties)                  none             13,419 um2 (1,032) 19,661 um2 (1,892)
decap                                     none             412,798 um2,       412,698 um2,
                                                           1,140.1 pF         1,140.1 pF
wire length                               3.063 m          3.036 m            3.040 m
power in the peak window (typical)        49.24 mW         48.78 mW           48.60 mW
IR drop (VDD)                             0.280%           0.237%             0.240%
========================================= ================ ================== ==================

Run I's class areas are counted by ``scripts/area_by_class.tcl`` on its ``6_final.odb``; the spares
leak 0.22 uW and the decap 25.47 uW at typical (``compact_area.rst``).

The layout picture ``compact_tapeout_layout.png`` is run I's ``final_all.webp.png`` reduced as
before (``convert final_all.webp.png -resize 560x560 -colors 64``).

Own checks and extra-rule DRC
-----------------------------

Every own check passed on run I's files (``make own-checks`` and ``make check-floorplan`` on
``3_place.odb`` in the run, at f63068d): utilization 56.4%, supply current density 0.239 of the LEF
limit, clock trunk 0.065, ADC clock insertion inside its window at every corner, scan shift (3 chains
of 2408/2408/445), memory BIST with ID 0x52535011 and a stuck bit on bank 1's SRAM reported as 1,
four-state, reset domains (4,816 registers, 86 spare flip-flops apart), supply labels, spare reach
and the floorplan check (86 clusters of 22 cells, 5,261 scan flops). Spare reach, largest Manhattan
distance from a logic cell to the nearest spare of each type: NAND2 174.1, NOR2 177.5, inverter
186.4, MUX2 190.8, A21OI 174.1, XOR2 178.1, BUF4 181.9, flip-flop 177.7 um (limit 200). The reset
domain check as changed after the run (a38eb9b, spare outputs must be open) also passed on run I's
netlist, with all 86 clusters whole.

The extra-rule DRC of run I's GDS from the stand-alone configuration (``make drc-extra
VARIANT=compact``, 19:24 to 20:18 UTC): ``SIGNOFF PARTIAL photinia-compact-drc (not signed off): 1
passed``, 863 KLayout rules run, no marker outside the kit's black boxes.

CI
--

``.ci/run`` with an empty HOME passed at a8759a2 in 26.6 minutes on 4 threads (16:27 to 16:54), beside
the first start of run I and the route repair replay; the spare checks' own-bad cases failed with
their messages there.
