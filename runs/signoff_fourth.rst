Sign-off run after the corrected ECO
====================================

The route stage was run again from the global route of the previous run (``signoff_third.rst``) with
the ECO of commit adf1ab6, in a clean checkout of that commit on 7 threads, and the chip streamed to
GDS. The results up to the global route were copied from that run's build and their dates renewed, so
that make would not rebuild them. Sign-off then ran with ``--record`` on 14 threads, followed by the
own checks. The verdict::

    SIGNOFF FAIL photinia (not signed off): 26 passed; failed: drc, slack, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

``slack``, ``electrical`` and ``record`` failed only on pending rows that no longer matched anything
("nothing fails under the pending row ... remove the row"); every timing, slew, load and fanout item
passed. The only real miss is one Metal2 density window::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2
        chip area [%]: 25.00' at (1200.00, 1200.00) in photinia

The ECO buffered the loaded SRAM outputs, repaired hold, looped antenna repair (0 nets left) and wrote
the database without extracting after its reroute (router markers at sign-off: 0).

=============================================== ===================================================
Item                                            Value
=============================================== ===================================================
setup WNS, slow / typical / fast, func and bist +0.449 / +3.422 / +4.763 ns, TNS 0
setup WNS, shift, slow                          +1.714 ns
hold WNS, slow / typical / fast                 +0.279 / +0.166 / +0.072 ns
clock skew, worst clock pin edge at typical     0.821 ns (sign-off's figure), 62.3 ps
power in the peak window                        58.27 mW at typical (clock 27.4 mW)
static drop VDD / VSS                           0.277% (3.33 mV) / 0.282% (3.38 mV), limit 1.6%
cell area, utilization                          0.892 mm2, 56.3% of the 1975.68 x 1969.38 um core
router markers, DRC deck markers, LVS           0, 1 (M2Fil.h), 24 of 24 items pass
coverage, mutants                               99.7% lines, 99.2% branches; 93% and 90%
=============================================== ===================================================

Own checks::

    PASS utilization 56.3% (target 56%, allowed 50% to 60%)
    PASS supply current density: worst 0.271 of the LEF DC limit, allowed 0.4
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4
    FAIL clock insertion at slow_1p08V_125C: adc capture 1.035 ns, above 0.85 ns
    PASS clock insertion at typ_1p20V_25C: adc capture 0.663 ns, limit 0.85 ns
    PASS clock insertion at fast_1p32V_m40C: adc capture 0.443 ns, limit 0.85 ns
    PASS scan shift: 3 chains of 2550/2550/445 flip-flops, 9947 bits through unchanged

The BIST, four-state and reset domain checks of this run had not finished when this record was
written; on the previous run's netlist of the same RTL all three passed (``signoff_third.rst``).
The ADC capture clock is not addressed.
