First whole sign-off run
========================

``make signoff THREADS=6`` rebuilt the chip from a clean ``build/flow`` on the one-lane RTL and ran every
check (``signoff run signoff/photinia.toml``). This was the first build on the die of 2672 um, with
the signal ports pinned on the bond pads' Metal5, the supply pins on the supply bond pads only, the
seal ring and the flow's own fill, and the flow's transition limit of 0.6 ns. The build took 55
minutes to GDS and the checks 40 minutes. The verdict::

    SIGNOFF FAIL photinia (not signed off): 24 passed; failed: rtl, crossings, drc, electrical, record;
    open: slack; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, placement, macros,
antenna, routing, grid, power, ir, lvs, parasitics, corners, clocks, sdc, constrained, exceptions,
goals. LVS matched all 24 items on the whole chip, pads and SRAMs included, and the routing check no
longer counts the ports above Metal5.

Failures
--------

**slack** (open under the existing row). Setup at the slow corner in func and bist::

    fail setup/func/slow_1p08V_125C: -0.75828 ns (at least 0),
        core.lane_slot[0].lane.in_use[0]$_DFF_PN0_/Q to core.buffer.g_bank[1].g_sram[3].sram.macro/A_MEN;
        27 of 12940 endpoints miss, by 7.077 ns in all

Every failing path runs from the lane into a buffer SRAM's enable or address. The lane is clocked
behind its clock gate at 4.17 ns, the buffer SRAM at 2.51 ns, so 1.66 ns of skew works against the
path, and its last net is a ``sg13g2_buf_2`` driving 0.24 pF across the die, which leaves a 0.77 ns
edge at the pin and a setup time of 1.23 ns. Hold passed with 0.042 ns at the fast corner.

**electrical**. 129 SRAM input pins exceed the macro's 0.595 ns transition at the slow corner, worst
``g_bank[1].g_sram[3].sram.macro/A_MEN`` at 1.181 ns (25 pins at typical, 9 at fast). The flow's
0.6 ns limit is met on estimated wires, but the extracted wires at maximum RC are up to twice as slow.

**drc**. 237,064 markers, all ``metalN_filler_Offgrid``: the metal fill placed each free polygon's
pattern at its own origin, which is off the 5 nm grid. The fill rules themselves (AFil.c1, GFil.d and
MnFil.h, listed after the first routed run) all passed.

**crossings**. Synthesis merged the top bit of each FIFO's binary write count with its Gray count, as
it had for the read pointer, and ``wr_bin`` was not listed::

    core.capture.sample_fifo.wr_bin[3] (adc_clk) to core.capture.sample_fifo.pointer_sync[3].to_read.meta (core_clk)

**rtl**. 192 of 5,070 registers differ from the RTL, all in ``compensation``. The delay line
``line`` of ``rx_cfir`` is inferred as a memory and mapped to registers named after one widened word
(``line[0][100]``), which the check cannot pair with the RTL's ``line[9][30]``, and the registers fed
from the line (``fetch_near``) then differ. A flat synthesis names them the same way, so this does not
come from mapping per module. ``equiv`` (netlist against synthesis) passed.

**record**. ``runs/signoff.csv`` does not exist yet.

Figures
-------

=========================================== ==================================================
Item                                        Value
=========================================== ==================================================
setup WNS / TNS, slow, func and bist        -0.758 / -7.08 ns (27 endpoints)
setup WNS, slow, shift                      +1.603 ns
hold WNS, fast / slow                       +0.042 / +0.281 ns
clock insertion, core_clk mean at slow      3.03 ns, skew 1.86 ns; worst clock pin slew 93 ps
port skew                                   0.583 ns (bar 0.6 ns for host_clk)
power in the peak window                    58.6 mW (clock 27.5 mW)
static drop                                 0.27% (3.2 mV), limit 1.6%
cell area, utilization                      0.881 mm2, 57.3%
router violations, DRC markers              0, 237,064 (fill off grid)
gate cycles                                 4,218 (goal 5,000)
=========================================== ==================================================

What followed
-------------

The second run keeps the tree and synthesis and changes four things: each SRAM input whose edge
reaches 0.3 ns after the tree gets a buffer of its own in front of the macro (``flow/cts.tcl``), the
flow repairs setup to 0.3 ns of margin, the metal fill runs on fixed grids on the 5 nm grid in six
shifted passes, and ``*.wr_bin*`` joins the listed Gray pointers. Arrays with a write port for
every word are mapped to registers before synthesis (``flow/synth_canonicalize.tcl``), which keeps
the RTL's names (``line[9][30]``) for the delay line. The lane's late clock is not addressed.

At 57.3% the core is again over the 56% target: the transition limit added 0.045 mm2 of buffers.
The die that gives 56% for this area is sqrt(2,178,186 / 0.56) + 720 = 2692 um. It was not changed.
