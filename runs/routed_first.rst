First routed chip
=================

The one-lane RTL (commit 2a32f5f) was taken from synthesis to a merged GDS in ``build/closure-ctsB``
with the flow in ``flow/`` on 8 threads, and sign-off's layout and deck checks were run on that GDS
(``signoff run signoff/photinia.toml --only layout,decks -D results=...``). No whole sign-off run has
been made yet, so timing, power, drop, equivalence, gate simulation and LVS have not been judged by the
command on this layout.

Placed timing
-------------

The first placements missed setup by about 2 ns. The worst paths were ripple-carry adders: the lane's
36-bit accumulators (75 levels, -1.59 ns), the CIC integrators (-0.86 ns) and the NCO's phase (-0.80
ns). ABC recovers area on every path up to the longest one it sees, and on the flat design the
estimators' deepest cones set that bound for the whole chip. With ``SYNTH_HIERARCHICAL`` each module is
mapped against its own bound and flattened afterwards (``flow/synth.tcl``), and the adders come out as
prefix adders. Hold repair after the tree and timing repair with the SDC read again complete the
closure at global route.

Results
-------

==================================================== ===================================================
Item                                                 Value
==================================================== ===================================================
Logic cells, buffers, ties (routed)                  42,090 (0.685 mm2), 8,376 (0.133 mm2), 2,160
Scan flops                                           5,533
Utilization, cells and macros over the core          58.0% (2,133,016 of 3,679,603 um2)
func and bist at global route, slow: WNS / TNS       -0.044 / -0.10 ns (3 endpoints in ``moments``)
shift at global route, slow: WNS                     +1.074 ns
hold at global route: slow / fast                    +0.137 / -0.078 ns
core_clk insertion at slow (min / mean / max)        2.73 / 3.40 / 4.19 ns
adc_clk capture insertion after the pad, slow        0.611 ns (limit about 0.85 ns)
global route overflow                                0 (Metal2 28%, Metal3 32%, Metal4 15%, Metal5 21%)
detailed route                                       0 violations after three passes, 19 minutes
routed WNS at slow (the flow's report)               -1.37 ns, a reset recovery path
sign-off placement, macros, antenna                  pass
sign-off routing                                     fail: 48 nets above Metal5 (the pad pins)
sign-off drc (591 rules and density)                 50 markers, in fill rules
==================================================== ===================================================

The routed recovery miss runs from ``test_control.core_reset.stable`` to the reset pin of a buffer
SRAM's DOUT register through two hold delay cells and a ``sg13g2_buf_1`` with 1.46 ns on a long wire::

    0.65    3.51 ^ hold19385/X (sg13g2_dlygate4sd3_1)
    0.64    4.24 v hold19386/X (sg13g2_dlygate4sd3_1)
    1.46    7.56 ^ place14911/X (sg13g2_buf_1)
    0.10    7.67 ^ core.buffer.g_bank[0].g_sram[0].sram.dout[32]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

Hold repair put delay cells on the reset tree, which then fails recovery. The next run must keep hold
repair off the reset nets and buffer them for their length.

Sign-off's routing check counts the chip's 48 signal ports, whose pins lie on the bond pads' TopMetal2,
as nets above Metal5. The signals themselves are routed on Metal1 to Metal5. The 50 DRC markers are in
the fill rules: Activ and GatPoly filler spacing at the die's corners (AFil.c1 16, GFil.d 8) and metal
coverage under 25% in some 800 um windows on Metal2 to Metal5 (M2Fil.h 9, M3Fil.h 6, M4Fil.h 7,
M5Fil.h 4). The fill script needs a keep-out around the seal ring and denser metal fill over the SRAMs.

Die
---

At 58.0% the core is 2% over the target. The square core that gives 56% for this area is
sqrt(2,133,016 / 0.56) = 1,952 um, so the die would be 1,952 + 2 x 360 = 2,672 um, against 2,640 um now.
The die was not changed in this run.

Not checked
-----------

Timing at the fast corner after detailed routing, power, IR drop, current density, LVS, equivalence,
gate-level simulation and the clock trunk current. The own checks in ``doc/own_checks.rst`` have run
only on stand-ins.
