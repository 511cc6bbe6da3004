Timing constraints
==================

The chip has three clocks, each named after its pad, and the SDC defines all three in every mode. They
are mutually asynchronous, so every path between them is either one of the crossing structures of the
design, which get a bound, or a fault. There are no virtual clocks. Port budgets count from the clock
at its pin, and the clock tree's insertion delay is part of every port path.

The constraints live in ``constraints/``, one file per mode for clocks and case analysis and shared
files for the board, the interfaces and the crossings. Sign-off reads them in this order for each mode:

========= ============================================================================================
Mode      Files
========= ============================================================================================
func      ``photinia_func.sdc``, ``board.sdc``, ``ports_func.sdc``, ``crossings.sdc``
bist      ``photinia_bist.sdc``, ``board.sdc``, ``ports_func.sdc``, ``crossings.sdc``
shift     ``photinia_shift.sdc``, ``board.sdc``, ``ports_shift.sdc``, ``crossings.sdc``
========= ============================================================================================

The flow reads ``flow/photinia.sdc``, which is the func set with ``test_mode`` and ``scan_en`` left
free. That way the scan shift paths and the reset bypass in ``reset_sync`` are repaired for hold in the
same runs as the functional paths, and sign-off then holds each mode to its own case analysis.

Clocks
------

============ ========== ========= ============== ==============================================
Clock        Period     Setup     Hold           Source
             (ns)       margin    uncertainty
============ ========== ========= ============== ==============================================
core_clk     8.333      0.25 ns   0.05 ns        south pad, 120 MHz
adc_clk      10.0       0.30 ns   0.05 ns        west pad, forwarded by the converter with its data
host_clk     20.0       0.60 ns   0.05 ns        south pad, shared with the host
============ ========== ========= ============== ==============================================

The setup uncertainty is 3% of each period. In shift mode the tester drives all three clock pins at
40 ns, with 1.2 ns of setup uncertainty, and the three clocks then run in phase. That is what lets the
host part of scan chain 2 hand over to the ADC part through a lockup latch.

Case analysis
-------------

============ ============ ========== =======================================================
Mode         test_mode    scan_en    Purpose
============ ============ ========== =======================================================
func         0            0          normal operation
bist         0            0          March C- on every SRAM port at 120 MHz
shift        1            1          scan shift at 25 MHz
============ ============ ========== =======================================================

The memory BIST mode has the functional clocks and case analysis. Its paths run from ``mbist``
through the BIST ports of the SRAM wrappers, which are timed in every mode, so the mode exists to give
BIST its own report.

Board and derates
-----------------

Every input is driven by an ``sg13g2_buf_4`` and every output drives 10 pF. Cell and net delays carry
a 5% derate, early and late. The fanout limit of 8 from the cell library is set for every net,
clock nets included.

Interface budgets
-----------------

================================================ ========= ======================== ==========================
Ports                                            Clock     Input (min, max)         Output (min, max)
================================================ ========= ======================== ==========================
``adc_data[*]``, ``adc_sync``                    adc_clk   1.0 ns, 4.5 ns
``host_rx_data[*]``, ``host_rx_valid``,          host_clk  2.0 ns, 10.0 ns
``host_tx_ready``
``host_rx_ready``, ``host_tx_data[*]``,          host_clk                           0.0 ns, 8.0 ns
``host_tx_valid``
================================================ ========= ======================== ==========================

The output budget of 8 ns is the 20 ns period less the 12 ns clock-to-out that the host allows into
10 pF. The ADC data may change 1.0 ns after its clock edge, so the capture registers must see
``adc_clk`` less than 1.0 ns after the pad, and they sit beside the west pads for that reason.

In shift mode every input is valid 10 ns after the test clock and held 2 ns, and every output leaves
28 ns outside (12 ns clock-to-out in a 40 ns period). ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``
and ``scan_out[1]`` count from ``core_clk``. ``scan_in[2]`` counts from ``host_clk`` and
``scan_out[2]`` from ``adc_clk``, because chain 2 starts with the host registers and ends with the ADC
registers. The functional data ports keep their own clocks.

After the clock tree
--------------------

Every port budget counts from the clock's edge at its pin, so the SDC uses plain ``-clock`` delays and
no reference pin. Once the tree is built, the clock's insertion to a port register is part of that
port's path. ``flow/cts.tcl`` sets ``clock_tree_built``, reads ``flow/photinia.sdc`` again with the tree
in place and propagated clocks, and only then repairs setup and hold at the slow and fast corners. The
crossing queries in ``crossings.sdc`` are evaluated again at that point too, on the netlist with its
clock buffers.

Two ports rely on this. ADC data may change 1.0 ns after ``adc_clk``, so the capture registers must be
clocked before that change has passed the pad, less its hold time. At the slow corner this bounds
their insertion to 1.39 ns, and the routed chip gives 1.025 ns (``doc/own_checks.rst`` derives the
bound). The host holds its inputs only 2 ns, while ``host_clk`` reaches the receive
registers at the north pads about 2 ns after its pad on the south side, so hold repair puts the
missing delay on the data side, between the input pad and the register.

The flow alone adds ``set_max_transition 0.6`` (in ``flow/photinia.sdc``), which sign-off does not
read. Routed nets carry more capacitance than the estimates that repair works from, and with the
library's own limit of 2.5 ns the first routed run lost 0.7 ns of setup to slow edges at the SRAM
inputs after extraction. For the same reason the flow repairs setup to 0.3 ns and hold to 0.1 ns of
margin (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``), and after the tree it gives every input pin of
every SRAM but its clocks a buffer of its own in front of the macro (``flow/cts.tcl``, with
``PHOTINIA_SRAM_SLEW`` 0 in ``flow/config.mk``, which photinia-compact includes). On the base chip that
is 2,560 buffers (printed in ``runs/closure_trials.rst``, trial 3), 650 of them on pins that the RTL ties
to constants (``A_DLY``, ``B_DLY``, the BIST bit masks and the lanes' bit masks).

Asynchronous and static inputs
------------------------------

These ports have no budget. Each gets a zero input or output delay only so that its paths are
clocked, then a bound with ``set_max_delay -ignore_clock_latency`` and no hold check.

=============== ============ ================================================================
Port            Bound        Reason
=============== ============ ================================================================
rst_n           8.333 ns     asserted asynchronously and released through ``reset_sync`` in
                (40 ns in    each domain; in shift it reaches every register reset through
                shift)       the test bypass and is static while the chains shift
bist_start      8.333 ns     enters through a ``sync_cell`` in the core domain
                (40 ns)
scan_in[*]      8.333 ns     in the functional modes these reach only scan data pins, which
                             the scan multiplexers ignore; clocked by the chain's first domain
scan_out[*]     8.333 ns     in the functional modes they only show the last register of each
                             chain; clocked by the chain's last domain (adc_clk for chain 2)
test_mode,      none         static, held by case analysis in every mode (bounded at 8.333 ns in
scan_en                      the flow, where they are free)
=============== ============ ================================================================

Crossings
---------

``crossings.sdc`` finds every crossing by the register names of the wrapper modules, so it needs no
list of instances and follows the RTL as it grows. Each bound is the shortest period of the mode
(8.333 ns in func and bist, 40 ns in shift), so that a Gray pointer's bits or a FIFO word arrive within
one cycle of the faster clock. Hold is not checked on any of them.

================================= ======================================= ==============================
Structure                         Found by                                Constraint
================================= ======================================= ==============================
``sync_cell`` first stage         registers ``*.meta$*`` whose data        bound to the D pin
(single bits, Gray pointers)      input is driven by logic
``reset_sync`` stages             registers ``*.meta$*`` whose data        bound to the reset pins of
                                  input is a tie-high, and the register    both stages from other clocks
                                  whose D pin each one drives              (see below)
``async_fifo`` storage            registers ``*.mem[*``, grouped by        bound from the storage to the
                                  FIFO                                     clock of that FIFO's
                                                                           ``rd_gray`` registers
scan lockup latch                 cells ``sg13g2_dllrq_1``                 bound through its output in
                                                                           func and bist
================================= ======================================= ==============================

With the current RTL this gives the three FIFOs (``capture.sample_fifo``, ADC to core;
``link_receive.command_fifo``, host to core; ``link_transmit.packet_fifo``, core to host), the single
bits ``running_sync`` and ``bist_pin_sync``, and the four domain resets in ``test_ctrl`` plus the two
of each FIFO. For example, ``core.capture.sample_fifo.pointer_sync[2].to_read.meta`` is a Gray pointer
bit from ``adc_clk`` into ``core_clk`` and gets ``set_max_delay 8.333 -ignore_clock_latency`` on its D
pin.

The lockup latch exists only once the flow has stitched the chains. In shift mode it is timed like any
other register path, with the clocks in phase.

Sign-off's crossing check finds the same structures in the netlist, and ``signoff/photinia.toml`` and
``signoff/photinia_compact.toml`` list them by register name: the Gray pointers (``*.wr_gray*``,
``*.rd_gray*`` and ``*.wr_bin*``, since synthesis merges the top bit of the write pointer's Gray and
binary counts), the FIFO running flags, ``capture.adc_side_ready``, ``bist_start``, the FIFO words
(``*.mem*``), and the resets (``rst_n``, each ``reset_sync``'s second stage, and the rx clear register
``test_control.rx_clear``, which resets the ADC side). In shift mode the reset bypass gets an entry of
its own, since ``rst_n`` then reaches every register directly.

Reset synchronizer resets
-------------------------

Both stages of a ``reset_sync`` take the asynchronous reset of that instance. The release reaches a
synchronizer from ``rst_n``, from a register of another clock, or from a register of the
synchronizer's own clock. ``crossings.sdc`` gives the crossing bound and no hold (removal) check only
to the first two kinds. ``rst_n`` has its bound with the ports, and a release on the stage's own clock
is launched from the same clock tree as the stage that receives it, so its recovery and removal checks
are timed like any other path in the domain. In func and bist the two modes give the same list, and
both stages of a synchronizer have the same startpoints. The ``*_reset.stable`` registers and
``rx_clear`` are in ``test_control``.

====================================== ======== ===== =================================== =========================
Synchronizer                           Clock    Pin   Register of another clock           Register of its own clock
====================================== ======== ===== =================================== =========================
``test_control.core_reset``            core_clk rst_n
``test_control.host_reset``            host_clk rst_n
``test_control.adc_reset``             adc_clk  rst_n ``rx_clear`` (core_clk)
``test_control.rx_fifo_reset``         core_clk rst_n                                     ``rx_clear``
``capture.sample_fifo.wr_reset``       adc_clk        ``rx_fifo_reset.stable`` (core_clk) ``adc_reset.stable``
``capture.sample_fifo.rd_reset``       core_clk       ``adc_reset.stable`` (adc_clk)      ``rx_fifo_reset.stable``
``link_receive.command_fifo.wr_reset`` host_clk       ``core_reset.stable`` (core_clk)    ``host_reset.stable``
``link_receive.command_fifo.rd_reset`` core_clk       ``host_reset.stable`` (host_clk)    ``core_reset.stable``
``link_transmit.packet_fifo.wr_reset`` core_clk       ``host_reset.stable`` (host_clk)    ``core_reset.stable``
``link_transmit.packet_fifo.rd_reset`` host_clk       ``core_reset.stable`` (core_clk)    ``host_reset.stable``
====================================== ======== ===== =================================== =========================

In shift ``test_mode`` selects ``rst_n`` at every ``reset_sync`` output and blocks the rx clear, so
``rst_n`` is the only startpoint of every synchronizer's reset. Timing analysis does not trace through
a register's asynchronous clear, so ``rst_n`` reaching a FIFO's synchronizers through the clear of a
domain synchronizer is not listed. That path carries only the assertion, and it starts at a pin.

The removal slack of the pairs on one clock, in ns, in func and bist for the worse of the two stages,
was:

====================================== ======================== ===== ======= =====
Synchronizer                           Startpoint               Slow  Typical Fast
====================================== ======================== ===== ======= =====
``test_control.rx_fifo_reset``         ``rx_clear``             1.141 0.682   0.423
``capture.sample_fifo.wr_reset``       ``adc_reset.stable``     1.177 0.708   0.443
``capture.sample_fifo.rd_reset``       ``rx_fifo_reset.stable`` 1.167 0.697   0.437
``link_receive.command_fifo.wr_reset`` ``host_reset.stable``    1.526 0.925   0.583
``link_receive.command_fifo.rd_reset`` ``core_reset.stable``    2.945 1.839   1.191
``link_transmit.packet_fifo.wr_reset`` ``core_reset.stable``    2.249 1.467   1.018
``link_transmit.packet_fifo.rd_reset`` ``host_reset.stable``    1.207 0.723   0.453
====================================== ======================== ===== ======= =====

These figures come from ``scripts/own/reset_startpoints.tcl`` on the routed database of
``runs/signoff_fourth.rst`` with the flow's extraction, at the time when one hold exception covered
every reset pin of the synchronizers. The script took that exception away in its own session and
timed each pair. The same script with the present ``crossings.sdc`` gives the same lists and the same
fast-corner slack with nothing taken away. The earlier query also took every input on a first stage's
output net as a second stage, which after scan stitching took in the next register of a chain (five
registers outside any ``reset_sync``). It now takes only the D pin. Sign-off itself times these pairs now and reports them as removal checks. In the whole run of
``runs/signoff_fifth.rst`` the worst was +0.402 ns at the fast corner, from ``rx_clear`` to
``rx_fifo_reset.stable``. The script runs once per corner::

    OWN_DB=6_final.odb OWN_SPEF=6_final.spef OWN_CORNER=fast_1p32V_m40C \
    openroad -exit -no_init -threads 4 scripts/own/reset_startpoints.tcl

Derivative photinia-compact
---------------------------

The derivative keeps every file above and adds ``compact_buffer.sdc`` to the func and bist modes. Its
build writes each of those two modes' first file as release 1.0's file followed by
``compact_buffer.sdc`` into ``build/compact/constraints``, where its flow, hand-off and own checks read
them, and ``signoff/photinia_compact.toml`` lists the file for both modes. Shift is unchanged, since
no macro is read in a shift.

The one exception is the buffer's read path. A 2048x64 access takes 9.05 ns at the slow corner, longer
than the 8.333 ns period, so each macro is accessed on one edge in two with its inputs held through
the next edge, and its DOUT register is enabled only at the second edge after a read (``doc/spec.rst``,
derivative section). The path from the macro's clock through ``A_DOUT`` to the 64 DOUT registers of
each bank is therefore given two cycles for setup, with hold still checked at the launch edge:

============================================== ============ ============================================
Paths                                          Exception    Shown by
============================================== ============ ============================================
``core.buffer.g_bank[b].sram.macro/A_DOUT*``   setup 2,     assertions in ``rgb_sram_compact``, fired
to ``core.buffer.g_bank[b].sram.dout[*]``,     hold 1       and quiet in ``tests/unit/run_rgb_compact.sh``
b = 0, 1
============================================== ============ ============================================

The DOUT register's enable comes from two registers behind the macro's own enable pins, so nothing
but a read two edges earlier can load it. The exception names only the ``A_DOUT`` pins and the DOUT
registers of the same bank, so no other path is widened.
