Release 1.0
===========

The release run, run E, is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ed83821, in a worktree of its own with ``build`` linked to an empty folder under
``/var/cache``. With ``--release`` the sign-off step of the target is the release run of the command,
so the chip was built once and judged once. The own checks then ran on its files, and ``make handoff``
and ``make handoff-read`` on its routed database. The commit that lands the release adds only this
record, the README and documents that ``make signoff`` does not read.

Commit ed83821 differs from run C's commit (``signoff_fifth.rst``) in the testbench (a twelfth run,
``bist_offsets``), the hand-off scripts, the reading check of the hand-off views and documents. The
RTL, constraints and flow scripts are those of run C.

A rehearsal, run D of commit fd44d25 (the hand-off driver change only), was made the same way two
hours earlier. It gave the same verdict and figures, and its netlist and DEF equal run C's byte for
byte apart from the date line, so the flow rebuilt the same chip a third time.

Verdict
-------

Run E took 1 h 26 min to GDS, with CI running on 4 threads beside it for the first half hour, 23 min
of sign-off and 9 min of own checks. Its verdict::

    PASS  bench        17 of 17 items passed, 81 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  lvs          24 of 24 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS photinia: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the record is compared, not written, and its 18 figures lie within 2% of
``runs/signoff.csv`` (run C's). Two notes of the release run are open items of the README: the
equivalence check rests 29 of 19,221 compare points (bits of ``autocorrelation.sq0``) on 20,000
random cycles, and::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

``signoff/pending`` is empty.

Figures
-------

The figures equal run C's to the digits printed. Of the 115 figures in sign-off's report only the
bench's simulation time differs (23.6 s for twelve runs against 20.3 s for eleven):

=============================== =========================================================
Figure                          Run E
=============================== =========================================================
Setup slack, func and bist      +0.449 / +3.422 / +4.763 ns (slow / typical / fast)
Setup slack, shift              +1.714 / +5.143 / +6.884 ns
Hold slack, every mode          +0.279 / +0.166 / +0.072 ns
DRC, routing, antenna           0 markers, 0 violations, 0 nets
LVS                             24 of 24 items
IR drop                         VDD 0.277%, VSS 0.282% (3.38 mV)
Power in the peak window        58.27 mW at typical
Utilization                     56.3%
Cells                           44,956 in synthesis, 41,824 logic cells, 57,606 placed
Wire                            4,349,904 um, 398,527 vias
Coverage                        99.7% of lines, 99.2% of branches
Mutants                         28 of 30 (93%), 18 of 20 in control logic (90%)
=============================== =========================================================

Own checks on run E's files::

    PASS utilization 56.3% (target 56%, allowed 55% to 57%)
    PASS supply current density: worst 0.271 of the LEF DC limit, allowed 0.4
    PASS clock trunk current: worst 0.049 of the LEF DC limit, allowed 0.4
    PASS clock insertion at slow_1p08V_125C: adc capture within the window, hold margin 0.368 ns, setup margin 4.163 ns
    PASS clock insertion at typ_1p20V_25C: adc capture within the window, hold margin 0.563 ns, setup margin 4.581 ns
    PASS clock insertion at fast_1p32V_m40C: adc capture within the window, hold margin 0.695 ns, setup margin 4.822 ns
    PASS scan shift: 3 chains of 2550/2550/445 flip-flops, 9947 bits through unchanged
    PASS memory BIST: pin and host starts pass with fail_id 15, a stuck bit on port 9 is reported as 9
    PASS four-state: no control output unknown after reset on the RTL and netlist
    PASS reset-domains: all 5100 core_clk registers cleared or set only by rst_n, test_mode,
        core.test_control.core_reset and reset synchronizers on those, but for the 22 of the ADC FIFO
    PASS supply labels: 20 labels, one on the bond pad terminal of each of 20 supply pads
        (6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS)

Scan and BIST on the final netlist
----------------------------------

``make own-scan`` and ``make own-bist`` simulate the final netlist of run E (``scripts/own/scan_shift.py``
and ``bist_run.py``, Icarus Verilog with the kit's cell models):

========================== ===================================================================
Simulation                 Result
========================== ===================================================================
Scan chains                3 chains of 2,550, 2,550 and 445 flip-flops, 9,947 bits shifted in
                           and out unchanged
BIST by the pin            pass, BIST_FAIL_ID 15 (no failing port)
BIST by the host (CTRL)    pass, BIST_FAIL_ID 15
BIST with a stuck bit      a stuck data bit put on SRAM port 9 is reported as BIST_FAIL_ID 9
========================== ===================================================================

Supply and clock trunk currents
-------------------------------

``power_and_clock_trunks.rst`` gives the peak window, the drop on VDD and VSS and where it lies, the
current density of each class of the grid at 1.25 times the peak, and the clock trunk table, all from
run E's files.

Hand-off views
--------------

``make handoff`` wrote the views from run E's ``6_final.odb`` and merged GDS, one OpenROAD session a
corner, and ``make handoff-read`` read them back::

    PASS handoff GDS: present, with a GDSII header
    PASS handoff LEF: macro photinia 2696 x 2696 um, 48 signal and 4 supply pins, 68 TopMetal2 shapes
    PASS handoff Liberty slow: 1.08 V 125 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff Liberty typ: 1.2 V 25 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff Liberty fast: 1.32 V -40 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff SPEF slow: 57489 nets, 838.6 pF, 1.1200 of typical, 57489 nets with a load
    PASS handoff SPEF typ: 57489 nets, 748.7 pF, 57489 nets with a load
    PASS handoff SPEF fast: 57489 nets, 658.9 pF, 0.8800 of typical, 57489 nets with a load
    PASS handoff SDC func: 3 clocks, worst slack setup 0.449 ns, hold 0.279 ns with the slow SPEF
    PASS handoff SDC bist: 3 clocks, worst slack setup 0.449 ns, hold 0.279 ns with the slow SPEF
    PASS handoff SDC shift: 3 clocks, worst slack setup 1.714 ns, hold 0.279 ns with the slow SPEF
    PASS handoff views: 11 checks in build/handoff (57 s)

The SDC sessions time the slow corner only, so the fast-corner hold of +0.072 ns is sign-off's figure
and was not read from the views.

The checks are described under Hand-off views in ``doc/own_checks.rst``. Rehearsing them on run C's and
run D's databases found two faults in the views, both fixed in ``flow/handoff.tcl`` before commit
ed83821:

* The Liberty views counted the board driver's delay (an ``sg13g2_buf_4`` into the pad, 0.30 ns at
  slow) into every arc, the clock insertion and clock to output included. The inputs now keep the
  driver's edge but not its delay. The largest insertion of ``core_clk`` at slow fell from 3.001 to 2.718 ns
  (rising edge), and clock to output by about as much.
* The SPEF files had no ``*D_NET`` for the 48 signal port nets, which reach their pads through the
  bond pads and have no wire. They now carry empty ``*D_NET``\ s, so every loaded net is annotated.

Not run
-------

* The kit's extra DRC rules, which sign-off leaves out at this size (see Whole sign-off runs on the
  2696 um die with the ECO for the fill rules among them, checked by a separate script on run C).
* Gate-level simulation at the slow or fast corner with SDF. Sign-off's ``gatesim`` runs the bench on
  the netlist with unit delays.
* The four directed cases listed as open in the README.
