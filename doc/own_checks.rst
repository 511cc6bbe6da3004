Own checks
==========

The ``signoff`` command judges timing, the power grid's drop, layout, the decks and the testbench, but
several targets of the chip are outside it: core utilization, supply current density, the current in
the clock trunks, clock insertion over all registers, the scan, BIST and four-state simulations of
the final netlist, the reset domains of its registers, the supply labels of the GDS, the kit's
spacing rules beside wide lines measured without shielding, and the hand-off views as an integrator
reads them. We check
these with the short scripts in ``scripts/own/``. They read the routed database, the GDS and the files
of a whole sign-off run in ``build/signoff/photinia/``, and each prints one line starting with
``PASS`` or ``FAIL`` with its figure and exits non-zero on a failure. A missing file, a column or
section that is not there, or a line that cannot be read is a failure, never a pass.

======================= ============================= ========================= =============================================
Check                   Script                        Make target               Limit
======================= ============================= ========================= =============================================
Utilization             ``utilization.tcl``           ``own-utilization``       55% to 57% (target 56%)
Supply current density  ``supply_current.py``         ``own-supply-current``    0.4 of the LEF DC limit in every segment
Clock trunk current     ``clock_trunk.tcl``           ``own-clock-trunk``       0.4 of the LEF DC limit on the trunk
Clock insertion         ``clock_insertion.tcl``       ``own-clock-insertion``   ADC capture clock inside the window's bounds
Scan shift              ``scan_shift.py``             ``own-scan``              every bit of every chain out unchanged
Memory BIST             ``bist_run.py``               ``own-bist``              pass with BIST_FAIL_ID 15, and a fault named
Four-state              ``four_state.py``             ``own-four-state``        no control output X or Z after reset
Reset domains           ``reset_domains.py``          ``own-reset-domains``     core_clk registers cleared or set by the chip
                                                                                reset alone
Supply labels           ``supply_labels.py``          ``own-supply-labels``     one label of its supply on every supply pad's
                                                                                bond pad, and none elsewhere
Wide-line spacing       ``wide_spacing.py``           ``own-wide-spacing``      no gap under the kit's M1.e, M1.f, Mn.e, Mn.f
                                                                                (Metal2 to Metal5) and TM2.bR, measured
                                                                                without shielding
Spare reach             ``scripts/spare_reach.py``    ``own-spare-reach``       the derivative only: every logic cell within
                                                                                200 um (Manhattan) of a spare of each type
Hand-off views          ``handoff_read.py``,          ``handoff-read``          every view readable, complete and consistent
                        ``handoff_sdc.tcl``                                     with the netlist, no negative slack
======================= ============================= ========================= =============================================

Running them
------------

The Makefile includes ``flow/own_checks.mk``. After a whole sign-off run, ``make own-checks`` runs all
ten in turn (eleven in the derivative, with spare reach), keeps each log in ``build/ownchecks/``, prints
the verdicts together and fails if
one failed. ``make own-bad`` runs every script on its small bad input in ``tests/cases/own/`` and fails
if any of them passes. ``make handoff-read`` reads the views that ``make handoff`` writes and is run on
its own, not by ``make own-checks``. The other inputs default to the sign-off run's files and can be
pointed elsewhere:

==================== ======================================================== ========================================
Variable             Default                                                  Used by
==================== ======================================================== ========================================
``OWN_ODB``          ``build/signoff/photinia/layout/final.odb``, else the    utilization, current density, trunk,
                     flow's ``6_final.odb``                                   insertion
``OWN_NETLIST``      ``build/signoff/photinia/layout/final.v``, else the      scan, BIST, four-state, reset domains
                     flow's ``6_final.v``
``OWN_PARASITICS``   ``build/signoff/photinia/parasitics`` (CORNER.spef)      trunk, insertion
``OWN_IR``           ``build/signoff/photinia/ir`` (NET.current.csv)          current density
``OWN_CORNERS``      the three sign-off corners                               insertion
``OWN_POWER_CORNER`` ``typ_1p20V_25C``, with ``OWN_SUPPLY_V`` 1.2                trunk
``OWN_GDS``          the flow's ``photinia.gds``, which sign-off also reads     supply labels, wide-line spacing
``OWN_SPARES``       ``flow/spare_clusters_compact.txt`` in the derivative,   reset domains
                     empty in the base
``OWN_BIST_ID``      the build's ID, 52535001 (base) or 52535011 (compact)    BIST
==================== ======================================================== ========================================

The netlist checks need a flat netlist, as the sign-off run writes it, and refuse a hierarchical one.
The reset domain check also reads the flow's synthesized netlist ``1_2_yosys.v``.
On a placed database, ``OWN_PARASITICS=placement`` estimates the parasitics from placement. The trunk
check still fails there, because an unrouted trunk has no wire to judge.

Utilization
-----------

Utilization counts standard cells and macros over the core area of the routed database. Fill and
decap cells (LEF class ``CORE SPACER``) and tap cells are left out, antenna diodes and ties count, and
pads and bond pads lie outside the core. The target is 56%. The die was sized from it, so the check fails outside 55% to 57%.
It also prints the square die that would give 56% with the same cells, which is the side of the core
at 56% plus the pad ring's offset on both sides. The offset is 360 um (``CORE_AREA`` against ``DIE_AREA`` in
``flow/config.mk``). The rows trim the core's height by a fraction of a row, so the script takes the
narrowest of the four margins from the database. For example, 0.65 mm2 of cells with the nine SRAMs
(1.297 mm2) needs a core of sqrt(1.947 / 0.56) = 1.865 mm and a die of 2.585 mm.

Supply current density
----------------------

The current must stay under half the technology LEF's DC limit at 1.25 times the peak load, so each
segment may carry at most 0.5 / 1.25 = 0.4 of its limit at the peak. The ``ir`` check of a sign-off run
solves the grid at the workload's power over the peak window (``peak_start_ns`` to ``peak_end_ns``) and
writes every resistor of each supply net to ``ir/NET.current.csv``, in amperes, with the columns
``Node0 Layer``, ``Node0 X location``, ``Node0 Y location``, ``Node1 Layer``, ``Node1 X location``,
``Node1 Y location`` and ``Current``. The script judges VDD and VSS and fails if either file or any
column is missing. The limits are ``DCCURRENTDENSITY AVERAGE`` in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``:

==================== ============ ==================== =============
Layer                Limit        Layer                Limit
==================== ============ ==================== =============
Metal1               1 mA/um      Via1 to Via4         0.4 mA a cut
Metal2 to Metal5     2 mA/um      TopVia1              1.4 mA a cut
TopMetal1            15 mA/um     TopVia2              10 mA a cut
TopMetal2            16 mA/um
==================== ============ ==================== =============

Each segment is matched to the grid in the database. A metal segment takes the width, across the
segment, of the ring, strap, rail or via landing that holds both its ends. Where no single shape holds
both, the narrower of the two ends' shapes is taken. A via segment takes the cut count of the via array
it lies in, or of the via within 10 um of either end with the fewest cuts, since the solver puts a
via's nodes on its own grid of the two wires (up to 8 um off the via box in the 12 um ring). The
solver splits an array into several resistors, and we give each an equal share of the
array's cuts, which is stricter than judging the array's total. For example, a Metal1 rail of 0.44 um
may carry 0.4 x 0.44 = 0.176 mA, and one of the 14-cut Via1 arrays under a 6 um strap, split into eight
resistors, may carry 0.4 x 0.4 x 14 / 8 = 0.28 mA in each. Segments inside the pins of cells, SRAMs
and pads belong to those cells' own design, so they are listed with their largest current and not
judged. A segment that lies on no wire, via or pin of the net fails the check. The script prints the
worst ratio for each net and layer, where it is, and the worst for each net.
``--by-class`` adds the worst ratio for each layer, role, width, direction and zone (inside or outside
the core), and ``--scale 1.25`` multiplies every current by 1.25 and judges it against 0.4 x 1.25 = 0.5,
so both options leave the verdict as it was.

Clock trunk current
-------------------

A clock trunk runs from the p2c pin of its pad (``pad_south_core_clk``, ``pad_west_adc_clk``,
``pad_south_host_clk``) to the first buffer level, so it is the net on that pin. Charging that net once
a cycle draws I = C V f, where C is the net's wire capacitance from the sign-off SPEF plus the pin
capacitance of its loads from Liberty. We take the SPEF and Liberty of the typical corner and
V = 1.2 V, because sign-off takes power and the grid's currents at that corner, so the trunks are held to
the same supply as the grid. f is the functional clock frequency (120, 100 and 50 MHz). The trunk must meet the
same 0.4 of the DC limit as the grid, in its narrowest wire and in its smallest via. A minimum Metal2
wire (0.2 um) and a single Via1 cut both allow 0.4 x 0.4 = 0.16 mA, which ``core_clk`` reaches at
0.16 mA / (1.2 V x 120 MHz) = 1.11 pF. ``adc_clk`` reaches it at 1.33 pF and ``host_clk`` at 2.67 pF.
A heavier trunk needs wider wire or double cuts.
With ``OWN_SEGMENTS=1`` the script also prints each trunk's routed shapes grouped by layer and width,
each charged with the whole trunk's current, and its verdict does not change.

Clock insertion and skew
------------------------

Sign-off holds only the registers on port paths to their skew limit, so this script reports every
register clock pin and SRAM clock pin of each clock. It runs OpenSTA in one session for each corner, on
the routed database with that corner's SPEF and the functional mode's SDC files, with propagated
clocks and the SDC's derates. For each clock it prints the number of registers and macro pins, the
earliest, latest and mean late arrival, their spread, and the earliest early arrival. The ADC capture
registers are the first registers behind ``adc_data`` and ``adc_sync``, found through the pads and any
buffers.

The ADC data is valid from 1.0 ns to 4.5 ns after the rising edge of ``adc_clk`` at the pin, and the
capture register samples it on the next rising edge of its own clock, which arrives an insertion
delay *I* after the pin's edge. The window bounds *I* from both sides at each corner:

* Hold. The earliest change reaches the pad's core-side pin at *A* = 1.0 ns plus the pad's minimum
  delay, and must come a hold time *h* plus the hold uncertainty *u_h* (0.05 ns) after the clock, so
  *I* <= *A* - *h* - *u_h*. Wire and buffers behind the pad are left out, so the capture must hold with
  no help from the route or from hold repair.
* Setup. The latest change reaches the register's D pin at *D* = 4.5 ns plus the whole path's maximum
  delay, and must come a setup time *s* plus the setup uncertainty *u_s* (0.30 ns) before the next
  edge, so *I* >= *D* + *s* + *u_s* - 10 ns.

The script takes *A* and *D* from OpenSTA's arrivals at the pad pin and the D pin, and *h* and *s* from
the register's check, for every capture register, and fails if one lies outside its bounds. Like every
own timing script it reads the cells' Liberty from the flow's platform, as sign-off does. On the
routed chip of run C in ``runs/signoff_fifth.rst`` (sign-off's SPEF) the figures were:

======= ========== ======= ============= =========== ============ =============
Corner  *I* worst  *A*     *h* + *u_h*   Hold bound  Hold margin  Setup margin
======= ========== ======= ============= =========== ============ =============
slow    1.025 ns   1.191   -0.202        1.393 ns    0.368 ns     4.163 ns
typical 0.655 ns   1.117   -0.101        1.219 ns    0.563 ns     4.581 ns
fast    0.436 ns   1.079   -0.052        1.131 ns    0.695 ns     4.822 ns
======= ========== ======= ============= =========== ============ =============

Sign-off's port check on the same run gave a hold slack of +0.507 ns (slow) and +0.752 ns (fast) on
``adc_data[7]``, the 0.15 ns over the margin above being the route behind the pad, and a setup slack of
+4.015 ns (slow) and +4.763 ns (fast) on ``adc_data[0]``. The earlier limit of 0.85 ns was a planning
figure that took the pad and the hold time as zero.

Scan shift
----------

The script traces each chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``, through the pads,
any buffers or inverters, the scan flip-flops' SCD pins and the lockup latch, and fails on a break, a
fork, a loop, or a scan flip-flop that no chain holds. The length of a chain is its number of
flip-flops, since the lockup latch passes the bit on within the same cycle. The testbench
``tests/own/scan_shift_tb.v`` sets ``test_mode`` and ``scan_en``, drives all three clock pins with one
25 MHz tester clock, changes the scan inputs 10 ns after the rising edge and samples the scan outputs
5 ns before the next one. Each chain gets its own pseudo-random pattern for twice the longest chain
plus 64 cycles, and every bit must come out unchanged exactly one chain length later, with no X.

The netlist simulations use Icarus with the kit's Verilog models of the cells, pads and SRAMs. We
generate a copy of the cell models in the build folder with 10 ps on every register output, because in
a zero-delay simulation a register deeper in the clock tree sees its neighbour's new value in the same
time step and scan bits are lost. ``tests/own/bondpad_70x70.v`` stands in for the bond pads, which are
metal only.

Memory BIST
-----------

``tests/own/bist_tb.v`` runs the netlist in functional mode with the three clocks at 120, 100 and
50 MHz, the ADC idle and ``host_tx_ready`` high. It talks to the chip over the host link with the
packets of :doc:`interface` and checks every packet's CRC. It first reads ID, which must hold the
build's value (0x52535001 in the base, 0x52535011 in photinia-compact, where bits 7:4 give the build).
``bist_run.py`` passes that value to the bench with ``--id``, and the make target takes it from
``OWN_BIST_ID``. Setting that variable on the make command line makes the check expect another value,
for example ``OWN_BIST_ID=52535001`` for a derivative netlist built before its ID changed. After ID
and a clear STATUS have been read, it starts BIST by a rising edge on ``bist_start`` held for ten core
cycles, then polls STATUS every 5 us until BIST_DONE. It then starts BIST again by a WRITE of 0x4 to
CTRL, checks that STATUS shows BIST_BUSY and not BIST_DONE right after, and polls again. Both runs
must end with BIST_PASS and BIST_FAIL_ID 15. A second build forces bit 5 of the DOUT of the last macro
port in test order to 1 inside the SRAM model (lane 0 port B with one lane, BIST_FAIL_ID 9), and that
run must end without BIST_PASS and with that port's number. Every run must take at least the 10
operations a word of March C- over all ports and at most 1.25 times that plus 1,000 core cycles, so
a BIST that skips a memory fails. The two builds run at once.

Four-state simulation
---------------------

``tests/own/four_state_tb.v`` resets the chip for 200 ns in functional mode with the host and ADC idle,
lets 300 ``host_clk`` cycles pass (720 of ``core_clk``, 600 of ``adc_clk``) and then watches
``host_rx_ready``, ``host_tx_valid``, ``host_tx_data`` and ``scan_out`` at every edge of every clock for
100 more ``host_clk`` cycles. None may be X or Z. The script runs the RTL of ``design.json`` and, when
it exists, the final netlist. It notes failed assertions in the log, which are the RTL's own.

Because ``scan_out`` is watched too, every scan chain must end on a register whose value after reset is
defined. The stitch ends chains 0 and 1 on configuration registers (``core.registers.cfg_*``), which keep
their reset value until the host writes them, and chain 2 on the ADC side's ready flag
(``core.capture.adc_side_ready``). SRAM read registers and registers without reset would show X here.

Reset domains
-------------

Inside the ``core_clk`` domain only the chip reset may reach an asynchronous clear or set pin. That is
``rst_n`` through the core reset synchronizer ``core.test_control.core_reset``, or ``rst_n`` itself in
test mode. The rx and proc resets are synchronous clears, timed as data.

The script reads the netlist and the Liberty files of the cells, pads and SRAMs. A register is a cell
with an ``ff`` or ``latch`` group, its clock pin comes from ``clocked_on`` or ``enable``, and its
asynchronous pins from ``clear`` and ``preset`` (``RESET_B`` and ``SET_B`` on the kit's flip-flops). The
clock pin is traced back through buffers, inverters, pads and clock gates to a clock port. Each
asynchronous pin is traced back through every combinational cell to its sources, which are ports,
registers, ties and other cells. A ``core_clk`` register passes when its only sources are ``rst_n``,
``test_mode``, the two registers of the core reset synchronizer and ties. The ``adc_clk`` and
``host_clk`` registers are counted and their sources listed, but not judged, because their own
synchronizers apply.

The check fails on a ``core_clk`` register with any other source, on a register whose clock reaches no
clock port, when it finds no ``core_clk`` register, and when a netlist or Liberty file cannot be read. It
counts the failing registers by module, with the two commonest sources for each, gives an example from
each of the five largest modules, and lists every failing register in ``build/ownchecks/reset_domains.txt``. Cells without Liberty, such as the bond
pads and the pad ring's fillers, are named in a note, and a reset that reaches one fails. The
synthesized netlist is judged with
``make own-reset-domains OWN_NETLIST=build/flow/results/ihp-sg13g2/photinia/base/1_2_yosys.v``.

Supply labels
-------------

The four supplies leave the chip only through the bond pads of their pads, so each bond pad of a
supply pad must carry its supply's label in the GDS, and no supply label may lie anywhere else (see
Power grid in :doc:`floorplan`). The script reads the final GDS with the klayout Python module and
lists every text VDD, VSS, IOVDD or IOVSS of the top cell with its layer, datatype and position. A
label passes when it is on the TopMetal2 pin text layer (134/25), inside a TopMetal2 pin shape (134/2)
over a ``bondpad_70x70`` instance, and that bond pad belongs to a pad of the same supply:

===================== ======
Pad cell              Supply
===================== ======
``sg13g2_IOPadVdd``   VDD
``sg13g2_IOPadVss``   VSS
``sg13g2_IOPadIOVdd`` IOVDD
``sg13g2_IOPadIOVss`` IOVSS
===================== ======

A pad's bond pad is found by its place, not by name. It is the bond pad that shares an edge with the
pad on the side away from the die's centre, as the pad ring places it. The instance names, which the
flow's GDS carries as property 1, are only printed (``IO_BOND_pad_west_vdd_0`` of ``pad_west_vdd_0``). The
check fails on a supply label anywhere else (another layer, a signal pad's bond pad, the core ring),
on a supply pad without exactly one such bond pad, and on a supply bond pad without exactly one label
of its supply. Labels inside the kit's cells are the cells' own and are not judged, for example the
lower-case ``vdd`` and ``iovss`` of the pads and fillers and the VDD and VSS of the SRAM bit cells.

On the GDS of run C (``runs/signoff_fifth.rst``) and of the release run E (``runs/release_1_0.rst``) the check passes. Its 20 labels (6 VDD, 6 VSS,
4 IOVDD, 4 IOVSS) are all on 134/25 at the centres of their bond pads, for example VDD at
(105, 1391) um on the west side, and the top cell has no other supply label.

Wide-line spacing
-----------------

Some of the kit's spacing rules hold only beside a wide line: M1.e (0.22 um beside Metal1 wider than
0.3 um over a parallel run of more than 1.0 um), M1.f and Mn.f (0.6 um beside lines wider than 10 um
over more than 10 um), Mn.e (0.24 um beside Metal2 to Metal5 wider than 0.39 um over more than 1.0 um)
and the recommended TM2.bR (5.0 um beside TopMetal2 wider than 5.0 um over more than 50.0 um). The
kit's deck derives the wide parts of a layer by opening it by half the width and measures the space
from the layer to them with KLayout's shielding on. Where both lines are wide, the edge of each line
coincides with the edge of its own wide part, and the two hide the gap: the deck gives no marker for
two TopMetal2 lines 12 um wide and 3 um apart over 100 um, nor for two Metal2 lines 0.5 um wide and
0.22 um apart over 2 um, while it does mark the same Metal2 gap beside a line 0.2 um wide
(``wide_spacing_bad.gds``, measured by a scratch KLayout script with the deck's own expressions).
Sign-off's DRC runs that deck with the recommended rules on, so it does not mark such a gap either.

``wide_spacing.py`` reads the final GDS with the klayout Python module, hierarchically, derives the
wide parts as the deck does and measures the same spaces with shielding off, for each of the eleven
rules (M1.e, M1.f, M2.e to M5.e, M2.f to M5.f, TM2.bR; TopMetal2 less inductor areas, as in the deck).
The values are read from the kit's rule file ``sg13g2_tech_default.json``. The edge pairs of both
directions are merged, so each gap is printed once with its centre and size. Any gap fails; so do a
missing rule value, a GDS that cannot be read or has no top cell ``photinia``, and a GDS with no shape
on the six layers. The shapes inside the kit's cells, SRAMs and pads included, are measured too. It
takes about two minutes on the base chip's GDS.

On run K's base GDS (``runs/ring_spacing.rst``) the check passes. On a copy of that GDS with the south
side of the ring's outer net moved back to leave 3 um, it finds the one gap, 2,019.68 x 3.00 um centred
at (1347.84, 343.38).

Hand-off views
--------------

Before a release we read the hand-off views (see Hand-off views in :doc:`integration`) the way the
chip's integrator will. ``make handoff-read`` runs ``handoff_read.py`` on ``build/handoff/``, or on
``HANDOFF``. It compares the LEF with the terminals in the DEF of the routed database,
``HANDOFF_DEF``, which defaults to the ``6_final.def`` that the flow writes beside ``6_final.odb``.
The kit's Liberty is the flow's ``SLOW_LIB_FILES`` (cells, pads and SRAMs at the slow corner), as
ORFS prints it. The script prints a verdict for each view, and one for all of them, and runs OpenSTA
(``sta``) with at most two threads and 15 minutes a session.

========= ===========================================================================================
View      The check fails unless
========= ===========================================================================================
LEF       there is exactly one macro, ``photinia``, of the die's size. Every port of the netlist's top
          module and every supply (VDD, VSS, IOVDD, IOVSS) has a pin, with the netlist's direction,
          and the supply pins are ``USE POWER`` or ``USE GROUND``. The TopMetal2 rectangles of each pin
          are exactly the rectangles of its terminal in the DEF (the bond pad), whatever the
          terminal's layer, and a supply pin has one for each of its pads. A shape on any other layer
          must be a terminal shape on that layer.
Liberty   each corner's file parses, loads in OpenSTA without a warning, has a pin for every port with
          the netlist's direction, and carries the arcs of Hand-off views in :doc:`integration`.
          ``nom_voltage`` and ``nom_temperature`` are those of the corner in the file's name.
SPEF      each corner's ``*DESIGN`` is ``photinia``, and every net with a load in the netlist (an
          input or inout pin of a cell, or an output port) has a ``*D_NET``. No ``*D_NET`` may name a net that
          the netlist does not have. The total capacitance at slow and fast is 1.12 and 0.88 times the
          typical one, within 1%.
SDC       each mode's file reads on ``photinia.v`` with the kit's Liberty without any warning or error
          (an object that matches nothing is a warning), and with the slow SPEF the worst setup and
          hold slack of the mode are not negative. One OpenSTA session is run for each mode.
========= ===========================================================================================

The SDC of a mode sets no clock latency, so the session propagates the clocks, as for any routed
netlist. The loads of a net are found from the pin directions in the kit's Liberty, and a cell without
Liberty in the netlist is a failure. The GDS is only checked for its presence and its GDSII header.

On the first views written from run C's routed database the LEF, Liberty and SDC checks passed, and
the SPEF check failed at every corner. None of the three SPEF files had a ``*D_NET`` for the 48 signal
port nets, which join each port to its pad's ``pad`` pin through the bond pad and have no routed wire,
so extraction writes nothing for them, and an integrator's timing tool reports them as not annotated::

    FAIL handoff SPEF slow: 48 nets with a load have no *D_NET, 48 of them port nets: adc_clk, adc_data[0], ...

``flow/handoff.tcl`` now appends an empty ``*D_NET`` with its connections for each port net without a
wire. On the views written again from the same database every check passes::

    PASS handoff LEF: macro photinia 2696 x 2696 um, 48 signal and 4 supply pins, 68 TopMetal2 shapes
    PASS handoff Liberty slow: 1.08 V 125 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff SPEF slow: 57489 nets, 838.6 pF, 1.1200 of typical, 57489 nets with a load
    PASS handoff SDC func: 3 clocks, worst slack setup 0.449 ns, hold 0.279 ns with the slow SPEF
    PASS handoff SDC shift: 3 clocks, worst slack setup 1.714 ns, hold 0.279 ns with the slow SPEF
    PASS handoff views: 11 checks in build/handoff (56 s)

The total capacitance is 838.6, 748.7 and 658.9 pF, 1.1200 and 0.8800 of typical, and the slacks equal
sign-off's worst at slow. The views of the release run E gave the same lines (``runs/release_1_0.rst``). The whole check takes about a minute.

Bad inputs
----------

================================================ ============================================================
Input in ``tests/cases/own/``                    Failure
================================================ ============================================================
``utilization_bad.def``                          79% of a two-row core, fill left out
``utilization_high.def``                         58.0% of the same core, which the old band of 50% to 60%
                                                 passed
``supply_bad/grid.def``, ``VDD.current.csv``     a 0.44 um rail at 0.68 of its limit, a via and strap at 0.63
``clock_bad.def``, ``clock_bad.spef``            a 12 pF ``core_clk`` trunk on minimum Metal2 at 4.3 times
                                                 0.4 of the limit
``clock_bad.def``, ``.spef``, ``clock_bad.sdc``  ADC capture insertion of 4.3 ns behind a 3 pF trunk, above
                                                 its hold bound of 1.1 ns
``photinia_bad.v``                               scan chain 1 with a scan enable tied low, ``host_rx_ready``
                                                 never high for BIST, ``host_tx_valid`` X and
                                                 ``host_tx_data`` undriven for the four-state check
``reset_domains_bad.v``                          four ``core_clk`` registers on other resets: a proc reset
                                                 synchronizer that CTRL can hold, the register it clears,
                                                 and a FIFO pointer on the ``host_clk`` reset
``supply_labels_ring.gds``                       the VDD label moved from its bond pad onto the core ring
``supply_labels_unlabelled.gds``                 the VSS pad's bond pad without a label
``wide_spacing_bad.gds``                         two TopMetal2 lines 12 um wide and 100 um long, 3 um apart;
                                                 on Metal2 two lines 0.5 um wide, and a line 0.5 um wide
                                                 beside one 0.2 um wide, each pair 0.22 um apart over 2 um
``handoff_bad/lef_moved/``                        LEF pin ``host_tx_valid`` 100 um off its terminal
``handoff_bad/lef_layer/``                        LEF pin VDD on TopMetal1 in place of TopMetal2
``handoff_bad/lib_arc/``                          no clock to output arc on ``host_tx_valid`` at slow
``handoff_bad/spef_corner/``                      slow SPEF at the typical capacitance (1.00 of typical)
``handoff_bad/sdc_object/``                       a functional SDC that names a port ``host_strobe``
``spares/reset_domains_bad.v``                   ``eco_00_dff``, tied low like a spare flip-flop but without
                                                 the prefix, beside two listed spare clusters
``spares/floorplan_bad.def``                     the same flip-flop and clusters on a small chip with the
                                                 pad table's supply pads and three one-flop scan chains
``spares/setup_bad.def``, ``spares/setup.sdc``   the same for CI's setup check, beside one register on
                                                 ``core_clk``
``spares/*_used.*``                              the two clusters, one NAND2's output driving an inverter
                                                 while its inputs are still tied, for each of the three
================================================ ============================================================

``reset_domains_good.v`` is the same small chip without those registers. Its ``core_clk`` registers are
behind a clock gate, inverters and buffers, one is set through ``SET_B`` and one has its reset tied, and
the reset domain check passes on it. ``make_supply_labels_bad.py`` writes the two GDS files and
``supply_labels_good.gds``, three pads with their bond pads and a ring, on which the supply label check
passes.

``make_wide_spacing_cases.py`` writes ``wide_spacing_bad.gds`` and ``wide_spacing_good.gds``: the same
pairs 5 um and 0.24 um apart, two TopMetal2 lines 4 um wide 2 um apart, two TopMetal2 lines 12 um wide
and 40 um long 3 um apart and two Metal2 lines 0.3 um wide 0.22 um apart, on which the wide-line
spacing check passes (run by hand, not in ``make own-bad``).

``make_spare_cases.py`` writes ``spares/``: the list ``clusters.txt`` of two clusters, each bad case,
and a good one without ``eco_00_dff`` on which the check passes. The floorplan and setup cases run
through the flow's environment, as ``make check-floorplan`` and ``make ci-flow`` run them, and
``make own-bad`` also requires each of the three to name ``eco_00_dff`` in its failure, and each
``*_used`` case to name the NAND2's output that drives the inverter.

``make_handoff_bad.py`` writes ``handoff_bad/``: the views of a small chip of ten signal ports and four
supply pads in ``good/``, on which the hand-off check passes, each bad case as a copy of them with one
file changed, and ``photinia.def``, the terminals that all of them are compared with.

Runs so far
-----------

The whole sign-off run of commit 6ea7af7 (``runs/signoff_second.rst``) gave the first figures on final
data: utilization 57.5%, supply current density 0.186 of the limit (after the via search above was
widened; before, the check could not run), clock trunks 0.049, ADC capture insertion 1.032 ns at the
slow corner (FAIL), and scan shift, BIST, four-state and reset domains PASS. The figures of the last
run are in the README.

Before that the scripts were tried on stand-ins: the placed database ``3_place.odb`` of the first two-lane placement (ten SRAMs,
no clock tree), a netlist written from it with the chains stitched, and current files from a
``analyze_power_grid`` run of our own on that database with default activity and the solver's default
sources. These figures show that the scripts run, not what the chip will give.

======================= ======================================================================================
Check                   On the stand-in
======================= ======================================================================================
Utilization             FAIL, 62.7% (912,745 um2 of cells, 10 SRAMs), a 2,749 um die for 56%
Supply current density  FAIL, Metal1 rails at 0.74 (VDD) and 0.90 (VSS) of the limit, every other layer below
                        0.36
Clock trunk current     FAIL, cannot run: the trunk is not routed (14.7 pF estimated on the unbuffered net)
Clock insertion         FAIL at slow, ADC capture 0.944 ns with no clock tree (typical 0.619, fast 0.417)
Scan shift              PASS, chains of 3,051, 3,052 and 443 flip-flops
Memory BIST             PASS, 52,033 core cycles, a stuck bit on lane 1 port B reported as 11
Four-state              RTL PASS, netlist FAIL: ``scan_out[0]`` and ``scan_out[1]`` are X in functional mode
======================= ======================================================================================

Chains 0 and 1 of that netlist end on SRAM DOUT registers, which load the unwritten macro's X output
every cycle. In silicon the pin shows a random level, but by this check it is unknown.

The chains now end on registers with a defined value after reset. We stitched a copy of the one-lane
global placement (``3_3_place_gp.odb``, nine SRAMs) again with the new stitch and wrote its netlist. On
that netlist the four-state check passes, where the same placement with the old chain ends fails:

================== =============================================== ==========================================
Stitch             Chain ends                                      Four-state, netlist only
================== =============================================== ==========================================
Old                ``sram.dout[3]`` of SRAM 2, ``sram.dout[0]``    FAIL, 880 of 880 samples unknown
                   of SRAM 3, ``sample_fifo.mem[5][10]``           (``scan_out[0]`` and ``scan_out[1]``)
New                ``cfg_nco_freq[28]``, ``cfg_t1[11]``,           PASS, 880 samples, none unknown
                   ``adc_side_ready``
================== =============================================== ==========================================

The scan shift check passes on the new netlist with chains of 2,544, 2,544 and 445 flip-flops. No
configuration register lies west of the median, so chain 0 takes the one nearest the split from
chain 1 and gives back its own register nearest the split. Its last hop is 1.1 mm long, against 0.46 mm
on chain 1 and 0.26 mm on chain 2. We timed both stitches at the slow corner with parasitics estimated
from placement, before repair buffers the long nets. The new last hops meet with at least 6.6 ns to
spare. The 8.333 ns bound to ``scan_out`` fails on both, because the nets to the pads are not yet
buffered, and nothing after repair has been timed:

============ =============== =============== ===============
Stitch       ``scan_out[0]`` ``scan_out[1]`` ``scan_out[2]``
============ =============== =============== ===============
Old          -2.17 ns        -0.05 ns        -3.80 ns
New          -1.45 ns        -1.38 ns        -2.95 ns
============ =============== =============== ===============

The reset domain check ran on the synthesized netlist of the same build (``1_2_yosys.v``) and on a
netlist written from ``1_synth.odb``, with the same result. It fails, as expected while the rx and proc
resets are still asynchronous: 2,898 of the 5,088 ``core_clk`` registers can be cleared by other
sources. 1,030 are on the chip reset and 1,160 have their reset tied. The 157 ``adc_clk`` and 288
``host_clk`` registers are not judged.

==================================================== ================ =====================================
Source of the asynchronous clear                     core_clk         Where
                                                     registers
==================================================== ================ =====================================
``core.test_control.proc_reset``                     1,531            lanes, autocorrelation, moments,
                                                                      buffer read side, scheduler
``core.test_control.rx_reset``                       1,304            mixer, oscillator, decimator,
                                                                      compensation, framer, capture,
                                                                      buffer write side
CTRL.RX_RESET, CTRL.PROC_RESET and BIST busy         4                the rx and proc synchronizers
``packet_fifo.wr_reset``, ``command_fifo.rd_reset``  37               core sides of the two host FIFOs
``core.test_control.host_reset``                     4                those FIFOs' reset synchronizers
``sample_fifo.rd_reset``                             16               core side of the ADC FIFO
``adc_reset`` and ``rx_reset``                       2                the ADC FIFO's read reset
                                                                      synchronizer
==================================================== ================ =====================================

The check accepts a reset synchronizer stage whose own clear comes from the chip reset, so the host
FIFOs, whose core sides reset from ``host_reset`` (itself on ``rst_n``), pass. The ADC FIFO keeps its
combined asynchronous reset across its two clocks, driven from the rx clear through
``rx_fifo_reset``, as Clocks and resets in :doc:`spec` states. Its registers, its running flag and that
synchronizer are counted apart and not judged.

On the synthesized netlist of the RTL with synchronous rx and proc clears (flow synthesis in a scratch
folder, same day), the check passes::

    core_clk: 20 registers of the ADC FIFO and its running flag keep the FIFO's combined asynchronous reset, by rule
    core_clk: 5100 registers, 3918 on the chip reset, 1160 with their asynchronous pins tied, 0 on other sources

Before the exception for ``rx_fifo_reset`` was added it failed on that synchronizer's two registers,
and the small bad netlist still fails on 3 of its 10 registers.

Derivative photinia-compact
---------------------------

``make own-checks VARIANT=compact`` runs the same scripts on the derivative's files: its routed database
and netlist under ``build/compact/flow``, its sign-off run in ``build/signoff/photinia-compact``, its
GDS, its func constraints (with ``compact_buffer.sdc``) and its SRAM views. Four things differ. The
SRAM Liberty that the scripts read is the 2048x64's, chosen by ``OWN_MACROS``. The four-state check
simulates the derivative's RTL, chosen by ``OWN_DESIGN``. ``scripts/own/bist_run.py`` puts its
stuck DOUT bit on bank 1's buffer SRAM, whose BIST_FAIL_ID is 1, rather than on the last lane port,
since the derivative's own BIST change is on the buffer. And the BIST bench expects ID 0x52535011.
March C- over the derivative's ports is 46,080 operations, the same as release 1.0's, so the cycle
bounds of that check are unchanged. The utilization check holds the derivative to the same 55% to 57%.

Spare cells
-----------

The derivative carries spare cells for metal-only fixes. After global placement and scan stitching,
``flow/place_compact.tcl`` places one cluster at each line (``spare_NN X Y``) of
``flow/spare_clusters_compact.txt``. A cluster holds eleven cells named after it, such as
``spare_07_mux2``, each with a tie cell of its own beside it (``spare_07_mux2_tie``). Every input of
a cell is tied to the net of its tie (``spare_07_mux2_low``), and the outputs are left open:

=================================== ================== =============================================
Cells                               Master             Note
=================================== ================== =============================================
``_nand2_0``, ``_nand2_1``          ``sg13g2_nand2_1``
``_nor2_0``, ``_nor2_1``            ``sg13g2_nor2_1``
``_inv_0``, ``_inv_1``              ``sg13g2_inv_1``
``_mux2``                           ``sg13g2_mux2_1``
``_a21oi``                          ``sg13g2_a21oi_1``
``_xor2``                           ``sg13g2_xor2_1``
``_buf4``                           ``sg13g2_buf_4``
``_dff``                            ``sg13g2_dfrbp_1`` D, CLK and RESET_B tied, so held in reset
``_CELL_tie`` for each of them      ``sg13g2_tielo``   drives ``spare_NN_CELL_low``
=================================== ================== =============================================

The spare flip-flop has no clock, so three checks would fail on it: the reset domain check (no clock
traced), ``make check-floorplan`` (every register a scan flop) and CI's ``check_setup`` after global
placement (unclocked register pins). Each takes the build's cluster list and sets the spares apart.

``make own-spare-reach VARIANT=compact`` (part of the derivative's own checks) measures, on the routed
database, the Manhattan distance between cell centres from every logic cell to the nearest spare of
each type, and fails above 200 um. It was seen to fail with ``--reach 150`` on a placed database whose
largest distance was 171.2 um.
The Makefile gives the derivative's list to ``scripts/own/reset_domains.py --spares`` (``OWN_SPARES``),
to ``scripts/check_floorplan.tcl`` (``CHECK_SPARES``) and to ``flow/ci_checks.tcl``
(``PHOTINIA_SPARES``), and gives the base none.

A cell is a spare only if its name starts with ``spare_`` and its cluster is exactly as listed: every
cluster of the list present, each with its 22 cells of the masters above, every input pin on the net
that the cell's own tie drives, and every output on no net or on a net that nothing reads. Any other
``spare_`` cell, a missing cell, a wrong master, an input on another net or an output that drives
something fails the check, and that cluster's flip-flop is then judged like any other
register. Without a list, as in the base, any ``spare_`` cell fails. A register outside the spares
with a tied or untraced clock fails as before, even when it has the spares' form. The reset domain
check leaves the whole clusters' flip-flops out of its registers, the floorplan check accepts them as
the only registers that are not scan flops, and the setup check takes their clock pins off
``check_setup``'s list of unclocked pins and fails on any other finding. Each prints how many spares it
set apart. On release 1.1's global placement of the derivative with the 86 clusters added, legalised
for the floorplan check, they printed (the list's path shortened)::

    spares: 86 of the 86 clusters in flow/spare_clusters_compact.txt whole, 1032 cells, their 86 flip-flops listed apart and not judged
    ok   86 spare clusters of 12 cells as listed in flow/spare_clusters_compact.txt
    ok   5261 scan flops, 86 spare flip-flops apart
    check_setup: 86 unclocked pins of spare flip-flops listed apart

The scan shift, BIST and four-state checks need no change. The chains are traced from the scan pins
and only scan flip-flops are counted, the BIST check counts SRAMs, and the spares' open outputs reach
no port. The synthesized netlist comes before placement and has no spares, so the reset domain check
is run on it with ``OWN_SPARES=`` (empty).
