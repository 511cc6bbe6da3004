Integration notes
=================

Photinia-RSP is delivered as a complete padded die, ``photinia``, for a package of 68 bond pads. These
notes are for the board and package designers and for the host software. Pins and registers are
specified in :doc:`interface`.

Supplies
--------

The core runs from VDD (1.2 V nominal, 1.08 V at the slow corner) and the I/O ring from IOVDD (3.3 V).
Six VDD, six VSS, four IOVDD and four IOVSS pads are placed with at least one of each on every side, so
every side of the core ring is fed directly. All pads of one supply must be bonded; the IR-drop and
current-density figures in ``runs/`` assume that. No power sequencing is required between VDD and
IOVDD beyond holding ``rst_n`` low until both are stable.

Clocks
------

=========== ========== ================================================================================
Clock       Frequency  Source
=========== ========== ================================================================================
core_clk    120 MHz    board oscillator, any phase
adc_clk     100 MHz    forwarded by the ADC with its data; data valid 1.0 to 4.5 ns after the rising edge
host_clk    50 MHz     the host's system clock, shared by the host and the chip
=========== ========== ================================================================================

The three clocks are unrelated, and no clock may stop while ``rst_n`` is high except in scan test. The
ADC's data and clock traces should be matched, since the capture window is only 3.5 ns wide at the pins.

Start-up
--------

1. Hold ``rst_n`` low for at least three cycles of the slowest clock after all clocks run.
2. Release ``rst_n``. The host may send its first byte as soon as ``host_rx_ready`` is high.
3. Read ID, and CONFIG if needed, write GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ, PASSES and
   NOTCH_WIDTH, and read STATUS until RX_ACTIVE and PROC_ACTIVE are 1.
4. The first dwell starts at the first ``adc_sync`` that opens a T1 interval. MOMENT packets follow in gate
   order once a dwell has been processed.

Memory BIST can be run at any time by a write of CTRL.BIST_START or a rising edge of ``bist_start``. It
takes about 0.39 ms, during which no dwell is accepted. Poll STATUS for BIST_DONE and BIST_PASS.

Host software should read ID before anything else and take the build from its bits 7:4, because the
two builds name their memories differently in STATUS.BIST_FAIL_ID. With build 0 (release 1.0) a fail id
is read with the STATUS table in :doc:`interface`, section Registers. With build 1 (photinia-compact) it
is read with the table in section Derivative photinia-compact of the same document. For example, fail
id 1 is the second buffer SRAM of bank 0 in release 1.0, but the buffer SRAM of bank 1 in
photinia-compact. The metal revision in bits 3:0 can change with a metal-only fix, so software should
accept any revision.

Scan test
---------

Hold ``test_mode`` high, drive all three clock pins from the tester at 25 MHz and use ``scan_en`` to
shift. ``scan_in[2:0]`` and ``scan_out[2:0]`` are chains 0 to 2. Chains 0 and 1 hold the core_clk
registers and chain 2 the host_clk registers, a lockup latch and the adc_clk registers. The tester drives
the three clocks in phase, and the lockup latch covers the skew between the two trees of chain 2.

Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/``, from the routed database and the
committed constraints. ``HANDOFF_ODB`` and ``HANDOFF_GDS`` point it at another build's results. The
views are rebuilt for each release and are never committed.

The corners are those of sign-off: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C). Each corner is written in an OpenROAD session of its own, because a Liberty view written with
several corners loaded takes the slow delays at every corner. The extracted capacitance is scaled by
1.12 at the slow corner and by 0.88 at the fast one, as in sign-off, and the resistance is used as
extracted.

=========== ======================= ================================ ===================================
View        File                    Used for                         Leaves out
=========== ======================= ================================ ===================================
Layout      ``photinia.gds``        Mask data: the die with its seal Nothing, it is the layout as signed
                                    ring and fill, top cell          off.
                                    ``photinia``.
Abstract    ``photinia.lef``        Package and bond planning. The   The die's contents, which are
                                    macro is 2696 x 2696 um with one drawn as obstructions on every
                                    pin for each of the 68 bond      layer. These cover the pin shapes
                                    pads. Signal pins are on         as well.
                                    TopMetal2 and Metal5, supply
                                    pins on TopMetal2 and marked
                                    ``USE POWER`` or ``USE GROUND``.
Liberty     ``photinia_slow.lib``,  Board and system timing: setup   The BIST and shift modes, so
            ``photinia_typ.lib``,   and hold of each input, clock to ``scan_en`` and ``test_mode`` have
            ``photinia_fast.lib``   output into 1 to 15 pF, and the  no arcs. ``rst_n``,
                                    insertion delay of each clock.   ``bist_start`` and ``scan_in`` have
                                                                     setup arcs only, and the reset arc
                                                                     is written as setup, not recovery.
                                                                     The 5% on-chip variation derate of
                                                                     sign-off is not included, so the
                                                                     user applies it. No power data,
                                                                     and the supplies are plain pins.
Netlist     ``photinia.v``          Gate-level simulation, and       Supply connections, and the cells
                                    static timing with the kit's     with no logic view: bond pads, pad
                                    cell, pad and SRAM libraries.    ring corners and fillers, and core
                                                                     fill. Antenna diodes are kept.
Parasitics  ``photinia_slow.spef``, Static timing of ``photinia.v``  The corner's name, which is given
            ``photinia_typ.spef``,  at each corner. The 48 signal    by the file name only.
            ``photinia_fast.spef``  port nets have no wire (the bond
                                    pad lies on the pad's terminal)
                                    and carry empty ``*D_NET``\ s.
Constraints ``photinia_func.sdc``,  Clocks, case analysis, port      Parasitics and corner settings,
            ``photinia_bist.sdc``,  budgets, board load and          which come with the SPEF and the
            ``photinia_shift.sdc``  exceptions of each mode, read    libraries.
                                    on ``photinia.v``.
=========== ======================= ================================ ===================================

Setup and hold in the Liberty views are single values. Every input, the clocks included, is given the
edge that the constraints' board driver (an ``sg13g2_buf_4``) makes at the pad: 0.40 ns rising and
0.31 ns falling at slow, 0.26 and 0.19 at typical, 0.16 and 0.13 at fast. The driver's own delay is
left out (0.30 ns at slow), so clock insertion and clock to output count from the edge at the chip's
pin, and the user's board timing adds its own driver. Clock to output is a table over the load.

Before a release, ``make handoff-read`` reads the views back as an integrator would (see Hand-off
views in :doc:`own_checks`). It checks the LEF pins against the bond pads' terminals in the routed
database, each Liberty view against the netlist's ports and its corner, each SPEF against the
netlist and the corner's capacitance scale, and times each mode's SDC on ``photinia.v`` with the slow
SPEF. Every arc it requires in the Liberty views is against ``core_clk``, ``adc_clk`` or ``host_clk``:

======================= ===========================================================================
Class of port           Ports, and the Liberty arcs required
======================= ===========================================================================
Clock                   ``core_clk``, ``adc_clk`` and ``host_clk``. No arc, but the pin must be
                        marked as a clock.
Output                  Every output (``host_rx_ready``, ``host_tx_valid``, ``host_tx_data``,
                        ``scan_out``). Clock to output, with rise and fall delay tables.
Synchronous input       Every input not named in the other classes (``adc_data``, ``adc_sync``,
                        ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``). Setup and hold.
Setup only              ``rst_n``, ``bist_start`` and ``scan_in``. Setup.
Test control            ``scan_en`` and ``test_mode``. No arc.
======================= ===========================================================================

The derivative photinia-compact
-------------------------------

``photinia-compact`` has the same pads, pad order, pins, packets, registers, clocks and timing at its
ports as ``photinia``, on a die of 2560 um instead of 2696 um. Its pads keep their order and spacing
rule along each side, so their positions differ from 1.0's, and a package or board must use its own
LEF. Its ID holds build 1, and the memory numbering of STATUS.BIST_FAIL_ID changes: 0 and 1 name the
buffer SRAMs of bank 0 and 1, and 8 and 9 the lane's ports as before (:doc:`interface`). Its BIST takes
46,117 core cycles against 1.0's 46,202.
``make handoff VARIANT=compact`` writes its views under ``build/compact/handoff/``, under the same
names and with the same contents as listed above, and ``make handoff-read VARIANT=compact`` reads them
back.
