Whole sign-off run on the 2696 um die with the ECO
==================================================

``make signoff THREADS=8`` started from a clean checkout of commit ac707e9 (die of 2696 um, ECO stage
after routing, fill on ten grids). Before its route stage began, the checkout was brought to commit
a04be04 (the ECO at sign-off's maximum RC, with edge and load repair, and the crossing list without
``rd_bin``), so every stage it ran was a04be04's. After the GDS the make was stopped and sign-off was
run by hand with ``--record`` at commit 51eb9d4 (whose changes are the supply current script and
documents), followed by ``make own-checks``. The verdict::

    SIGNOFF FAIL photinia (not signed off): 24 passed; failed: routing, antenna, drc, record;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The ECO printed ``worst slack max 0.439`` before and ``0.677`` after, at 1.12 times the extracted
capacitance, and sign-off agrees: setup passes in every mode and corner, +0.440 ns at the slow corner.
Crossings now pass. ``record`` failed only on the pending row for it, and the run wrote
``runs/signoff.csv``.

What went wrong
---------------

**routing**::

    fail rules/Min_Area/Metal2: 15310 in .../routing/violations.txt
    fail rules/Min_Area/Metal3: 2400
    fail rules/Min_Area/Metal4: 1432
    fail rules/Metal_Spacing/Metal2: 9
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO extracted parasitics once more after its reroute, to print its result, and that dropped the
router's patches from the database that the route stage then wrote. The DRC deck found 4 ``M2.b``
markers from the same cause.

**antenna**. Two nets (ratios 292 and 280 against 200) after the ECO's single antenna repair pass.

**slack**. Hold at the fast corner misses by 6.7 ps on ``buffer.wr_q_data[8]`` into an SRAM data input,
since the ECO repaired setup only.

**electrical**. Three lane SRAM outputs drive up to 89.3 fF against 64 fF, more than before the ECO.

**drc**. Besides ``M2.b``, the centre window is still under 25% on Metal2; Metal3 now passes.

Own checks::

    PASS utilization 56.3% (target 56%, allowed 50% to 60%)
    PASS supply current density: worst 0.271 of the LEF DC limit, allowed 0.4
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4
    FAIL clock insertion at slow_1p08V_125C: adc capture 1.035 ns, above 0.85 ns
    PASS scan shift, memory BIST, four-state, reset-domains

Figures
-------

=============================================== ===================================================
Item                                            Value
=============================================== ===================================================
setup WNS, slow / typical / fast, func and bist +0.440 / +3.422 / +4.763 ns
setup WNS, shift                                +15.241 ns (slow)
hold WNS, slow / typical / fast                 +0.205 / +0.098 / -0.007 ns
core_clk insertion at slow, min / mean / max    2.443 / 2.697 / 3.189 ns, skew 0.747 ns
worst clock pin edge at typical                 62.3 ps
power in the peak window                        58.26 mW
static drop VDD / VSS                           0.277% / 0.282%, limit 1.6%
cell area, utilization                          0.892 mm2, 56.3%
router markers at sign-off, DRC deck markers    19,151 (min area and spacing), 5 (M2.b 4, M2Fil.h 1)
LVS                                             24 of 24 items pass
=============================================== ===================================================

What followed
-------------

``flow/eco.tcl`` no longer extracts after the reroute, repairs hold after setup, loops antenna repair
up to three times, and buffers each SRAM output whose net reaches 80% of 64 fF at the pin edge. The
route stage was run again with it from this build's global route (``signoff_fourth.rst``).
