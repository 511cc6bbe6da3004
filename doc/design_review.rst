Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults they could
show. The table keeps each finding with its severity, the fix (or the reason for none) and the test or
run that covers it. Run names are those of the testbench (:doc:`verification`) and of the flow runs
under ``runs/``.

Plan review
-----------

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
R1    A clutter-only gate is notched to about zero, but a    high     The restore only feeds the next pass. The bench run ``clutter`` (clutter-only and
      restore after every pass hands the unfiltered                   last pass hands its inverse transform at  clutter-plus-weather gates against the
      samples to the estimators, so the clutter ratio                 the measured slots to the estimators.     model, suppression and velocity checks)
      reads 0 dB.
R2    Power averaged over the whole workload run carries     high     The workload run prints ``peak_start_ns`` bench run ``workload`` (busy fraction of
      a fifth to a third of the lanes' peak current, so               and ``peak_end_ns`` around the interval   both lanes asserted over the window);
      the drop and current-density checks pass on a light             in which both lanes run four-pass gates   sign-off power and ir in every full run
      load.                                                           while samples stream; sign-off takes
                                                                      power over that window.
R3    BIST started by the host in mid-traffic raises the     high     BIST holds the rx and proc resets, the    bench run ``bist``; BIST simulation on
      macros' BIST enables during functional accesses,                wrappers block access a cycle either side the final netlist (open, see README)
      and the pipeline carries on from rewritten memories.            of an enable change, BIST ends with a
                                                                      processing reset, and BIST clocks are
                                                                      tied to the functional clock nets.
R4    Dwell framing by counting syncs goes wrong after a     high     ``rx_pulse`` measures each interval       bench run ``framing`` (start on T2,
      reset or a sync fault, and rx_reset mid-dwell mixes             against T1 and T2 with a tolerance,       missing sync, extra sync, rx_reset
      old and new pulses.                                             starts a dwell only on a T1 interval and  mid-dwell)
                                                                      drops the dwell on a bad interval or
                                                                      rx_reset.
R5    The die sized from the synthesised area lands at 60    high     The die is sized from the projected final ``scripts/check_floorplan.tcl`` on the
      to 61% utilization after scan, the tree and repair.             area (0.68 mm2 of cells, 2.64 mm die),    placed run; the routed run (open)
                                                                      and fixed at freeze from the first
                                                                      routed run.
R6    ``gate_cycles`` counted from a prefetched gate's first medium   The gate time runs from the gate's first  bench run ``workload`` (``FIGURE
      read includes its wait behind the current gate.                 window-step read to its last result       gate_cycles`` against the locked 5,000)
                                                                      handed on; loading is not counted.
R7    One 36-bit accumulate adder takes half a complex term  medium   ``cf_cmac`` has four multipliers, the     placed timing of both accumulator loops
      a cycle and doubles the gate time.                              product sums in the multiplier pipeline,  at the slow corner (runs/); ``gate_cycles``
                                                                      and two one-cycle accumulators.
R8    A framing-free host link parses out of phase after a   medium   Start byte with escaping, type, length    bench run ``host_errors``
      host reset mid-packet, and data can be taken as                 and CRC-8; malformed packets dropped and
      addresses.                                                      counted; whole packets only into the
                                                                      chip to host FIFO.
R9    The locked ``cells = 64000`` lets the netlist reach    medium   None to the lock: it is a ceiling. The    first synthesis's count and area in
      96,000 logic cells.                                             planned size is held by LANES and the     ``runs/``
                                                                      die-area goal.
R10   The plan's table picks one lane at its own figures.    medium   LANES is set by cell plus macro area      first synthesis's count and area in
                                                                      against 32,000 cells plus 10 SRAMs.       ``runs/``, with the arithmetic
R11   Both lanes east of the spine make a region three times medium   One lane and its SRAM on each side of the the placed density map and congestion
      the core's mean density.                                        spine.                                    report in ``runs/``
R12   The pass turnaround is 8 cycles once the write to read low      No stage may be added to that loop.       immediate assertions in ``cf_seq``
      separation is counted, not 7.                                                                             (turnaround at most 8) and ``lane_sram``
                                                                                                                (no same-address read and write), active
                                                                                                                in every bench run
===== ====================================================== ======== ========================================= ==========================================

The plan's review found no fault in the pad count and geometry, the spine's routing tracks, the SRAM read
path, the ADC and host port budgets or the clock trunk current. Those rest on arithmetic until the
placed and routed runs measure them.
