Floorplan
=========

The chip is a square die of 2640 um with 68 pads in a ring around a core of 1920 um. Ten SRAMs take
1.39 mm2 of the core. Samples enter on the west edge and results leave on the east edge, and the
macros and logic are placed in that order. All of this is built by the scripts in ``flow/``, which find
every pad and macro by name or master, so the same scripts serve whatever the RTL instantiates.

Die size
--------

The die is sized from the utilization target of 56%, counted as standard cells and macros over the
core area on the routed design. The SRAMs take

* 8 x RM_IHPSG13_1P_512x64_c2_bm_bist at 784.48 x 191.34 um, 1.201 mm2
* 2 x RM_IHPSG13_2P_256x32_c2_bm_bist at 702.83 x 136.97 um, 0.193 mm2

which is 1.393 mm2. With a projected final cell area of 0.68 mm2 the core needs
(0.68 + 1.393) / 0.56 = 3.70 mm2, a square of 1.924 mm. Outside the core each side has 70 um of
seal-ring offset, a 70 um bond pad, a 180 um pad cell and a 40 um margin for the core ring, so the die
side is 1.924 + 2 x 0.36 = 2.64 mm. The core area is set to 360 to 2280 um in both directions (the
lower edge snaps to the row grid at 362.88 um).

The pad ring alone would need less. The west side carries 20 pads of 80 um, which with two 180 um
corners and the 140 um offsets gives 2.24 mm, so the die is core-limited.

The first placement measures more cell area than the projection (see the run records in ``runs/``).
The die is fixed at RTL freeze from the first routed run, with the same arithmetic.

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
north outer  R0             2086.56           the north channel
north inner  R0             1814.40           the centre band
south inner  MX             631.26            the centre band
south outer  MX             362.88            the south channel
============ ============== ================= ===============================================

The outer rows sit flush with the core edge. Between the outer and inner row of each pair is a channel
of 80 um, where the outer row's read registers and bit-mask drivers sit and which opens into the spine.
The columns start 50.5 um inside the core on either side: (1920 - 2 x 784.48 - 250) / 2.

The centre band between the inner rows is 1916.46 - 4 x 191.34 - 2 x 80 = 991 um high. It holds the
ADC capture and receiver at the west pads, lane 0 with its SRAM west of the spine and lane 1 with its
SRAM east of it, the bus multiplexers at the spine, and the estimators and host transmit logic at the
east pads. The lane SRAMs stand in R0 with their pins facing down, 20 um above the band's centre line,
so each lane's logic sits between its SRAM pins and the middle of the die. The lane SRAMs are flush
with the spine, at x = 492.00 and 1444.80 um.

Every macro has a keep-out of 10 um on all sides, where rows are cut (``flow/tapcell.tcl``). The
channels are left open for the read registers, which must sit at the macro's pin edge, since the
512x64 gives its data 6.4 ns after the clock.

Power grid
----------

``flow/pdn.tcl`` builds the grid. The core ring runs on TopMetal1 (vertical sides) and TopMetal2
(horizontal sides), 12 um wide per net with 3 um spacing, 6 um outside the core, so the ring and its
offset take 33 um of the 40 um margin. The pads carry the core supplies in buses that run through
every pad and filler by abutment, and the six VDD and six VSS pads feed those buses from their bond
pads. The ring is joined to the buses at every pad it faces, so the current reaches the ring along the
whole edge rather than at the supply pads alone.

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

The drop and current-density targets are judged on the routed design with the workload's power.
No power analysis has been run on this grid yet.

Clocking
--------

``core_clk`` enters at the middle of the south side. Its trunk runs up the south spine, where the
clock, reset and test logic and ``mbist`` sit, to the centre of the die. ``adc_clk`` enters at the
middle of the west side, beside the ADC data pads and the capture registers, whose clock insertion
must stay below about 0.85 ns. ``host_clk`` enters on the south side east of ``core_clk`` and serves
the host receive logic at the north pads and the host transmit logic at the east pads. The clock tree
is not built yet. The cell library's fanout limit of 8 binds the tree, so its leaf clusters must hold
8 sinks at most.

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
