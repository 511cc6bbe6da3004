Area: release 1.0 against photinia-compact
==========================================

Release 1.0's figures come from its release run E (commit ed83821), the derivative's from its first
whole run (``compact_first.rst``). Release 1.1's run G (``release_1_1.rst``) gave the same figures for
both builds to the digits printed here: sign-off's, and the class areas counted again on run G's two
databases. The standard-cell classes are counted by
``scripts/area_by_class.tcl`` on each routed database (``6_final.odb``). SRAM input buffers are the
buffers that drive an SRAM input pin; hold and repair buffers are the other buffers and delay cells;
the clock tree counts the tree's buffers and the clock gates. The kit needs no taps, so there are none.
Power, wire and slack are sign-off's figures.

The last column is run I (commit f63068d, ``compact_tapeout_second.rst``), the derivative with its ID
ties, spares and decap on the way to release 1.2; it is not signed off (setup and hold missed by 11
and 0.6 ps, three pins over their capacitance). Spares (86 clusters of eleven cells, each with its
own tie) and decap are classes of their own there; the spares leak 0.22 uW and the decap 25.47 uW at
typical, which sign-off's power figure holds, since it reads the database. The decap is not counted
in the standard cells or the utilization, as fill is not. Release 1.2's own column comes with its
release run.

====================================== ================== ===================== ========== ======================
Item                                   Release 1.0        photinia-compact      Change     Run I (1.2 work)
====================================== ================== ===================== ========== ======================
buffer SRAMs                           8 x 512x64         2 x 2048x64                      2 x 2048x64
macro area (with the lane SRAM)        1,297,086 um2      1,079,534 um2         -16.8%     1,079,534 um2
logic                                  330,415 um2        327,020 um2           -1.0%      326,743 um2
registers                              364,638 um2        348,528 um2           -4.4%      344,885 um2
clock tree                             72,104 um2         55,178 um2            -23.5%     55,038 um2
hold and repair buffers                84,714 um2         62,230 um2            -26.5%     61,044 um2
SRAM input buffers                     22,979 um2 (2,533) 7,566 um2 (834)       -67.1%     7,675 um2 (846)
ties                                   15,662 um2         12,831 um2            -18.1%     12,889 um2
antenna diodes                         1,295 um2          457 um2               -64.7%     370 um2
spares (with their ties)               none               none                             19,661 um2 (1,892)
decap                                  none               none                             412,698 um2 (34,290)
taps                                   0                  0                                0
standard cells                         891,808 um2        813,811 um2           -8.7%      828,304 um2
core                                   3,890,865 um2      3,379,933 um2         -13.1%     3,379,933 um2
die                                    7,268,416 um2      6,553,600 um2         -9.8%      6,553,600 um2
die side                               2696 um            2560 um                          2560 um
utilization                            56.3%              56.0%                            56.4%
wire length                            4.350 m            3.063 m               -29.6%     3.040 m
power in the peak window (typical)     58.27 mW           49.24 mW              -15.5%     48.60 mW
worst setup (slow, func and bist)      +0.449 ns          +0.740 ns                        -0.011 ns
worst hold (fast)                      +0.072 ns          +0.041 ns                        -0.001 ns
====================================== ================== ===================== ========== ======================

The registers fall by 16,110 um2 because release 1.0's 512 DOUT registers, one word for each of its
eight SRAMs, become 128 in the derivative, with a 64-bit side register and the two banks' write
registers beside them: 5,261 scan flip-flops against 5,545. The clock tree falls with those registers
and the smaller die, and clock power in the peak window is 19.55 mW against 27.41 mW, most of the
difference in total power.
