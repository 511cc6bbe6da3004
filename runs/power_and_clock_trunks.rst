Core supply and clock trunk currents of the release run
========================================================

This record gives the drop and the current density of the core supplies, class by class, and the
current in the three clock trunks, all from the files of run E of commit ed83821, the release run of
Release 1.0 (``release_1_0.rst``). The sign-off ``ir`` results and the own checks were read again
with the options described in Own checks, Supply current density and Clock trunk current. The figures
were first taken from run C of commit c9ae907 (``signoff_fifth.rst``). Run E rebuilt the same chip,
its solved voltages and currents (``ir/VDD.current.csv`` and the rest) are equal to run C's file for
file, and both options printed the same lines on run E's files as on run C's.

Peak window
-----------

Sign-off solves the grid at the power of the ``workload`` bench run over its peak window. That run
streams dwell 2 of 16 gates into the chip while the lane processes dwell 1 at four passes (Verification,
Peak window with one lane). The bench gave::

    FIGURE peak_start_ns 1403611
    FIGURE peak_end_ns 1790511
    2611626.2 ns lane 0 busy 100.0% of 46424 cycles in the peak window

The window runs from 1.40361 ms to 1.79051 ms (387 us). The chip draws 58.27 mW at the typical corner over it
(clock network 27.41 mW, sequential 19.68 mW, SRAMs 3.22 mW), which is 48.6 mA from 1.2 V. The solver's
largest current in a single resistor is 5.94 mA on VDD and 7.61 mA on VSS.

Static drop
-----------

==== ============ ======= =============================================== ====================
Net  Worst drop   Share   Where                                           Average drop
==== ============ ======= =============================================== ====================
VDD  3.33 mV      0.277%  ``clkbuf_7_69_0_core.autocorrelation.clk``      2.19 mV
                          (1444.56, 1477.47)
VSS  3.38 mV      0.282%  ``clkload30`` (1451.76, 1473.81)                2.41 mV
==== ============ ======= =============================================== ====================

Both worst points lie among the clock buffers of the autocorrelation block, just west of the lane's
store SRAM. The limit is 1.6%.

Current density
---------------

The target is half the LEF DC limit (``DCCURRENTDENSITY AVERAGE``) at 1.25 times the peak current.
``supply_current.py --by-class --scale 1.25`` scales every solved current by 1.25 and prints the
worst share of the limit for each layer, role, width, direction and zone (inside the core or outside
it). Its verdict line is then judged against 0.4 x 1.25 = 0.5, so it equals the default run's::

    VDD  Metal1     rail   0.44 um    h   core              9534    0.1134     0.4400  0.258  2221.88,1855.98 line 343901
    VSS  Metal1     rail   0.44 um    h   core              5788    0.1491     0.4400  0.339  2257.49,1852.2 line 332510
    VSS  TopMetal2  strap  6 um       h   core               160    3.2313    96.0000  0.034  2261,1812.88 line 503788
    VSS  Metal5     strap  2.4 um         core               274    0.1688     4.8000  0.035  2105.8,1440.58 line 480273
    VSS  TopVia2    via    36 cuts        outside core       159    2.3937    51.4286  0.047  348,1194.48 line 487924
    PASS supply current density: worst 0.339 of the LEF DC limit at 1.25 times the solved current, allowed 0.5

We grouped its rows into the grid's classes. Each figure is the worst share of the LEF limit at 1.25
times the peak current, and every class must stay at or below 0.5:

================================================ ================= ======= =======
Class                                            Shape             VDD     VSS
================================================ ================= ======= =======
Ring, east and west sides                        TopMetal1 12 um   0.019   0.021
Ring, north and south sides                      TopMetal2 12 um   0.014   0.010
Straps, horizontal                               TopMetal2 6 um    0.033   0.034
Straps, vertical                                 TopMetal1 6 um    0.012   0.010
Straps over the SRAMs                            Metal5 2.4 um     0.030   0.035
Rails                                            Metal1 0.44 um    0.258   0.339
Stubs and landings toward the pads               TopMetal1 and 2,  0.035   0.055
                                                 3.3 to 59 um
Metal2 to Metal4 in via stacks and SRAM stripes  0.29 to 4.4 um    0.022   0.027
Metal5 pads of the rail via stacks               Metal5 1.26 um    0.003   0.004
Via1                                             14 to 29 cuts     0.050   0.038
Via2                                             14 to 29 cuts     0.023   0.031
Via3                                             14 to 29 cuts     0.023   0.031
Via4                                             14 to 45 cuts     0.030   0.041
TopVia1                                          6 to 13 cuts      0.028   0.024
TopVia2                                          6 to 90 cuts      0.036   0.047
================================================ ================= ======= =======

The rails carry the most, as expected for 0.44 um of Metal1. The worst rail segments on both nets lie
in the rows just south of the north-east buffer SRAM (x 1473 to 2258 um, from y 1867 um), at
(2221.88, 1855.98) on VDD and (2257.49, 1852.2) on VSS. Everything above Metal1 stays below 0.06 of its
limit. The default run of the check on the
same files still gives ``PASS supply current density: worst 0.271 of the LEF DC limit, allowed 0.4``,
which is 0.339 / 1.25.

A segment that crosses the ring (a horizontal segment on the vertical TopMetal1 sides, or the reverse)
is judged with the ring's length as its width, the script's usual rule for a segment across a shape.
Judged across the 12 um width instead, the worst of these would be 3.24 mA of 180 mA (VDD) and 4.00 mA
of 180 mA (VSS), 0.022 at most, so no class changes.

Not analysed
------------

* The core supply buses inside the kit's pad cells, and each pad's own path from its bond pad to that
  bus. The solver feeds each supply at the two stubs next to each of its pads, so the current then
  enters through pad pins, which the script does not judge (largest 2.89 mA on VDD and 2.73 mA on VSS
  at 1.25 times the peak). The kit rates its supply pads for that current, not our grid.
* IOVDD and IOVSS. Their bus also runs inside the pad cells only, and they feed no logic cell or
  macro, so sign-off does not solve them either.
* The SRAMs' internal supply grids, and the cells' own pins (largest 0.263 mA at a macro pin and
  0.107 mA at a cell pin, 1.25 times the peak).
* Dynamic drop and the LEF's AC limits. The solve is static at the window's average power, so short
  peaks within a cycle are not seen.

Clock trunks
------------

A trunk is the net on the p2c pin of the clock pad, which ends at the first buffer level.
``OWN_SEGMENTS=1`` makes ``clock_trunk.tcl`` print the routed shapes of each trunk grouped by layer
and width, with their limit and share. We take the trunk's whole capacitance (wire from the typical
SPEF plus the load pin from Liberty) through every segment. This holds at the pad end and overstates
the current further along, since no segment carries more than that charge. The current is C x V x f
at 1.2 V and the functional frequency::

    core_clk: C 0.1353 pF (wire 0.1180 pF), 1.20 V, 120 MHz, I = C V f = 0.0195 mA
    core_clk: segment Metal2    0.200 um    86 shape(s)   980.08 um  C 0.1353 pF, I 0.0195 mA, limit   0.4000 mA, ratio 0.049
    core_clk: segment Via2      1 cut(s)    11 shape(s)     0.00 um  C 0.1353 pF, I 0.0195 mA, limit   0.4000 mA, ratio 0.049
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4

Every trunk is routed in minimum-width wire with single cuts, so every segment of a trunk has the same
limit of 0.4 mA. The derated limit is 0.4 of that, 0.16 mA:

========= ==================================== ========================================
Clock     Trunk net                            First load
========= ==================================== ========================================
core_clk  ``core.autocorrelation.clk``         ``clkbuf_0_core.autocorrelation.clk/A``
adc_clk   ``adc_clk_in``                       ``clkbuf_0_adc_clk_in/A``
host_clk  ``core.host_clk``                    ``wire22875/A``
========= ==================================== ========================================

========= ======= ======= ========= ========= ======== ========= =========
Clock     f (MHz) Segment Width     Length    C (pF)   I at f    Share of
                                    (um)               (mA)      0.16 mA
========= ======= ======= ========= ========= ======== ========= =========
core_clk  120     Metal2  0.20 um   980       0.1353   0.0195    0.122
core_clk  120     Metal3  0.20 um   101       0.1353   0.0195    0.122
core_clk  120     Metal4  0.20 um   101       0.1353   0.0195    0.122
core_clk  120     Via1-3  1 cut     18 vias   0.1353   0.0195    0.122
adc_clk   100     Metal2  0.20 um   336       0.0689   0.0083    0.052
adc_clk   100     Metal3  0.20 um   191       0.0689   0.0083    0.052
adc_clk   100     Metal4  0.20 um   38        0.0689   0.0083    0.052
adc_clk   100     Via1-3  1 cut     8 vias    0.0689   0.0083    0.052
host_clk  50      Metal2  0.20 um   301       0.0835   0.0050    0.031
host_clk  50      Metal3  0.20 um   408       0.0835   0.0050    0.031
host_clk  50      Via1-2  1 cut     5 vias    0.0835   0.0050    0.031
========= ======= ======= ========= ========= ======== ========= =========

Lengths add the routed shapes and so include their overlaps. ``core_clk`` would reach the derated
limit at 1.11 pF, eight times its trunk. The first load of ``host_clk`` is a repair buffer that the
flow put on the long net, not a clock tree buffer. The pads' own path from the bond pad to p2c lies
in the kit's cell and is not analysed, and neither is the tree beyond the first buffer.
