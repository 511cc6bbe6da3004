First placements of the full core
=================================

The complete RTL of ``photinia_core`` (two lanes) was taken through synthesis, floorplan and detailed
placement at 8.333 ns with the flow in ``flow/``, on 8 threads, twice: first on the first complete
core, then on the core after the receiver's NCO and mixer interface changed::

    make synth floorplan place
    make check-floorplan report-place signoff-early ci-flow

Slack is at the slow corner with placement parasitics and ideal clocks, before the clock tree and
before any timing repair, since ORFS repairs setup and hold only from the clock tree stage on. The SRAM
timing is the kit's Liberty at each corner.

Results
-------

================================================ ======================= =======================
Item                                             First core              Current core
================================================ ======================= =======================
Synthesized logic cells (no pads, buffers, ties) 50,916, 0.728 mm2       50,047, 0.725 mm2
ABC buffers removed at the floorplan             55,388                  54,611
Flip-flops, all scan flops after the floorplan   6,453                   6,546
Placed logic cells                               50,917, 0.822 mm2       50,048, 0.820 mm2
Placed buffers                                   10,260, 0.083 mm2       9,341, 0.075 mm2
Placed ties                                      2,431, 0.018 mm2        2,431, 0.018 mm2
Utilization, cells and macros over the core      62.9%                   62.7% (target 56%)
func and bist: setup WNS / TNS                   -1.950 / -224.2 ns      -2.239 / -301.0 ns
shift: setup WNS / TNS                           +3.357 / 0 ns           +3.401 / 0 ns
Hold WNS, every mode                             -0.592 ns               -0.621 ns
Placer's congestion estimate (GPL-0042)          18.2% of tiles          18.6% of tiles
Scan chains 0, 1, 2                              3005, 3005, 444         3051, 3052, 444
``make check-floorplan``                         passed                  passed
``make ci-flow``                                 not run                 passed
``signoff run --early``                          PARTIAL, 4 passed       PARTIAL, 4 passed
================================================ ======================= =======================

The early sign-off run passed lock, sdc, constrained and exceptions in all three modes at every
corner. On the current core, ``signoff run -D stage=3_place --only crossings,structure`` also passed,
after the crossing list was completed from its drafts (see below).

On the first core the 347 failing setup endpoints in func lay in ``autocorrelation`` (115),
``link_transmit`` (71), ``moments`` (56), ``decimator`` (43), the two lanes (28), ``compensation``
(12), ``mixer`` (10), the buffer (8) and ``oscillator`` (4). The worst is a multiplier product
register in the estimators::

    core.autocorrelation.prod1[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.71    9.66   -1.95 (VIOLATED)

The hold figure is the lane SRAM's input hold at the slow corner (0.87 ns on ``A_DIN``) against a
register next to it. Hold repair after the clock tree is expected to add delay cells on all SRAM
inputs.

The cell area is well above the plan's projection. The synthesized logic alone is 0.725 mm2, and
with scan, ties and the first buffering it is 0.913 mm2 placed, against 0.68 mm2 projected for the
routed design. Another 10 to 20% for the clock tree and timing repair gives 1.00 to 1.10 mm2, a routed
utilization of 65 to 68% in this core. For 56% the core would need 2.07 to 2.11 mm, a die of 2.79 to
2.83 mm. The logic count is 56% above the plan's 32,000 cells, which is for the RTL to answer before
the die is fixed.

Faults found and fixed on the way
---------------------------------

``scan_replace`` makes new instances, and every exception that named the old ones lost its objects.
The SDC written after the floorplan then held ``set_max_delay -ignore_clock_latency 8.3330`` with no
``-from`` or ``-to``, which would have bounded every path in the design. The hook now clears the timer
and reads the synthesis SDC again after the swap.

The crossing query first took every register with ``meta`` in its name, which caught
``autocorrelation.meta_gate`` and ``meta_lane`` and the tie cells named after synchronizer registers.
It now takes only flip-flops named ``*.meta$*``.

The first crossing check listed six crossings with no entry: ``capture.adc_side_ready`` into its
``sync_cell``, the read pointer's top bit, which synthesis had merged into ``rd_bin[3]``, and the
receive-reset holds from ``memory_test.busy`` and ``registers.rx_reset_request`` into the ADC domain's
``reset_sync``. All four are covered by the SDC's structural bounds, and they now have entries. The
next check found ``scan_out[2]`` timed against ``core_clk`` in func although chain 2 ends on an
``adc_clk`` register, so each scan port now names its chain's clock.

The first CI check found 15,612 supply pins of placer buffers with no supply net, since ORFS runs
``global_connect`` only at the end. The stitching hook and a detailed placement hook now run it.

The first placement stopped in the stitching hook (``can't read "strip_width"``), because ORFS
sources hooks inside a procedure. Global routing adjustments of 0.65 and 0.5 on Metal2 and Metal3
were first set at the floorplan, where the placer also reads them. Setting 0.3 there, and the
per-layer values only before global routing, left the placer's estimate at 18% (19% before), so the
estimate is not caused by those settings.

Not checked
-----------

No clock tree, routing or power analysis has been run. The congestion estimate is untested against a
global route. ``slack`` and the other checks of a full sign-off run need the routed database. The
picture ``placed.png`` shows the current core's placement: SRAMs in blue, pads in brown and cells in
grey.
