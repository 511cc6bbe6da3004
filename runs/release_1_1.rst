Release 1.1
===========

The release run, run G, is one ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
bd857e5, in a worktree of its own with ``build`` linked to an empty folder under ``/var/cache``.
Without ``VARIANT`` the target builds and signs off both builds side by side: release 1.0's chip
``photinia`` on 8 threads under ``build/flow`` and the derivative ``photinia-compact`` on 6 threads
under ``build/compact``, each followed by its own checks on its own files. With ``--release`` each
sign-off is the command's release run, so each chip was built once and judged once. ``make handoff
VARIANT=compact`` and ``make handoff-read VARIANT=compact`` then ran on the derivative's routed
database. The commit that lands the release adds only this record, the README, the run table and
documents that ``make signoff`` does not read.

Commit bd857e5 differs from the commit of the derivative's first whole run (0b80f15,
``compact_first.rst``) in the Makefile's ``gds`` target, which now writes the derivative's
constraints before it runs (a first release attempt at 7be2a2b stopped at synthesis without them,
since ``make signoff`` cleans them away), and in run records and documents.

Verdict
-------

Run G started at 23:27 and ended at 02:22, 2 h 55 min in all. The derivative reached its GDS in 1 h
55 min and the base in 2 h 07 min; their sign-offs took 36 and 33 min, and their own checks 11 and 15
min. The sign-off verdicts::

    == base
    PASS  bench        17 of 17 items passed, 105 s
    PASS  gatesim      24 of 24 items passed, 719 s
    PASS  lvs          24 of 24 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 2003 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS photinia: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == compact
    PASS  bench        17 of 17 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 945 s
    PASS  lvs          24 of 24 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 2185 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS photinia-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

(Only the last checks of each are shown; every check of both passed.) With ``--release`` the record
is compared, not written: the base's 18 figures against release 1.0's rows of ``runs/signoff.csv``
and the derivative's 19 against its own rows, from its first whole run. The bench's 524 s is wall
time while the base's flow ran beside it; its simulation time is 37.2 s, under the 40 s bar.

Both runs carry the notes that are open items of the README: the kit's extra DRC rules were not run
on a release of over 10,000 cells, and the equivalence of the RTL rests some compare points on 20,000
random cycles (29 of 19,221 for the base, 30 of 16,714 for the derivative, bits of
``autocorrelation.sq0`` in both). ``signoff/pending`` is empty.

Base: release 1.0 rebuilt
-------------------------

The base's figures in run G's report equal run E's (``release_1_0.rst``): setup +0.448963 ns,
hold +0.071791 ns, 891,808 um2 of cells, 56.3%, 4,349,904 um of wire and 398,527 vias, 58.27 mW,
IR drop 0.282% (3.383 mV), and every own check printed the same line as in run E.

Run E's own files did not survive a change of build machine, so its commit ed83821 was built again
through ``make final`` on 8 threads, as in run E, in a worktree of its own (02:00 to 03:49, beside the
end of run G and CI). Its ``6_final.v`` and ``6_final.def`` are identical to run G's base, byte for
byte, date lines included. The flow's stage table names the same database checksum for every stage
from synthesis to the routed and filled design but one: the global-route database ``5_1_grt.odb``
differs (``83062e85`` in run G, ``02e1955e`` in the rebuild), while the detailed route written from it
(``5_2_route``, ``250edd3a``) and everything after are the same. The difference was not traced further.
Runs C, D and E had already rebuilt the same netlist and DEF from their commits (``release_1_0.rst``),
so release 1.0's chip came out of the base build a fifth time.

Derivative: figures
-------------------

The derivative's figures equal those of its first whole run (``compact_first.rst``) to the digits
printed:

=============================== =========================================================
Figure                          Run G, photinia-compact
=============================== =========================================================
Setup slack, func and bist      +0.740 / +3.551 / +4.770 ns (slow / typical / fast)
Setup slack, shift              +2.705 / +5.800 / +7.356 ns
Hold slack, every mode          +0.204 / +0.108 / +0.041 ns
ADC inputs at slow              adc_data setup +4.029, hold +0.468 ns; adc_sync +4.617 / +0.520 ns
ADC inputs at fast              adc_data setup +4.770, hold +0.746 ns; adc_sync +4.986 / +0.763 ns
Clock pin slew, typical         71.8 ps worst
DRC, routing, antenna           0 markers, 0 violations, 0 nets
LVS                             24 of 24 items
IR drop                         0.280% (3.36 mV)
Power in the peak window        49.24 mW at typical (clock 19.55 mW)
Utilization                     56.0% (813,811 um2 of cells, 1,079,534 um2 of SRAM, core 3,379,933 um2)
Die                             2560 x 2560 um, 6,553,600 um2
Cells                           44,095 in synthesis, 40,979 logic cells, 52,389 placed, 5,261 registers
Wire                            3,062,572 um, 364,390 vias
Coverage                        99.4% of lines, 98.9% of branches
Mutants                         28 of 30 (93%), 18 of 20 in control logic (90%)
=============================== =========================================================

The worst setup path is in the moment calculator (``moments.log_of_r0`` to ``moments.log_out[4]``),
and the worst hold path is a fill write into bank 0's SRAM (``buffer.wr_data_bank[42]`` to
``A_DIN[42]``, +0.041 ns at fast).

``make report-buffer VARIANT=compact`` on run G's routed database (flow extraction, clocks
propagated, no derate) gave the two-cycle read path from the macro's clock pin to its DOUT register
+5.970 ns on bank 0 and +6.344 ns on bank 1, and the macro enable ``A_MEN`` +4.545 and +4.189 ns, the
same as on the first whole run's database.

Own checks on the derivative's files::

    PASS utilization 56.0% (target 56%, allowed 55% to 57%)
    PASS supply current density: worst 0.253 of the LEF DC limit, allowed 0.4
    PASS clock trunk current: worst 0.067 of the LEF DC limit, allowed 0.4
    PASS clock insertion at slow_1p08V_125C: adc capture within the window, hold margin 0.323 ns, setup margin 4.183 ns
    PASS clock insertion at typ_1p20V_25C: adc capture within the window, hold margin 0.543 ns, setup margin 4.594 ns
    PASS clock insertion at fast_1p32V_m40C: adc capture within the window, hold margin 0.687 ns, setup margin 4.831 ns
    PASS scan shift: 3 chains of 2408/2408/445 flip-flops, 9379 bits through unchanged
    PASS memory BIST: pin and host starts pass with fail_id 15, a stuck bit on port 1 is reported as 1
    PASS four-state: no control output unknown after reset on the RTL and netlist
    PASS reset-domains: all 4816 core_clk registers cleared or set only by rst_n, test_mode,
        core.test_control.core_reset and reset synchronizers on those, but for the 22 of the ADC FIFO
    PASS supply labels: 20 labels, one on the bond pad terminal of each of 20 supply pads
        (6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS)

``make own-bist VARIANT=compact`` put the stuck bit on ``A_DOUT[5]`` of bank 1's SRAM
(``core.buffer.g_bank[1].sram.macro``). On the final netlist BIST took 46,763 cycles from the pin
start and 46,206 from the host start, and the fault run ended with BIST_FAIL_ID 1.

The layout picture ``compact_layout.png``, made from run G's ``final_all.webp.png`` as before, is
identical to the one of the first whole run, pixel for pixel, and was kept.

Hand-off views of the derivative
--------------------------------

``make handoff VARIANT=compact`` wrote the views from run G's ``6_final.odb`` and merged GDS, one
OpenROAD session a corner, with the derivative's constraints (release 1.0's and the two-cycle read
path), and ``make handoff-read VARIANT=compact`` read them back::

    PASS handoff GDS: present, with a GDSII header
    PASS handoff LEF: macro photinia 2560 x 2560 um, 48 signal and 4 supply pins, 68 TopMetal2 shapes
    PASS handoff Liberty slow: 1.08 V 125 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff Liberty typ: 1.2 V 25 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff Liberty fast: 1.32 V -40 C, 52 pins (3 clock, 13 output, 25 setup and hold, 5 setup, 2 no arcs)
    PASS handoff SPEF slow: 52238 nets, 586.0 pF, 1.1200 of typical, 52238 nets with a load
    PASS handoff SPEF typ: 52238 nets, 523.2 pF, 52238 nets with a load
    PASS handoff SPEF fast: 52238 nets, 460.4 pF, 0.8800 of typical, 52238 nets with a load
    PASS handoff SDC func: 3 clocks, worst slack setup 0.740 ns, hold 0.204 ns with the slow SPEF
    PASS handoff SDC bist: 3 clocks, worst slack setup 0.740 ns, hold 0.204 ns with the slow SPEF
    PASS handoff SDC shift: 3 clocks, worst slack setup 2.705 ns, hold 0.205 ns with the slow SPEF
    PASS handoff views: 11 checks in build/compact/handoff (85 s)

The SDC sessions time the slow corner only, so the fast-corner hold of +0.041 ns is sign-off's figure
and was not read from the views. The views of the base were not written again in this run; release
1.0's are those of run E.

CI
--

``.ci/run`` in a clean checkout of commit bd857e5 with an empty HOME and ``THREADS=3`` passed every
step in 51 min 26 s, beside the 8-thread rebuild of commit ed83821 described above; the derivative's flow through
global placement ran in it on 4 threads of its own. The base's early sign-off, floorplan and scan
check passed on its placed database (53.4% before the tree), and ``signoff run
signoff/photinia_compact.toml --only lock,design,bench`` passed 3 of 3 with the bench in 43 s of
wall time.

The same in a clean checkout of commit 3ba1cbc (this record's first version, with bd857e5's code)
with ``THREADS=4`` and nothing else on the machine passed every step in 42 min 32 s, a little over
the 40 minutes that CI aims at. Which steps take the time was not measured.

Not run
-------

* The kit's extra DRC rules, on either build, which sign-off leaves out at this size. The separate
  fill-rule script that checked release 1.0's run C was not run on the derivative.
* Gate-level simulation at the slow or fast corner with SDF. Sign-off's ``gatesim`` runs the bench on
  the netlist with unit delays.
* The wrapper's access assertion in the chip bench: the locked bench is compiled without assertions,
  so the rule is checked in the unit bench only.
