photinia-compact: floorplan trials and first whole run
======================================================

The derivative was taken from synthesis to sign-off stage by stage under ``build/compact`` at 6
threads. Synthesis came from the RTL of commit e1d36e4 and was kept through the trials below; the
floorplan onward ran on the files of commit 0df6b35, and sign-off on those of commit 0b80f15, which
adds only the supply feed points of the new die and documents.

Constraint that matched nothing
-------------------------------

The first placement, on a 2576 um die, timed the buffer read path as one cycle::

    [WARNING STA-0349] instance 'core.buffer.g_bank\[0\].sram.dout\[*' not found.
    core.buffer.g_bank[0].sram.dout[41]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.74    9.65   -1.90 (VIOLATED)

The register pattern of ``compact_buffer.sdc`` had escaped brackets, which a netlist read by STA
matches and OpenROAD's database does not. Written without escapes, it matches 64 registers a bank in
both, and the read path took its two cycles. Synthesis was kept and the flow rerun from its last step,
which reads the constraints.

Die size
--------

On the 2576 um die, placement gave setup +0.105 ns (slow, func, placement parasitics, ideal clocks),
and the read paths +5.919 and +6.306 ns. After the clock tree the standard cells came to 0.804 mm2,
54.8% of the core, which with release 1.0's growth of 1.5% from the tree to the routed design would
have routed near 55.2%. The die was sized again from that figure to 2560 um (``doc/floorplan.rst``)
and the flow rerun from the floorplan.

=================================== ================= =================== ============================
On the 2560 um die                  Placement         Clock tree          Routed
=================================== ================= =================== ============================
setup, func slow                    +0.135 ns         +0.297 ns           +0.740 ns
hold, worst corner                  (not repaired)    +0.100 ns (fast)    +0.041 ns (fast)
read path, bank 0 / bank 1          +5.963 / +6.375   +5.820 / +6.249     +5.970 / +6.344
macro inputs (A_MEN), bank 0 / 1    +2.997 / +3.420   +2.882 / +2.560     +4.545 / +4.189
utilization                         (no tree)         55.7%               56.0%
=================================== ================= =================== ============================

The first two columns are ``make report-buffer`` and ``make report-place`` with placement parasitics
(clocks propagated after the tree). In the routed column, setup and hold are sign-off's, with its
extraction and the 5% derate, and the buffer rows are ``make report-buffer`` on the routed database
with the flow's extraction and no derate, which puts the moment calculator's worst path at +2.056 ns
rather than sign-off's +0.740 ns, so those rows are the looser figure. At the tree the DOUT registers are clocked 0.28 ns before their
SRAM, which the two-cycle path absorbs. The five worst setup endpoints after the tree are all in the
moment calculator, as in release 1.0::

    core.moments.y[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.270    9.973    0.297 (MET)
    core.moments.log_out[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.256    9.924    0.333 (MET)
    core.moments.log_out[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.319    9.972    0.347 (MET)
    core.moments.log_out[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.251    9.869    0.382 (MET)
    core.moments.y[22]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.270    9.875    0.395 (MET)

Global routing after the tree had no overflow, with 25.7% of Metal2, 25.0% of Metal3, 7.8% of Metal4
and 15.2% of Metal5 used over the die. ``compact_congestion.png`` is the global router's congestion map
of that database (``make report-congestion``), where the SRAMs and pads count as full and the band
between the buffer SRAMs, with the lane, is the busiest region. The detailed router reached zero
violations in its fourth iteration, and the ECO found setup at +0.659 ns on the flow's extraction.

Sign-off
--------

``signoff run signoff/photinia_compact.toml -j 14 --record``::

    SIGNOFF PASS photinia-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Setup is +0.740 ns at slow, +3.551 typical and +4.770 fast in func and bist, shift +2.705 ns; hold
+0.204, +0.108 and +0.041 ns. IR drop 0.280% (3.36 mV), power 49.24 mW in the peak window at typical,
DRC 0 (the kit's extra rules not run, as for release 1.0), LVS 24 of 24, gate-level simulation 24 of
24, coverage 99.4% and 98.9%, mutants 28 of 30 and 18 of 20. ``make own-checks VARIANT=compact`` on
the same files passed every check: utilization 56.0%, supply current 0.253 and clock trunk 0.067 of the
LEF limit, ADC capture hold margin 0.323 ns at slow, scan 3 chains of 2,408, 2,408 and 445 flip-flops,
BIST with a stuck bit on bank 1's SRAM reported as 1, four-state, reset domains and 20 supply labels.

The hold margin at fast is 31 ps below release 1.0's +0.072 ns, and is met.
