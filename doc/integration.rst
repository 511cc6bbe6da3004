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
3. Read ID (0x52535001) and CONFIG if needed, write GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ,
   PASSES and NOTCH_WIDTH, and read STATUS until RX_ACTIVE and PROC_ACTIVE are 1.
4. The first dwell starts at the first ``adc_sync`` that opens a T1 interval. MOMENT packets follow in gate
   order once a dwell has been processed.

Memory BIST can be run at any time by a write of CTRL.BIST_START or a rising edge of ``bist_start``. It
takes about 0.43 ms, during which no dwell is accepted. Poll STATUS for BIST_DONE and BIST_PASS.

Scan test
---------

Hold ``test_mode`` high, drive all three clock pins from the tester at 25 MHz and use ``scan_en`` to
shift. ``scan_in[2:0]`` and ``scan_out[2:0]`` are chains 0 to 2. Chains 0 and 1 hold the core_clk
registers and chain 2 the host_clk registers, a lockup latch and the adc_clk registers. The tester drives
the three clocks in phase, and the lockup latch covers the skew between the two trees of chain 2.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (slow, typical, fast), the final netlist, SPEF for each
corner and the SDC for each mode under ``build/handoff/``. They are built from the committed sources and
are never committed.
