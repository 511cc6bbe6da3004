Placed timing and the clock tree
================================

These trials took the one-lane RTL through synthesis, placement and the clock tree on 8 threads, each in
a build folder of its own, and compared synthesis scripts at placement and tree options right after
the tree. They set the synthesis script, the placement repair and the tree options that the flow now
uses.

Synthesis
---------

The earlier two-lane placements missed by about 2 ns on ripple-carry adders. A tighter
``ABC_CLOCK_PERIOD_IN_PS`` changed nothing: 3500, 5000 and 8333 ps gave the same netlist, cell for cell.
ORFS hands ABC its own script file, and Yosys puts the ``-D`` target only into its built-in scripts.
Even with ``map -D`` in a script of our own, ABC could not meet the target and fell back to the longest
path it saw::

    ABC: Cannot meet the target required times (4500.00). Continue anyway.
    ABC: WireLoad = "50k"  Gates =  34223 ( 11.4 %)  ...  Delay =292790.84 ps

ABC maps the flat chip in one piece and recovers area on every path up to the slowest one, which at
``map -B 0.9`` is a fanout tree of 164 loads and without it a deep cone in ``moments``. Every adder
shorter than that came out as a ripple carry. Mapping each module on its own (``SYNTH_HIERARCHICAL``)
and flattening afterwards (``flow/synth.tcl``) gives each module its own bound and keeps the instance
names of a flat run.

Logic depth of three adder paths in the unplaced netlist at the slow corner, with ideal wires (levels
count ABC's buffers):

============================== ============ ================ ================= ================
Synthesis                      Logic (um2)  ``im_acc[35]``   CIC ``stage4``    NCO ``phase``
============================== ============ ================ ================= ================
flat, ABC area script (before) 585,020      54 levels, +1.93 69 levels, +1.37  71 levels, +1.46
flat, ``map`` without ``-B``   586,260      46, +2.64        49, +2.43         48, +2.32
flat, ``SYNTH_ARGS=-noabc``    598,445      58, +1.61        60, +1.66         48, +2.95
per module, area script (now)  603,051      35, +4.24        41, +4.36         37, +4.77
per module, speed script       656,556      21, +4.74        30, +3.39         19, +5.57
============================== ============ ================ ================= ================

Mapping per module costs 3% of logic area and leaves 70% fewer ABC buffers (33,346 against
103,918 um2 before they are removed at the floorplan).

Placement
---------

``make report-place`` at the slow corner, ideal clocks, placement parasitics:

================================================= =================== =====================
Item                                              flat (before)        per module, repaired
================================================= =================== =====================
Logic cells                                       39,738, 0.664 mm2   41,757, 0.682 mm2
func and bist WNS / TNS                           -0.029 / -0.03 ns   +0.052 / 0 ns
Endpoints within 1 ns / 2 ns of failing           809 / 1,850         669 / 1,264
Hold WNS (before hold repair)                     -0.424 ns           -0.613 ns
================================================= =================== =====================

The flat netlist of the current RTL nearly meets placed timing too, since the lane and receiver RTL
now split their adders into carry-select halves. Per-module mapping still leaves fewer endpoints near
the limit, which is the margin that the tree and routing take. The setup repair after detailed
placement (``flow/detail_place.tcl``) found 6 endpoints to fix. What remains near the limit is
``buffer`` (512 endpoints, the SRAM read registers behind 6.4 ns of access time), ``autocorrelation``
(90) and ``moments`` (63, worst ``moments.log_out[5]`` at +0.05 ns).

Clock tree
----------

Three tree options, each followed by the same repair, measured with ``flow/report_clocks.tcl`` at the
slow corner:

=============================================== ================== ================ ===================
Item                                            stock              levels balanced  balanced, SRAMs as
                                                                                    plain sinks (now)
=============================================== ================== ================ ===================
``core_clk`` insertion min / mean / max (ns)    1.93 / 3.08 / 3.73 1.86 / 3.06 /    2.73 / 3.40 / 4.19
                                                                   3.71
buffer SRAM clock before its read registers     0.7 to 1.3 ns      0.8 to 1.3 ns    within 0.2 ns
hold buffers after the tree                     462                423              804
worst clock pin slew, typical                   0.352 ns           0.330 ns         0.129 ns with the
                                                                                    sink buffers
=============================================== ================== ================ ===================

The tree builder uses the SRAMs' insertion delay to clock them early. ``-no_insertion_delay`` clocks
each SRAM with its read registers, at the price of more hold buffers on the SRAM inputs. The slow
edges came from sinks hung directly on trunk nets; ``flow/cts.tcl`` now buffers each sink with 0.15 ns
of slew or more at the slow corner (10 sinks in this run).

Not checked
-----------

These comparisons are at placement and after the tree, with estimated parasitics. The routed result
of the chosen settings is in ``routed_first.rst`` and the sign-off run's record.
