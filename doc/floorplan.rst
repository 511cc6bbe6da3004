Floorplan
=========

The chip is a square die of 2696 um with 68 pads in a ring around a core of 1976 um. Nine SRAMs take
1.30 mm2 of the core. Samples enter on the west edge and results leave on the east edge, and the
macros and logic are placed in that order. All of this is built by the scripts in ``flow/``, which find
every pad and macro by name or master, so the same scripts serve whatever the RTL instantiates.

Die size
--------

The die is sized from the utilization target of 56%, counted as standard cells (without fill and
decap) and macros over the core area on the routed design. The SRAMs take

* 8 x RM_IHPSG13_1P_512x64_c2_bm_bist at 784.48 x 191.34 um, 1.201 mm2
* 1 x RM_IHPSG13_2P_256x32_c2_bm_bist at 702.83 x 136.97 um, 0.096 mm2

which is 1.297 mm2. The routed run of the RTL with synchronous clears (``runs/signoff_second.rst``)
has 0.887 mm2 of standard cells, so the core needs (0.887 + 1.297) / 0.56 = 3.901 mm2, a square of
1.975 mm. Outside the core each side has 70 um of seal-ring offset, a 70 um bond pad, a 180 um pad
cell and a 40 um margin for the core ring, so the die side is 1.975 + 2 x 0.36 = 2.695 mm, rounded up
to 2.696 mm. The core area is set to 360 to 2336 um in both directions, and the rows snap it to
1975.68 x 1969.38 um (362.88 to 2332.26 um vertically). The earlier dies of 2.640 mm and 2.672 mm were
sized from smaller cell areas and came to 58.0% and 57.5%.

The pad ring alone would need less. The west side carries 20 pads of 80 um, which with two 180 um
corners and the 140 um offsets gives 2.24 mm, so the die is core-limited.

Pad ring
--------

Pads are placed evenly along each side in the order below, west and east from south to north, north
and south from west to east. Each side has both core supplies. Clock pads sit between supply pads, and
the host receive pads are grouped towards the middle of the north side, behind which the host receive
logic sits.

======= ========================================================================================
Side    Pads in order
======= ========================================================================================
west    adc_data[0:6], IOVDD, VSS, adc_clk, VDD, IOVSS, adc_sync, adc_data[7:13]
north   host_rx_data[0:2], VDD, VSS, host_rx_data[3:4], IOVDD, IOVSS, host_rx_data[5:6], VSS, VDD,
        host_rx_data[7], host_rx_valid, host_rx_ready
east    host_tx_data[0:2], VDD, VSS, host_tx_data[3:4], IOVDD, IOVSS, host_tx_data[5:6], VSS, VDD,
        host_tx_data[7], host_tx_valid, host_tx_ready
south   scan_in[0:2], test_mode, scan_en, IOVDD, VSS, core_clk, VDD, IOVSS, host_clk, rst_n,
        bist_start, scan_out[0:2]
======= ========================================================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. There are 6 core VDD, 6 core VSS,
4 IOVDD and 4 IOVSS pads. The instances are named ``pad_<side>_<signal>``, for example
``pad_west_adc_clk`` or ``pad_north_vdd_1``. The gaps between pads are filled with the kit's I/O
fillers, the corners with ``sg13g2_Corner``, and every pad gets a 70 um bond pad on its outer edge.
``flow/pad_ring.tcl`` holds the lists, and ``rtl/photinia.v`` keeps every pad with ``(* keep *)``,
since the scan inputs are read only after the chains are stitched.

Macros
------

``flow/macro_place.tcl`` finds the SRAMs by master and sorts them by instance name, so buffer SRAM k
of bank b (``buffer.g_bank[b].g_sram[k]``) and the lane SRAM of lane n (``lane_slot[n].lane.store``)
always land in the same place. All signal pins of both macros are Metal2 stubs on the bottom edge, so
only R0 (pins down) and MX (pins up) are used.

The eight buffer SRAMs stand in four rows of two, either side of a vertical spine of 250 um that
carries the 256-bit read bus and its multiplexers. Bank 0 lies along the north edge and bank 1 along
the south edge, so the read multiplexer that picks a bank sits at the middle of the spine, between the
lanes. Within a bank, SRAMs 0 and 1 form the inner row and SRAMs 2 and 3 the outer row, even ones west.

============ ============== ================= ===============================================
Row          Orientation    y (um)            Pins face
============ ============== ================= ===============================================
north outer  R0             2139.48           the north channel
north inner  R0             1867.32           the centre band
south inner  MX             631.26            the centre band
south outer  MX             362.88            the south channel
============ ============== ================= ===============================================

The outer rows sit flush with the core edge. Between the outer and inner row of each pair is a channel
of 80 um, where the outer row's read registers and bit-mask drivers sit and which opens into the spine.
The columns start 78.7 um inside the core on either side: (1975.68 - 2 x 784.48 - 250) / 2, snapped
to the site grid.

The centre band between the inner rows is 1867.32 - (631.26 + 191.34) = 1045 um high. It holds the
ADC capture and receiver at the west pads, the lane with its SRAM east of the spine, the bus
multiplexers at the spine, and the estimators and host transmit logic at the east pads. The lane SRAM
stands in R0 with its pins facing down, 20 um above the band's centre line at x = 1472.72 um and
y = 1364.58 um, flush with the spine, so the lane's logic sits between its SRAM pins and the middle of
the die. With one lane the west half of the band is left to the receiver, which fills it. The macro
script also places a second lane SRAM west of the spine if the design has two.

Every macro has a keep-out of 10 um on all sides, where rows are cut (``flow/tapcell.tcl``). The
channels are left open for the read registers, which must sit at the macro's pin edge, since the
512x64 gives its data 6.4 ns after the clock.

Power grid
----------

``flow/pdn.tcl`` builds the grid. The core ring runs on TopMetal1 (vertical sides) and TopMetal2
(horizontal sides), 12 um wide per net, 6 um outside the core. Its two nets are 3 um apart on
TopMetal1 and 5 um apart on TopMetal2, where the kit's recommended rule TM2.bR asks for 5.0 um beside a
line wider than 5.0 um over a run of more than 50 um, so the ring and its offset take 33 um of the 40
um margin at the sides and 35 um at the top and bottom. Sign-off's DRC does not mark a gap under it between
two wide lines; ``make own-wide-spacing`` measures the rule (``doc/own_checks.rst``). The pads carry the core supplies in buses that run through
every pad and filler by abutment, and the six VDD and six VSS pads feed those buses from their bond
pads. The ring is joined to the buses by a TopMetal2 stub into every signal pad it faces. The supply
pads themselves get no stub, because their own TopMetal2 obstruction covers the bus, so a supply pad's
current reaches the ring through the stubs of its neighbours on either side.

Across the core, straps of 6 um on TopMetal1 (vertical) and TopMetal2 (horizontal) run at a pitch of
75.6 um, which is 20 rows of 3.78 um, so there are 25 in each direction. A TopMetal1 strap across the
core is 320 squares, 6.7 ohm (0.021 ohm/sq), and a TopMetal2 strap 4.6 ohm (0.0145 ohm/sq). Fed from
the ring at both ends, a strap drops I R / 8 at its middle: for example, 100 mA of core current shared
by the 25 vertical straps gives 4 mA each and 3.4 mV, 0.3% of 1.2 V. The Metal1 rails of the rows join
the TopMetal1 straps through via stacks, so a cell is never more than 37.8 um of rail from a strap.

The SRAMs carry their supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) on upright Metal4 stripes. Each
SRAM gets its own grid of horizontal Metal5 straps, 2.4 um wide at a 12 um pitch, which cross those
stripes and join the TopMetal1 straps above. No Metal5 strap is laid outside the SRAMs, because the
read bus needs the Metal5 tracks over the logic. Signals and clocks route on Metal2 to Metal5, with
Metal1 for pin access, and nothing above Metal5.

The grid is built with its TopMetal layers as pins, because pdngen joins the ring to the north and
south pads only then. ``flow/pad_pins.tcl`` then drops those pins again, so that ``VDD`` and ``VSS``
are pins (and labels in the GDS) only on the bond pads of their twelve supply pads, as the I/O
supplies already are. For the drop analysis sign-off feeds each supply at the two stubs next to each
of its pads. ``scripts/supply_sources.tcl`` prints those points from the floorplan database as the
``[power]`` sources of ``signoff/photinia.toml``, and must be run again whenever the die or the pad
order changes.

The drop and current-density targets are judged on the routed design with the workload's power.

Clocking
--------

``core_clk`` enters at the middle of the south side. Its trunk runs up the south spine, where the
clock, reset and test logic and ``mbist`` sit, to the centre of the die. ``adc_clk`` enters at the
middle of the west side, beside the ADC data pads and the capture registers. ``host_clk`` enters on
the south side east of ``core_clk`` and serves the host receive logic at the north pads and the host
transmit logic at the east pads.

The trees are built by TritonCTS after placement (``CTS_ARGS`` in ``flow/config.mk``). The library's
fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks at most, within 60 um, with a buffer
every 100 um on the trunks. The tree balances its levels across the clock gates, and the SRAM clock
pins are timed as ordinary sinks (``-no_insertion_delay``), so that each SRAM is clocked together with
the registers on its read data. Left to itself the tree builder clocked the SRAMs about 0.9 ns early.
A few sinks end up directly on a trunk net, where the edge is slow (up to 190 ps at the typical corner
against the 150 ps allowed). ``flow/cts.tcl`` gives every clock pin whose slew reaches 0.15 ns at the
slow corner a buffer of its own, then reads the constraints again and repairs setup and hold.

The first routed run measured these figures at the slow corner with placement parasitics:

===================================================== ====================================
Item                                                  Value
===================================================== ====================================
``core_clk`` insertion, min / mean / max              2.73 / 3.40 / 4.19 ns
``adc_clk`` capture registers after the clock pad      0.61 ns (bound 1.39 ns, see own checks)
``host_clk`` receive registers                        1.96 ns (mean of the clock 1.97 ns)
SRAM clock against its read registers                 within 0.2 ns for every SRAM
worst clock pin slew, typical corner                  0.129 ns
===================================================== ====================================

The lane sits behind its clock gate and is clocked latest, about 1.4 ns after the buffer SRAMs, which
costs setup on the paths from the lane to the buffer SRAMs. ``make report-clocks`` prints these
figures for the tree's database at every corner.

Each trunk runs from the p2c pin of its clock pad to the first buffer level in minimum-width wire with
single cuts, so each wire and via allows 0.4 mA by the LEF's DC limit, and 0.16 mA at the 0.4 share
that the grid is held to. The charging current C x V x f at 1.2 V stays far below that. The release
run E of commit ed83821 gave these figures, equal to run C's (Core supply and clock trunk currents of
the release run, Clock trunks),
with the trunk's whole capacitance taken through every segment:

========= ======= ============================ ========= ======== ========= =========
Clock     f (MHz) Segments                     Length    C (pF)   I (mA)    Share of
                                               (um)                         0.16 mA
========= ======= ============================ ========= ======== ========= =========
core_clk  120     Metal2, Metal3, Metal4       980, 101, 0.1353   0.0195    0.122
                  0.20 um, 18 single vias      101
adc_clk   100     Metal2, Metal3, Metal4       336, 191, 0.0689   0.0083    0.052
                  0.20 um, 8 single vias       38
host_clk  50      Metal2, Metal3 0.20 um,      301, 408  0.0835   0.0050    0.031
                  5 single vias
========= ======= ============================ ========= ======== ========= =========

Routing and GDS
---------------

Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access only. The routing tracks are
laid on the cells' own grid (``flow/tracks.tcl``), and global routing keeps 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 in reserve (``flow/global_route.tcl``), since pin access crowds the
lower layers. Antennas are repaired with diodes after global and after detailed routing. The rows are
filled with ``sg13g2_fill_*`` cells only, because the kit's decap cells break M1.b next to routed
Metal1. Signal ports are pinned on the Metal5 of their bond pads (``flow/pad_pins.tcl``), since no
signal may lie above Metal5, and the bond pad and the pad cell join that to the bond pad's TopMetal2.

``make gds`` streams the routed database with the kit's cells, pads, bond pads and SRAMs, then adds
three things to the top cell:

* the kit's seal ring (``sealring.py``), as wide as the die,
* Activ, GatPoly and Metal1 to Metal5 fill (``flow/fill.py``): Activ and GatPoly only outside every
  cell's outline and 2 um away from it and from the seal ring, metal as 1 um squares 0.42 um apart
  and from any drawn metal, wherever they fit, tile by tile of 100 um. A tile that stays under 35%
  (drawn metal and fill) is filled again with bars of 5 x 1 um and then 2 x 1 um along the layer's
  routing direction before the squares,
* the kit's TopMetal fill (``filler.py`` with its Activ and metal steps left out).

The kit's own Activ and metal fill were tried first. The Activ step runs for hours on this die and
fills inside cells, and the metal step left the logic of the centre band under the 25% coverage that
every 800 um window needs on Metal2 to Metal5. Squares alone left the centre window at 24.5% Metal2,
because they lose 0.42 um of every 1.42 um along a routing channel. Bars everywhere reach 29% there
but take Metal4 over its global maximum of 60%, so they go only where squares fall short. The centre
window then has 29.05% Metal2 and 28.65% Metal3, and Metal4 is 55.7% overall (``runs/signoff_fifth.rst``).

Scan
----

``flow/scan_replace.tcl`` replaces every flip-flop with its scan twin (``sg13g2_sdfrbpq_1``) at the
floorplan, before the power grid. After global placement ``flow/scan_stitch.tcl`` connects every
scan enable to ``scan_en`` and stitches three chains in placement order. Chains 0 and 1 hold the
``core_clk`` registers, split at their median x. Chain 2 holds the ``host_clk`` registers, then a
lockup latch (``sg13g2_dllrq_1``, open while ``host_clk`` is low), then the ``adc_clk`` registers. Each
chain snakes through vertical strips of 100 um, up one strip and down the next. No chain ends on the
first stage of a synchronizer.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database with the flow's
settings. It reports the utilization against the 56% target and fails above 70%, and it fails on a
macro in any orientation but R0 and MX, a row or cell inside a macro keep-out, a pad on the wrong
side, a supply pad count that differs from the table, a routing layer above Metal5, a register that is
not a scan flop, and a chain that does not run from its scan input to its scan output.
``tests/cases/floorplan_bad.def`` is a small layout that breaks most of these rules:
``make check-floorplan CHECK_DB=tests/cases/floorplan_bad.def`` must fail.

Derivative photinia-compact
---------------------------

The derivative has the same pad ring, pad order, grid and clocking as above, on a smaller die, with
one 2048x64 buffer SRAM a bank instead of four 512x64. Its own files are ``flow/config_compact.mk``
(which takes every setting of ``flow/config.mk`` and changes the SRAM list, die, core, macro script
and grid script), ``flow/macro_place_compact.tcl``, ``flow/pdn_compact.tcl`` (1.0's grid with the
2048x64 in the SRAM grid) and the derivative's func and bist constraints, which the build writes from
1.0's files and ``constraints/compact_buffer.sdc``. Everything else in ``flow/`` and ``constraints/``
is shared and unchanged, and so are the RTL files outside ``rtl/compact/``. The derivative builds in
``build/compact``.

Die size
~~~~~~~~

The SRAMs take 2 x 784.48 x 626.70 um (0.983 mm2) for the buffer and 0.096 mm2 for the lane, 1.080 mm2
in all. A first trial on a 2576 um die, sized from the plan's estimate of 0.85 mm2 of standard cells,
had 0.804 mm2 of cells after the clock tree, 54.8% of its core. Release 1.0 gained 1.5% of cell area
from the tree's database to the routed one, so the routed design would have been near 55.2%, at the
edge of the allowed band. The core was therefore sized again from the tree's cell area with that
growth: (0.816 + 1.080) / 0.56 = 3.386 mm2, a square of 1.840 mm, and a die of 1.840 + 2 x 0.36 =
2.560 mm. The core is set to 360 to 2200 um, and the rows snap it to 1839.84 x 1837.08 um. The pad
ring would need 2.24 mm, so the die is still core-limited. The die is 6,553,600 um2, 9.8% less than
release 1.0's 7,268,416 um2.

Macros
~~~~~~

Bank 0's SRAM lies along the north edge in R0 and bank 1's along the south edge in MX, both centred,
so their pins face each other across a band of 1572.48 - (362.88 + 626.70) = 582.9 um. The lane SRAM
stands in R0 in that band, 20 um above its centre line. West and east of the buffer SRAMs are columns
of 528 um, the west one for the ADC capture and receiver, the east one for the estimators and host
transmit logic.

============================ ============== ===================== =========================
SRAM                         Orientation    Lower left (um)       Pins face
============================ ============== ===================== =========================
``buffer.g_bank[0].sram``    R0             887.94, 1572.48       the band (south)
``buffer.g_bank[1].sram``    MX             887.94, 362.88        the band (north)
``lane_slot[0].lane.store``  R0             928.40, 1300.32       the band below it
============================ ============== ===================== =========================

The read bus is 64 bits a bank. Both banks' DOUT registers are placed in the band, bank 1's along its
SRAM's pin edge (y from 1005 to 1085 um) and bank 0's spread from its pin edge down past the lane
SRAM (y from 1126 to 1497 um), close to the load-bus register at the band's centre. The two-cycle
read path leaves room for that distance. The keep-out of 10 um round every SRAM is kept.

The grid, pad ring and clock entry points are those of release 1.0. The supply feed points of the
drop analysis are printed again by ``scripts/supply_sources.tcl`` from the derivative's floorplan
into ``signoff/photinia_compact.toml``.

Clocking of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks enter at 1.0's pads and are built by the same tree settings and hook. ``core_clk`` runs
from the south pad up the middle of the die, between the two buffer SRAMs, to the band, where most of
its 4,820 sinks sit. ``make report-clocks VARIANT=compact`` on the tree's database gave, with placement
parasitics:

===================================================== ====================================
Item                                                  Value
===================================================== ====================================
``core_clk`` insertion at slow, min / mean / max      2.13 / 2.56 / 2.76 ns
``adc_clk`` capture registers after the clock pad      0.75 ns at slow (0.54 ns at typical)
buffer SRAM clocks against their DOUT registers       SRAM 2.55 ns, registers about 2.28 ns
lane SRAM clock against its read registers            within 0.03 ns
worst clock pin slew, typical corner                  0.082 ns
===================================================== ====================================

The DOUT registers are clocked about 0.28 ns before their SRAM, which costs only the two-cycle read
path's margin. The clock trunks from the pads carry at most 0.067 of the LEF's DC current limit in
the routed chip (``make own-clock-trunk``).

``runs/compact_layout.png`` is the routed derivative as OpenROAD drew it, and
``runs/compact_congestion.png`` the global router's congestion map after the tree
(``runs/compact_first.rst``).

Tapeout additions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three things are added to ``photinia-compact`` for masks, all in its own flow files: ties for the ID's
metal revision, spare cells for metal-only fixes, and decap. Release 1.0 has none of them.

**ID revision ties.** The ID register's bits 3:0 are the metal revision (``doc/interface.rst``). Each
bit is driven by a tie cell of its own, ``core.id_revision_bitN``, and a tie of the other value,
``core.id_revision_bitN_other``, sits in the next site to its right with its output open.
``flow/id_revision.tcl`` sets dont_touch on all eight and on the four revision nets before the
floorplan stage, so that tie repair and dead-logic removal leave them alone, and ``flow/place_compact.tcl``
places the four pairs side by side in one row near the ID read logic after global placement, fixed.
In run H they lie in the row at y = 1455.30 um, from x = 1803.36 um in steps of 1.92 um, in the order
bit 0 (tie-high), its tie-low, bit 1 (tie-low), its tie-high, and so on to bit 3's tie-high at 1816.80 um.

A metal-only revision of one bit cuts the bit's net from the driver's output pin and joins it to the
output pin of the tie beside it, on Metal1, Via1 and Metal2 within about 2 um, with no change below
Metal1. ``scripts/id_revision_report.py`` lists, from the routed DEF, each bit's ties and the wires and
vias of its net at the pair, which are the shapes such a change touches. The RTL's tie instances and the
build's expected ID (``tb/photinia_build_compact.sv``) must be changed with it, or the bench and
sign-off's equivalence will fail.

**Spare cells.** ``flow/place_compact.tcl`` also makes one spare cluster at each line of
``flow/spare_clusters_compact.txt``, after scan stitching. ``scripts/spare_clusters.py`` wrote that
list from the floorplan: a grid of 11 x 11 points at 167.3 x 167.0 um over the core, of which the
points that fall on a macro or its halo are dropped, or moved to the nearest clear row where the rows
around them would otherwise be more than 180 um (Manhattan) from a cluster. That leaves 86 clusters.
Each cluster has two NAND2, two NOR2, two inverters, a MUX2, an A21OI, an XOR2, a BUF4 and a reset
flip-flop, each followed in its row by a tie-low of its own (``spare_NN_CELL_tie``) that drives all
its inputs on one net (``spare_NN_CELL_low``), and the outputs open. The flip-flop is held in reset
with its clock and data low. It is not dont_touch, since that would stop the tree builder, while all
other spare cells, their ties and their tie nets are. The own checks list the spares apart
(``doc/own_checks.rst``).

Run H had one tie-low for each cluster, driving all 21 inputs over three rows. The router joined five
of those 86 nets at a point where four wire segments meet, and sign-off's extraction read each of
these five nets in two parts ("no or partial parasitics"), while LVS found them whole. A test
extraction of run H's routed database with every other wire removed gave the same five nets in two
parts each, and all five, against 4 of the other 81, have such a point. A tie for each cell keeps
every spare net to at most three pins beside one cell; it also lets a metal-only change free one
spare by cutting one short net, without touching the others. It adds 860 tie cells.

======================== ============================================================================
Clusters                 Centre y and x (um)
======================== ============================================================================
``spare_00`` to ``05``   y = 446.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_06`` to ``11``   y = 613.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_12`` to ``17``   y = 780.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_18`` to ``23``   y = 947.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_24`` to ``26``   y = 1005.4: x = 960.9, 1128.2, 1462.7
``spare_27`` to ``37``   y = 1114.4: x = 443.6, 610.9, 778.1, 945.4, 1112.7, 1279.9, 1447.2, 1614.4,
                         1781.7, 1949.0, 2116.2
``spare_38`` to ``48``   y = 1281.4: x = 443.6, 610.9, 778.1, 945.4, 1112.7, 1279.9, 1447.2, 1614.4,
                         1781.7, 1949.0, 2116.2
``spare_49`` to ``54``   y = 1448.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_55`` to ``59``   y = 1452.8: x = 947.9, 1115.2, 1282.4, 1449.7, 1616.9
``spare_60`` to ``61``   y = 1557.5: x = 1097.1, 1431.7
``spare_62`` to ``67``   y = 1615.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_68`` to ``73``   y = 1782.4: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_74`` to ``79``   y = 1949.5: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
``spare_80`` to ``85``   y = 2116.5: x = 443.6, 610.9, 778.1, 1781.7, 1949.0, 2116.2
======================== ============================================================================

These are the centres of ``flow/spare_clusters_compact.txt``; each cluster's cells are legalized round
its centre. On run I's routed database the largest
Manhattan distance from a logic cell to the nearest spare of each type is given in the table below
(``make own-spare-reach VARIANT=compact``).

============ ============ ============ ============ ============ ============ ============ ============
NAND2        NOR2         Inverter     MUX2         A21OI        XOR2         BUF4         Flip-flop
============ ============ ============ ============ ============ ============ ============ ============
174.1 um     177.5 um     186.4 um     190.8 um     174.1 um     178.1 um     181.9 um     177.7 um
============ ============ ============ ============ ============ ============ ============ ============

In run I the spares with their ties take 19,661 um2 (1,892 cells), 2.4% of the standard-cell area,
and leak 0.22 uW at typical (run H, with one tie a cluster: 13,419 um2, 1,032 cells, 0.17 uW).

**Decap.** Placed after global routing and before detailed routing, the kit's decap is clean of M1.b,
since the router sees its Metal1 and keeps away. ``scripts/decap_capacitance.py`` takes each cell's
capacitance from the kit's device sizes. A ``sg13g2_decap_8`` holds an nMOS of 0.84 x 1 um and a pMOS
of 2 x 1 um, each in two fingers, which the low-voltage models' oxide (2.24 and 1.97 nm) gives as 48.0
fF. An AC simulation of the kit's netlist of the cell measures 35.5 fF at 1.2 V and 35.4 fF at 1.08 V
at the typical corner, less than the oxide figure because poly depletion and the depth of the
inversion charge add series capacitance. We size with 35.4 fF (17.8 fF for ``sg13g2_decap_4``). The
peak window switches 49.24 mW / (1.2 V)^2 / 120 MHz = 285 pF a cycle (run G, typical), so the target
is 4 x 285 = 1,140 pF. At the slow corner and 125 C a cell gives 33.8 fF, so the same cells hold
about 1,088 pF there, 3.8 times.

``flow/decap.tcl`` (the derivative's hook after global routing) first fills the row gaps next to the
moment calculator, autocorrelation, lane, receiver and the clock tree's first two levels, matched by
instance name, then spreads the rest evenly over all other gaps with the smallest fill fraction that
reaches the target. Every gap keeps 4 free sites (1.92 um) at each end next to its cells, for the
post-route ECO's resizing and buffers, and the decap is fixed so that the ECO's legalizer works round
it. In run H it placed 34,351 cells, 1,140.1 pF, 412,798 um2, 340.5 pF of it next to the hot units,
and filled the other gaps to 28.6%. The ECO then resized 393 cells and added 51 (19 buffers, 14 hold
buffers, 18 antenna diodes); the cells that existed before it moved at most 30.0 um (next to bank 1's
SRAM pin edge), and the legalizer's largest move, 274.9 um, was one of the new cells. The decap leaks
25.5 uW at typical, which sign-off's power figure holds, since it reads the database.

The ID revision ties and their nets at each pair in run H's routed DEF
(``python3 scripts/id_revision_report.py 6_final.def``), in um:

=== ===== ==================================== ======================================================================
Bit Value Ties (driver, other) at y = 1455.30   Shapes of the bit's net at the pair
=== ===== ==================================== ======================================================================
0   1     x = 1803.36, 1805.28                 wire Metal2 (1799.52 1456.56)-(1799.52 1456.98)
                                               wire Metal3 (1799.52 1456.56)-(1804.80 1456.56)
                                               via Via1_YY (1799.52 1456.98); via Via2_YX (1799.52 1456.56)
                                               via Via1_YY (1804.80 1456.56); via Via2_YX (1804.80 1456.56)
1   0     x = 1807.20, 1809.12                 wire Metal2 (1808.64 1457.40)-(1808.64 1458.24)
                                               wire Metal3 (1789.44 1457.40)-(1808.64 1457.40)
                                               via Via1_XY (1808.64 1458.24); via Via2_YX (1808.64 1457.40)
2   0     x = 1811.04, 1812.96                 wire Metal3 (1812.48 1457.40)-(1819.20 1457.40)
                                               wire Metal2 (1812.48 1457.40)-(1812.48 1458.24)
                                               via Via1_XY (1819.20 1457.40); via Via2_YX (1819.20 1457.40)
                                               via Via2_YX (1812.48 1457.40); via Via1_XY (1812.48 1458.24)
3   0     x = 1814.88, 1816.80                 wire Metal3 (1801.44 1458.24)-(1816.32 1458.24)
                                               via Via1_XY (1816.32 1458.24); via Via2_YX (1816.32 1458.24)
=== ===== ==================================== ======================================================================
