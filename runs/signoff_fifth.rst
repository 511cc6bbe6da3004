Whole sign-off runs on the 2696 um die with the ECO
===================================================

Two ``make signoff`` runs were made from clean checkouts, each in a worktree of its own with ``build``
linked to an empty folder under ``/var/cache``:

* run B, commit 3d35623, ``THREADS=6``: the reset synchronizers' exceptions limited to other clocks,
  the own checks with the flow's Liberty view and the ADC window bound, the old fill;
* run C, commit c9ae907, ``THREADS=8`` and ``SIGNOFF_FLAGS=--record``: the same with the new metal
  fill, the empty pending list and CI running the own checks' bad inputs.

Run B took 1 h 47 min to GDS (detailed routing and the ECO's reroute 57 min), 26 min of sign-off and
7 min of own checks. Its verdict::

    SIGNOFF FAIL photinia (not signed off): 28 passed; failed: record; open: drc;
    not applicable: frozen, rebuilt, levels, faults
    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) in photinia [open: ...]
    fail excepted_endpoints: 9824, recorded as 9890 (within 0.02)

Both misses were expected. The fill had not changed yet, and the narrower reset exception takes 66
endpoints out of the excepted set, so the recorded figure no longer matches. Every other figure of
the record equals that of ``signoff_fourth.rst`` to the digits printed (setup 0.44896 ns, hold
0.071791 ns, cell area 891,810 um2, wire 4,349,900 um, power 58.267 mW): the flow rebuilt the same
chip from a clean checkout, so the earlier run's restart from a copied global route did not change
it.

Run C took 1 h 16 min to GDS (detailed routing and the ECO's reroute 39 min, the fill 7 min), 22 min
of sign-off and 6 min of own checks. Its verdict::

    SIGNOFF PASS photinia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    PASS  drc          3 of 3 items passed, 1274 s

and every own check passed on its files (below). With ``--record`` the record is written rather than
compared. The 16 figures it wrote are those of run B, ``excepted_endpoints`` (9,824) included, and
the slack tables of the two runs are equal line for line, so a ``make signoff`` without the flag
compares equal. ``runs/signoff.csv`` is the file that run C wrote.

Timing
------

Sign-off slack of runs B and C in ns (worst endpoint, TNS 0 everywhere):

====== ============================ =============================
Mode   Setup slow / typical / fast  Hold slow / typical / fast
====== ============================ =============================
func   +0.449 / +3.422 / +4.763     +0.279 / +0.166 / +0.072
bist   +0.449 / +3.422 / +4.763     +0.279 / +0.166 / +0.072
shift  +1.714 / +5.143 / +6.884     +0.279 / +0.166 / +0.072
====== ============================ =============================

The ECO's own report gave +0.439 ns before its repair, at sign-off's RC (extraction times 1.12), so
this time the routed design met setup before the ECO. The five worst setup paths at slow are the same
in func and bist (``scripts/report_worst.tcl`` on sign-off's database and SPEF, whose slack equals
sign-off's; cell delay includes the load, buffers are part of it, net is the wire's own delay; the
distance is Manhattan from start to end register)::

    slack       cell  buffers     net cells distance  start -> end
    0.449      7.174    1.381   0.072    41      122  autocorrelation.sq_target[0] -> autocorrelation.r0_sum[34]
    0.491      7.033    1.150   0.054    34      386  autocorrelation.r0_sum[19] -> moments.log_out[3]
    0.499      7.126    1.381   0.072    41       91  autocorrelation.sq_target[0] -> autocorrelation.pu_sum[34]
    0.504      7.121    1.381   0.071    41      126  autocorrelation.sq_target[0] -> autocorrelation.queue_pu[1][34]
    0.514      7.111    1.381   0.071    41      101  autocorrelation.sq_target[0] -> autocorrelation.queue_pu[0][34]

    worst path into a buffer SRAM
    0.589      6.990    3.348   0.280    26     1132  lane.seq.right_pipe[3] -> buffer.g_bank[0].g_sram[3] (A_MEN)

The worst paths are now logic depth inside the estimator (41 cells within 122 um), not wire. The lane
to buffer SRAM enable path, which missed by 0.905 ns before the ECO in ``signoff_second.rst``, has
+0.589 ns, more than the +0.2 ns asked of it, so no register stage was added to the RTL. Half of its
cell delay is repeaters across the 1.1 mm from the lane to the bank.

ADC and reset checks
--------------------

Sign-off's port slack on the ADC inputs in ns, the same in func and bist and in both runs:

========== =============== ===============
Input      Setup slow/fast Hold slow/fast
========== =============== ===============
adc_data   +4.015 / +4.763 +0.507 / +0.752
adc_sync   +4.644 / +4.997 +0.514 / +0.761
========== =============== ===============

The own clock insertion check now judges the ADC capture clock against bounds derived from the
1.0 to 4.5 ns window (``doc/own_checks.rst``): at slow the insertion is 1.025 ns against a hold bound of
1.393 ns, at fast 0.436 ns against 1.131 ns. The earlier 0.85 ns limit took the pad delay (0.19 ns at
slow) and the register's hold time (-0.25 ns) as zero. The own scripts also read the cells' Liberty
from the flow's platform now, as sign-off does. With the kit's newer revision they had timed the
worst path 0.31 ns slower than sign-off (a 4% higher pin capacitance).

The reset synchronizers' hold exception and bound now cover only releases from other clocks. A release
from a register of the stage's own clock is timed, and sign-off reports it as removal, worst +0.402 ns
at fast (``test_control.rx_clear`` to ``test_control.rx_fifo_reset.stable``). The startpoint list of
every synchronizer in each mode is in ``doc/constraints.rst``.

Fill and DRC
------------

The Metal2 window at (1200, 1200) was measured on the streamed GDS of ``signoff_fourth.rst``, whose
layout runs B and C rebuilt. Drawn Metal2 covered 11.18% (wires 7.80%, via pads 1.60%, the 256x32 SRAM's own
1.78%) and fill 13.32%. Room 0.42 um away from drawn metal was 50.1% of the window, 43.0% in channels
of 1 um or wider. Two causes left it short:

* KLayout's fill drops from its remainder every piece of the region in which nothing landed, so each
  shifted grid after the first saw only pieces that the first had already used. Each pass now takes
  its own shapes, grown by the 0.42 um gap, off the room.
* 1 um squares lose 0.42 um of every 1.42 um along a routing channel. A tile that squares leave under
  35% is filled again with bars of 5 x 1 um and 2 x 1 um along the layer's routing direction before
  the squares (MFil.a2 allows 5 um).

Bars everywhere took Metal4 to 60.35% overall, over the global maximum (``M4.k``, 60%, in a DRC trial
on that chip), so they go only where squares fall short. Coverage on that chip before and after, in %:

======= ============== =================================== ===============
Layer   Global         Lowest 800 um window                Highest window
======= ============== =================================== ===============
Metal1  45.28 -> 47.19 34.75 (400,1200) -> 36.56 (800,800) 51.19 -> 53.28
Metal2  40.95 -> 42.45 24.50 -> 29.05 (800,800)            45.48 -> 46.05
Metal3  49.44 -> 50.74 25.26 -> 28.65 (800,800)            57.99 -> 58.80
Metal4  54.08 -> 55.74 30.18 -> 35.71 (800,800)            61.94 -> 62.82
Metal5  53.00 -> 54.35 29.73 -> 34.43 (800,800)            60.73 -> 61.60
======= ============== =================================== ===============

The windows are named by their lower left corner; the deck names the same window by its centre,
(1200, 1200).

``signoff run --only drc`` on that chip with the new fill found no marker (591 rules and density,
18 min), and so did run C's own DRC, so M3Fil.h stays clean too. The fill rules that only the kit's extra deck checks (MFil.a1,
MFil.b, MFil.d) are not run by sign-off on a design of this size. A separate KLayout script checked
them on every fill layer and found none broken. The fill step takes 6 min 44 s, against 14 min 50 s
before, and gives the same geometry on a second run (empty XOR).

Own checks
----------

Run C, on its own files (run B gave the same lines)::

    PASS utilization 56.3% (target 56%, allowed 55% to 57%)
    PASS supply current density: worst 0.271 of the LEF DC limit, allowed 0.4
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4
    PASS clock insertion at slow_1p08V_125C: adc capture within the window, hold margin 0.368 ns, setup margin 4.163 ns
    PASS clock insertion at typ_1p20V_25C: adc capture within the window, hold margin 0.563 ns, setup margin 4.581 ns
    PASS clock insertion at fast_1p32V_m40C: adc capture within the window, hold margin 0.695 ns, setup margin 4.822 ns
    PASS scan shift: 3 chains of 2550/2550/445 flip-flops, 9947 bits through unchanged
    PASS memory BIST: pin and host starts pass with fail_id 15, a stuck bit on port 9 is reported as 9
    PASS four-state: no control output unknown after reset on the RTL and netlist
    PASS reset-domains: all 5100 core_clk registers cleared or set only by rst_n, test_mode,
        core.test_control.core_reset and reset synchronizers on those, but for the 22 of the ADC FIFO

``make own-bad`` fails every check on its bad input, the new 58% utilization case included, which
the old band of 50% to 60% passed::

    utilization-high: FAIL utilization 58.0%, outside 55% to 57% (target 56%)
    clock-insertion: FAIL clock insertion at slow_1p08V_125C: 1 adc capture registers outside their window

Other figures
-------------

=============================================== ===================================================
Item                                            Runs B and C
=============================================== ===================================================
cells (sign-off size, buffers and ties aside)   41,824
cell area, utilization                          0.892 mm2, 56.3% of the 1975.68 x 1969.38 um core
power in the peak window                        58.27 mW at typical
static drop VDD / VSS                           0.277% (3.33 mV) / 0.282% (3.38 mV), limit 1.6%
worst clock pin slew, typical                   62.3 ps (limit 150 ps)
ADC and host port skew, slow                    0.012 ns / 0.073 ns
router markers, antenna nets, LVS               0, 0, 24 of 24 items pass
coverage, mutants                               99.7% lines, 99.2% branches; 28 of 30, 18 of 20
=============================================== ===================================================

Not checked: sign-off's equivalence check notes that 29 of 19,221 compare points (bits of
``autocorrelation.sq0``) rest on 20,000 random cycles rather than a proof.
