Whole sign-off run of the RTL with synchronous clears
=====================================================

``make signoff THREADS=6`` ran from a clean checkout of commit 6ea7af7 (a worktree of its own, with
``build`` linked to an empty folder): the RTL with synchronous rx and proc clears and the continuous
NCO, clock gates taken early in the tree, every SRAM input buffered at its pin edge, on the 2672 um
die. The flow took 68 minutes to GDS and sign-off about half an hour on 6 threads, and the own checks
followed.
The verdict::

    SIGNOFF FAIL photinia (not signed off): 25 passed; failed: crossings, drc, electrical, record;
    open: slack; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, equiv, rtl, placement, macros, grid, routing, antenna, power,
ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, bench, coverage, mutants, gatesim,
goals. ``rtl`` passes now that the compensation FIR's delay line keeps its names, and ``clocks`` passes
with the worst clock pin at 82.9 ps at the typical corner (limit 150 ps).

Failures
--------

**slack** (open). Setup at the slow corner in ``func`` and ``bist``::

    fail setup/func/slow_1p08V_125C: -0.90486 ns (at least 0), core.lane_slot[0].lane.seq.right_pipe[3]$_DFF_PN0_/Q
        to core.buffer.g_bank[0].g_sram[3].sram.macro/A_REN; 7 of 12965 endpoints miss, by 3.016 ns in all

It is the path that trial 3 found (``closure_trials.rst``), lane to buffer SRAM read enable. The flow's
own report after routing gave -0.33 ns on it. Sign-off times the slow corner at the extraction rules'
capacitance times 1.12 (its note: "IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88"), which the flow does not, and that accounts for most of the
difference on a path whose delay is mostly wire. Hold passes everywhere.

**electrical**. Two lane SRAM outputs drive more than their 64 fF at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst core.lane_slot[0].lane.store.macro/B_DOUT[3] 73.51 fF
        (at most 64), core.lane_slot[0].lane.store.macro/A_DOUT[1] 68.96 fF (at most 64)

Slew passes on every SRAM input now that each has a buffer at its pin edge.

**drc**. One 800 um window in the centre, around (1200, 1200) um, is under 25% on Metal2 and on Metal3
(``M2Fil.h``, ``M3Fil.h``); every other rule passes. Four pending rows matched nothing and are removed.

**crossings**. The entry ``*.rd_bin*`` matched no crossing: synthesis of this RTL no longer merges the
read pointer's top bits, so the entry is dropped.

**record**. ``runs/signoff.csv`` had no row yet.

Own checks
----------

::

    PASS utilization 57.5% (target 56%, allowed 50% to 60%)
    FAIL supply current density: cannot run: 60 segment(s) of VDD lie on no wire, via or pin of the database
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4
    FAIL clock insertion at slow_1p08V_125C: adc capture 1.032 ns, above 0.85 ns
    PASS clock insertion at typ_1p20V_25C: adc capture 0.660 ns, limit 0.85 ns
    PASS clock insertion at fast_1p32V_m40C: adc capture 0.439 ns, limit 0.85 ns
    PASS scan shift: 3 chains of 2550/2550/445 flip-flops, 9947 bits through unchanged
    PASS memory BIST: pin and host starts pass with fail_id 15, a stuck bit on port 9 is reported as 9
    PASS four-state: no control output unknown after reset on the RTL and netlist
    PASS reset-domains: all 5100 core_clk registers cleared or set only by rst_n, test_mode,
         core.test_control.core_reset and reset synchronizers on those, but for the 22 of the ADC FIFO

The supply current check could not match 60 segments: the drop analysis puts its via nodes on a grid
of its own, up to 8 um off the via boxes in the 12 um ring. With vias looked for within 10 um (the one
with the fewest cuts judged, which can only overstate) the same files give::

    VDD: worst 0.178 of the limit (0.0782 of 0.4400 mA, rail 1836.44,873.18 line 274203)
    VSS: worst 0.186 of the limit (0.0819 of 0.4400 mA, rail 760.49,839.16 line 54734)
    PASS supply current density: worst 0.186 of the LEF DC limit, allowed 0.4

The ADC capture registers are clocked 1.03 ns after the pad at the slow corner, where the first routed
run had 0.61 ns: the whole ``adc_clk`` tree of 157 registers now sits at 1.00 to 1.04 ns, and the 15
capture registers are balanced with it. Sign-off's hold check on ``adc_data`` passes at every corner,
with the board's 1.0 ns hold. Scan chain 0 and 1 now end on configuration registers, so the four-state
check passes on the final netlist.

Figures
-------

=============================================== ===================================================
Item                                            Value
=============================================== ===================================================
setup WNS / TNS, slow, func and bist            -0.905 / -3.016 ns (7 endpoints)
setup WNS, typical and fast, func and bist      +2.846, +4.754 ns
setup WNS, shift                                +15.323 ns (slow)
hold WNS, slow / typical / fast                 +0.221 / +0.115 / +0.027 ns
core_clk insertion at slow, min / mean / max    2.448 / 2.669 / 3.012 ns, skew 0.563 ns
power in the peak window                        58.35 mW
static drop VDD / VSS                           0.287% (3.45 mV) / 0.269% (3.23 mV), limit 1.6%
supply current density, clock trunk             0.186 and 0.049 of the LEF DC limit
DRC markers, LVS                                2 (M2Fil.h, M3Fil.h); LVS 24 of 24 items pass
cells in synthesis, cell area, utilization      44,956; 0.887 mm2; 57.5%
gate cycles                                     4,218 (goal 5,000)
=============================================== ===================================================

What followed
-------------

The die grows to 2696 um for 56% on this cell area (``doc/floorplan.rst``). The ECO stage after
routing (``flow/eco.tcl``) times at sign-off's maximum RC, repairs edges and loads and then setup on
the extracted wires, and routes again. The metal fill keeps the rules' own spacing on ten shifted
grids. The ADC capture clock and the Metal2 and Metal3 density in the centre window are not addressed.
