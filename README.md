# Photinia-RSP Release 1.1

Photinia-RSP is the range processor of a staggered-PRT X-band weather radar, built as a packaged chip
in IHP SG13G2 at a 120 MHz core clock. It takes 14-bit ADC samples at 100 MS/s, forms 256 range gates
of 150 m as 16-bit I/Q for every pulse, holds a dwell of 16 pulses in a double-buffered range-gate
buffer, removes ground clutter from each gate with an iterative 40-point frequency-domain filter, and
sends power, clutter ratio, spectrum width and unfolded velocity for every gate to a host over a
byte-wide valid/ready link. The chip is one flat level, `photinia`, with 68 pads, nine SRAMs (eight
512x64 for the buffer and one 256x32 for the single clutter-filter lane) and about 42,000 logic cells.

Two builds come from this repository. `photinia` is release 1.0. `photinia-compact` is the derivative
of release 1.1: the same chip, pads and function, with one 2048x64 SRAM for each bank of the range-gate
buffer instead of four 512x64, and a die of 2560 um instead of 2696 um (9.8% less area). Its buffer
SRAM is read in two cycles, and its memory BIST tests the two buffer SRAMs interleaved
(`doc/spec.rst`, derivative section).

![Layout](runs/layout.png)

![Layout of photinia-compact](runs/compact_layout.png)

**Status: Release 1.1, both builds signed off.** The release run, run G, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit bd857e5, built and signed off both builds side by
side (the base on 8 threads, the derivative on 6). It gave `SIGNOFF PASS photinia: 30 passed` and `SIGNOFF PASS photinia-compact: 30 passed` under the release
bars, and every own check passed on each build's files. The base rebuilt release 1.0's chip:
every figure of its sign-off report named in release 1.0's table equals run E's, and its
netlist and DEF are identical, byte for byte, to those of a rebuild of run E's commit ed83821 on 8
threads. The hand-off views that `make handoff VARIANT=compact` wrote from the derivative's routed
database passed `make handoff-read VARIANT=compact` (11 of 11 checks). The record is `runs/release_1_1.rst`. The
release commit adds only this README, run records and documents to bd857e5. See "Closed and open".

**Release 1.2 in progress (not released).** The derivative is being made ready for masks: its own ID
(0x52535011, build 1, metal revision from tie cells), 86 spare clusters, each spare cell with a tie of
its own, 1,140 pF of decap placed before detailed routing, and the kit's whole DRC deck from a
stand-alone configuration (`make drc-extra`). Its latest whole run, run J (`runs/compact_tapeout_third.rst`,
one clean run of commit 3ded315, `make signoff VARIANT=compact THREADS=6 SIGNOFF_FLAGS=--record`), gave
`SIGNOFF PASS photinia-compact: 29 passed` with setup +0.364 ns at slow and hold +0.058 ns at fast;
its figures are recorded in `runs/signoff.csv`. Run I's misses (11 ps of setup, 0.6 ps of hold, three
long-wire buffers over 300 fF) are fixed by a last ECO round timed on the final route
(`flow/final_eco.tcl`). Release 1.2 itself, the release run of both builds at one commit, has not been
made; a rebuild of the base from adcf04b gave run E's netlist and DEF byte for byte.
The tables below are still release 1.0's and 1.1's; the commit that rebuilds release 1.1's chip is
bd857e5. For the base, the flow configuration is as at release 1.1; of its inputs only `rtl/cfg_regs.v` (a
declaration merge) and the bench list changed.

**Core ring spacing, both builds (not released).** Since commit eb5819d the core ring's two nets are
5 um apart on TopMetal2 (3 um on TopMetal1), as the kit's recommended rule TM2.bR asks beside
TopMetal2 lines wider than 5.0 um over a run of more than 50 um; they had been 3 um apart on both
layers, and sign-off's DRC did not mark it (see Known issues). Run K, one clean `make signoff
SIGNOFF_FLAGS=--record` of eb5819d (`runs/ring_spacing.rst`), gave `SIGNOFF PASS photinia: 29 passed`
and `SIGNOFF PASS photinia-compact: 29 passed`, every own check passed on each build's files, and
every figure it records equals run E's (base) and run J's (derivative). The own check `make
own-wide-spacing` (commit bc88ffb) measures the kit's spacing rules beside wide lines (M1.e, M1.f, Mn.e,
Mn.f, TM2.bR) without the shielding that hides such gaps from the kit's deck, and passes on both of run
K's GDS files. No release has been made from these commits.

Release 1.0 was signed off by run E of commit ed83821 (`runs/release_1_0.rst`); its table below is
that run's.

RTL freeze: release 1.0's RTL under `rtl/` is frozen at commit 6d4f471, and the derivative's own files
under `rtl/compact/` at commit e1d36e4. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and results

### Release 1.0, `photinia`

Figures come from the release run, run E of `runs/release_1_0.rst`, and equal those of run C
(`runs/signoff_fifth.rst`, commit c9ae907) to the digits printed. The flow rebuilt the same chip in
runs C, D and E, whose netlists and DEFs are equal.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV | setup WNS +0.449 ns slow, +3.422 typical, +4.763 fast in func and bist, TNS 0 | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.279 ns slow, +0.166 typical, +0.072 ns fast | sign-off slack |
| Scan shift | >= 0 | setup +1.714 ns at slow, hold as above | sign-off slack, mode shift |
| ADC inputs (valid 1.0 to 4.5 ns after adc_clk) | >= 0 | setup +4.015 ns, hold +0.507 ns at slow (adc_data); adc_sync +4.644 / +0.514 | sign-off slack |
| Gate time at four passes | <= 5,000 cycles | 4,218 (chip, workload run) | bench, `FIGURE gate_cycles` |
| Dwell budget | 5,625 cycles a gate | one lane keeps up with 25% to spare | bench, review L-rows |
| ADC capture clock insertion | inside the bounds of the ADC window (hold bound 1.393 ns at slow) | 1.025 ns slow, 0.655 typical, 0.436 fast | `make own-clock-insertion` |
| Clock edges | <= 150 ps at typical | 62.3 ps worst clock pin | sign-off clocks |
| Utilization | 56% (55% to 57%) | 56.3% on the 2696 um die (`doc/floorplan.rst`) | `make own-utilization` |
| Die area | <= 7,268,416 um2 | 7,268,416 um2 (2696 um square) | sign-off goals |
| Cells | about 32,000 planned, ceiling 1.5 times | 44,956 cells in synthesis, 41,824 without buffers and ties | sign-off size |
| SRAMs | 10 planned | 9 (LANES set to 1 by the plan's sizing rule) | `runs/first_synthesis.rst` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Routing rules | clean | 0 markers | sign-off routing |
| Antenna | clean | 0 nets | sign-off antenna |
| DRC | clean | 0 markers (591 rules and density; the centre window at 29.05% Metal2); the core ring breaks the recommended rule TM2.bR twice, which sign-off's deck does not mark (Known issues) | sign-off drc |
| LVS | clean | 24 of 24 items pass, pads and SRAMs included | sign-off lvs |
| IR drop | <= 1.6% per rail at the peak | VDD 0.277% (3.33 mV), VSS 0.282% (3.38 mV) | sign-off ir |
| Power in the peak window | (reported) | 58.27 mW at typical | sign-off power |
| Supply current density | <= 0.4 of the LEF DC limit | 0.271 (VSS Metal1 rail) | `make own-supply-current` |
| Clock trunk current | <= 0.4 of the LEF DC limit | 0.049 | `make own-clock-trunk` |
| Testbench | at most 12 runs, under 40 s | 12 of 12 pass | sign-off bench |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30 (93%), 18 of 20 (90%) | sign-off mutants |
| Gate-level simulation, equivalence, RTL match | pass | pass (gatesim 24 of 24, equiv, rtl) | sign-off |
| Scan shift on the final netlist | every chain | 3 chains of 2,550, 2,550 and 445 flip-flops, 9,947 bits shifted through unchanged | `make own-scan` |
| BIST on the final netlist | pass, fault reported | pass by pin and by host (BIST_FAIL_ID 15); a stuck bit put on SRAM port 9 is reported as 9 | `make own-bist` |
| No unknown control output after reset | none | pass on RTL and netlist | `make own-four-state` |
| Supply labels on bonded pad terminals only | each supply pad's bond pad, nothing else | 20 labels (6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS), each on its own pad's bond pad | `make own-supply-labels` on run E's GDS |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC that an integrator can read | 11 of 11 reading checks pass (LEF pins on the bond pads, Liberty arcs by port, every loaded net in the SPEF, each SDC clean with no negative slack) | `make handoff-read` on run E's views |
| Only the chip reset asynchronous in core_clk | all registers | pass (the ADC FIFO's 22 by rule) | `make own-reset-domains` |

### Release 1.1, `photinia-compact`

Figures come from the release run, run G of commit bd857e5 (`runs/release_1_1.rst`). The targets are
release 1.0's; the die is the derivative's own target, sized from its routed cell area at 56%
(`doc/floorplan.rst`, derivative section).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV; at least +0.2 ns at slow for this build | setup WNS +0.740 ns slow, +3.551 typical, +4.770 fast in func and bist, TNS 0 | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.204 ns slow, +0.108 typical, +0.041 ns fast | sign-off slack |
| Scan shift | >= 0 | setup +2.705 ns at slow, hold as above | sign-off slack, mode shift |
| ADC inputs (valid 1.0 to 4.5 ns after adc_clk) | >= 0 | setup +4.029 ns, hold +0.468 ns at slow (adc_data); adc_sync +4.617 / +0.520 | sign-off slack |
| Buffer read path (two cycles, macro clock to DOUT register) | >= 0 | +5.970 ns bank 0, +6.344 ns bank 1 routed (flow extraction, no derate); +5.820 / +6.249 after the tree (`runs/compact_first.rst`) | `make report-buffer VARIANT=compact` on the routed database |
| Gate time at four passes | <= 5,000 cycles | 4,218 (chip, workload run) | bench, `FIGURE gate_cycles` |
| BIST | within the bench's bound of 50,688 cycles | 46,117 cycles (46,080 planned) | bench runs `bist`, `bist_offsets` |
| ADC capture clock insertion | inside the bounds of the ADC window | 1.072 ns slow (hold bound 1.395 ns), 0.677 typical, 0.444 fast | `make own-clock-insertion VARIANT=compact` |
| Clock edges | <= 150 ps at typical | 71.8 ps worst clock pin | sign-off clocks |
| Utilization | 56% (55% to 57%) | 56.0% on the 2560 um die | `make own-utilization VARIANT=compact` |
| Die area | <= 7,268,416 um2; smaller than release 1.0 | 6,553,600 um2 (2560 um square), 9.8% less | sign-off goals |
| Cells | about 32,000 planned, ceiling 1.5 times | 44,095 cells in synthesis, 40,979 without buffers and ties | sign-off size |
| SRAMs | 10 planned | 3 (two 2048x64 for the buffer, one 256x32 for the lane) | `doc/floorplan.rst` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Routing rules | clean | 0 markers | sign-off routing |
| Antenna | clean | 0 nets | sign-off antenna |
| DRC | clean | 0 markers (591 rules and density); the core ring breaks the recommended rule TM2.bR twice, which sign-off's deck does not mark (Known issues) | sign-off drc |
| LVS | clean | 24 of 24 items pass, pads and SRAMs included | sign-off lvs |
| IR drop | <= 1.6% per rail at the peak | VDD 0.280% (3.36 mV), VSS 0.207% (2.48 mV) | sign-off ir |
| Power in the peak window | (reported) | 49.24 mW at typical | sign-off power |
| Supply current density | <= 0.4 of the LEF DC limit | 0.253 | `make own-supply-current VARIANT=compact` |
| Clock trunk current | <= 0.4 of the LEF DC limit | 0.067 | `make own-clock-trunk VARIANT=compact` |
| Testbench | at most 12 runs, under 40 s | 12 of 12 pass, 37.2 s | sign-off bench |
| Coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30 (93%), 18 of 20 (90%) | sign-off mutants |
| Gate-level simulation, equivalence, RTL match | pass | pass (gatesim 24 of 24, equiv, rtl) | sign-off |
| Scan shift on the final netlist | every chain | 3 chains of 2,408, 2,408 and 445 flip-flops, 9,379 bits shifted through unchanged | `make own-scan VARIANT=compact` |
| BIST on the final netlist | pass, fault reported by its id | pass by pin and by host (BIST_FAIL_ID 15); a stuck bit put on bank 1's SRAM is reported as 1 | `make own-bist VARIANT=compact` |
| No unknown control output after reset | none | pass on RTL and netlist | `make own-four-state VARIANT=compact` |
| Supply labels on bonded pad terminals only | each supply pad's bond pad, nothing else | 20 labels (6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS), each on its own pad's bond pad | `make own-supply-labels VARIANT=compact` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC that an integrator can read | 11 of 11 reading checks pass (LEF pins on the bond pads of the 2560 um die, Liberty arcs by port, every loaded net in the SPEF, each SDC clean with no negative slack) | `make handoff-read VARIANT=compact` on run G's views |
| Only the chip reset asynchronous in core_clk | all registers | pass (4,816 registers; the ADC FIFO's 22 by rule) | `make own-reset-domains VARIANT=compact` |

`runs/compact_area.rst` sets the derivative's macro and cell areas by class, core, die, wire, power and
slack beside release 1.0's.

## Known issues

- `photinia:drc:rule/TM2.bR` and `photinia-compact:drc:rule/TM2.bR`, two each, in the GDS files of
  release 1.0 (run E, commit ed83821), of release 1.1 (run G, commit bd857e5, both builds) and of
  every run before commit eb5819d: the core ring's TopMetal2 sides have 3 um between VDD and VSS, 12
  um wide each, along 2,011.68 um on the base and 1,875.84 um on the derivative, where TM2.bR asks
  for 5.0 um. The gaps are centred at (1347.84, 343.38) and (1347.84, 2351.76) on the base and at
  (1279.92, 343.38) and (1279.92, 2219.46) on the derivative. Sign-off's DRC runs the kit's deck with
  its recommended rules on, and the deck's shielded measurement does not mark a gap between two wide
  lines. Those releases' GDS files were not rebuilt here; `make own-wide-spacing` finds the south gap
  of each build at the place above on a copy of run K's GDS with the old gap put back
  (`runs/ring_spacing.rst`); the north places follow from the core's height and the ring's offsets. Fixed from commit eb5819d on (run K); no release carries the fix yet.

## Closed and open

Nothing stands in `signoff/pending` for either build; the items listed as open are not sign-off
misses.

### Release 1.0, `photinia`

Closed:

- Specification, interface, review tables (plan R1 to R12, the specification, the lane count and the
  second plan review with the review of its answers), reference model and the full RTL at one lane.
- The rx and proc resets are synchronous clears inside core_clk, and the NCO runs on across syncs
  (NCO_MODE.RESTART for transmitters that restart their IF); both are tested by directed cases.
- The testbench passes all twelve runs, with coverage and mutants above their bars; gate-level
  simulation, equivalence and the RTL match pass on the final netlist.
- `make signoff` builds the chip from a clean checkout to a merged GDS with seal ring and fill, with
  the ECO stage, and runs every check in all three modes at the slow, typical and fast corners, then
  the own checks. The release run E of commit ed83821 gave SIGNOFF PASS under the release bars, as
  run C of commit c9ae907 did before it, with setup, hold, slew, load, routing,
  antenna, DRC, LVS, IR drop, power, clocks, crossings, constraints and exceptions all passing. The
  worst setup paths are logic depth inside the estimator; the lane to buffer SRAM enable path, which
  missed by 0.905 ns before the ECO existed, has +0.589 ns.
- The metal fill lifts the centre window to 29.05% Metal2 and 28.65% Metal3 without taking Metal4 over
  its 60% global maximum (`doc/floorplan.rst`).
- The reset synchronizers' exceptions cover only releases from other clocks; releases on a
  synchronizer's own clock are timed (removal +0.402 ns at fast), and every startpoint is listed in
  `doc/constraints.rst`.
- The ADC capture clock is judged against bounds derived from the ADC window (`doc/own_checks.rst`).
- Release 1.0: the release run, the hand-off views built from it and read back by `make handoff-read`,
  the supply label check on its GDS, the per-rail drop and current density and the clock trunk
  currents from its files (`runs/power_and_clock_trunks.rst`), and the scan and BIST simulations of
  its final netlist (`runs/release_1_0.rst`).
- BIST started by the pin from 200 ns and 450 ns after the sync that ends pulse 15 drops and accepts
  that dwell, counting it once either way (bench run `bist_offsets`).
- CI (`make ci`) passes in a clean checkout with an empty HOME.
- After the release, two directed checks joined existing bench runs: a dwell completing and accepted
  while the link is shut and the previous dwell's packets wait (`backpressure`), and the receiver
  registers written while RX_RESET is held, read back and taken by the first dwell after it
  (`registers`). Each was seen to fail on a fault planted in a scratch copy of the RTL. At that
  commit `signoff run --only lock,design,bench,coverage,mutants` passed (coverage and mutants
  unchanged, bench 25.7 s) and `--only gatesim` passed 24 of 24 on the release run's netlists. The
  release commit itself does not contain them.

Open:

- The clutter filter's passes 2 to 4 only repeat pass 1 to within rounding, and weather at 0.4 and 0.8
  of the unfolded Nyquist is removed with the clutter (design review S1, S2): the requirements define
  the filter that way and a change needs the customer's agreement.
- Two cases have no directed test (`doc/verification.rst`, Not covered and Resets one at a time): a
  sync in the first ADC cycles after `rst_n`, before and as STATUS.RX_ACTIVE rises (within eight
  `adc_clk` plus eight `core_clk` cycles, `doc/interface.rst`), and a register write in the exact copy
  cycle. The bench has its twelve runs, the most allowed, so they must join existing runs. Acceptance
  of a dwell on a stalled link is tested only behind a previous dwell of two gates, which the reader
  has loaded whole, not behind a longer one, where the chip to host FIFO's depth (`doc/interface.rst`)
  decides the outcome.
- The BIST sweep across the pulse-15 window has two points in the bench, since each BIST takes
  0.39 ms. A 20-point sweep from -100 to +850 ns in a scratch copy of the bench was run once and not
  kept.
- Three surviving mutants are argued equivalent and one is killed only by a unit testbench
  (`doc/verification.rst`).
- Sign-off's equivalence check rests 29 of 19,221 compare points (bits of `autocorrelation.sq0`) on
  20,000 random cycles rather than a proof, and the kit's extra DRC rules are not run on a design of
  this size (the release run notes it); a separate script checked the fill rules among them on run C
  (`runs/signoff_fifth.rst`).
- The hand-off Liberty views leave out the 5% on-chip variation derate, and the test modes' arcs
  (`doc/integration.rst`).

### Release 1.1, `photinia-compact`

Closed:

- The derivative's own files: its buffer controller, SRAM wrapper and BIST under `rtl/compact/`, its
  file list `design_compact.json`, flow configuration, macro placement, grid and sign-off
  configuration `signoff/photinia_compact.toml` with the locked limits. Release 1.0's module files,
  constraints and flow scripts are unchanged (`doc/floorplan.rst` lists what the builds share).
- The two-cycle access rule of the 2048x64 (review D1) is stated in `doc/spec.rst`, asserted in the
  wrapper, and the unit bench `tests/unit/run_rgb_compact.sh` shows the assertion firing on five
  illegal accesses and quiet through fills, more than 200 bank swaps, gate reads and a BIST. The read
  path's two cycles are a multicycle path of func and bist with that rule as its reason
  (`doc/constraints.rst`).
- March C- on the two buffer SRAMs interleaved (review D2): 46,117 cycles with the working store in the
  locked bench, each macro with its own compare and fail id (0 and 1, `doc/interface.rst`), and a stuck
  bit put on bank 1's SRAM in the final netlist reported as 1 by `make own-bist VARIANT=compact`.
- The floorplan was judged at placement and after the tree (review D3): the read path from the macro's
  clock pin to its DOUT registers, the five worst paths and the congestion map are in
  `runs/compact_first.rst`. The die was sized once from the tree's cell area and fixed at 2560 um.
- Rows are filled after the post-route ECO, with no decap (review D4).
- The locked testbench runs unchanged on the derivative: twelve of twelve, with coverage and mutants
  above their bars. Its figures are recorded under their own name in `runs/signoff.csv`.
- Release 1.1's run G signed off both builds from one clean checkout (review D5), with every own check
  on each, and the derivative's hand-off views read back.
- CI runs sign-off's lock, design and bench checks of the derivative and its flow through global
  placement beside the base's checks.

Open:

- The locked testbench is compiled without assertions, so the wrapper's access rule is checked only in
  the unit bench, not in the twelve chip runs or at gate level.
- The BIST compare treats an unknown read word as a pass, in the derivative as in release 1.0 (design
  review, derivative RTL review); it matters in simulation only, and is not changed.
- `rtl/compact/photinia_core.v` repeats release 1.0's core but for the buffer and BIST instances, so a
  later change to the core must be made in both files.
- Sign-off's equivalence check rests 30 of 16,714 compare points on 20,000 random cycles rather than a proof,
  and the kit's extra DRC rules are not run on a design of this size, as for release 1.0. No separate
  fill-rule script was run on the derivative.
- The hand-off Liberty views leave out the 5% on-chip variation derate and the test modes' arcs, as
  release 1.0's do.
- CI with the derivative's checks took 42.5 minutes on 4 threads alone, a little over the 40 minutes
  aimed at (see Building and testing); where its time goes was not measured.
- The cases that have no directed test in release 1.0, and its two-point BIST sweep across the
  pulse-15 window, are open for the derivative too: it runs the same locked bench.

### Release 1.2 work, `photinia-compact`

Closed (runs H, I and J, CI at 3ded315):

- ID register fields defined (`doc/interface.rst`); the derivative reads 0x52535011. Its four revision
  bits come from tie cells kept dont_touch from the floorplan on and placed in pairs with a tie of the
  other value (`doc/floorplan.rst`). The chip bench and `make own-bist` take the expected ID from the
  build; only the bench's `CHIP_ID` line changed, now read from `tb/photinia_build_{base,compact}.sv`.
- 86 spare clusters, each cell with a tie-low of its own beside it; the reset domain, floorplan and CI
  setup checks list them apart, and fail on a tied-clock flop outside them and on a spare output that
  drives anything (`make own-bad`). In run I every logic cell is within 190.8 um (Manhattan) of a
  spare of each type, and every own check passed.
- 1,140 pF of decap at typical (1,088 pF at slow and 125 C), placed after global routing with 4 free
  sites kept at each gap's end.
- The kit's whole DRC deck: no marker on the GDS of runs H and I nor on release 1.0's (its shielded
  TM2.bR does not mark the core ring's 3 um gap that both have; see Known issues).
- Run H's misses fixed at their causes: five spare tie nets that the extraction read in two parts
  (one tie for 21 inputs, routed with four-way wire junctions) and a Metal5 short that the router
  left after the ECO (a guide confined to the routing-cell row of an SRAM's edge strap; the new stage
  `flow/route_repair.tcl` grows the guides of the nets of leftover violations and routes them again,
  shown on run H's database). In run I parasitics, routing and LVS passed.
- Run I's misses fixed at their cause: `flow/final_eco.tcl`, before the fillers, extracts the final
  route as sign-off does (capacitance times 1.12 at slow and 0.88 at fast), repairs capacitance,
  slew, setup (0.3 ns margin) and hold (0.05 ns), legalizes only new and resized cells and routes
  again only the nets whose pins changed or moved, until setup is at least 0.25 ns, hold 0.02 ns and
  no pin is over a Liberty limit. Run J (commit 3ded315): one round, four cells, 16 nets; SIGNOFF
  PASS with 29 passed, setup +0.364 ns (slow, func and bist), hold +0.058 ns (fast), 48.60 mW, IR
  drop 0.240%, utilization 56.4%, and every own check passed.
- CI passed in 24.0 minutes on 4 threads at 3ded315 (26.6 at a8759a2), under the 40 aimed at.

Open:

- The release run of both builds at one commit, the extra-rule DRC of both release GDS files, the
  hand-off views from the release run and release 1.2's own column of `runs/compact_area.rst` are not
  made (run I's column is there). The hand-off views of run J's routed design (the same DEF, made in a
  replay of the stage on run I's route) passed `make handoff-read VARIANT=compact`; the extra-rule
  DRC of run J's GDS was stopped unfinished and has no result.
- Review findings R2, R3, R5 to R11 (`doc/design_review.rst`): spare flip-flop not a scan flop,
  clock leaves full near spares, decap matched to hot units by name only, no ECO fallback, idle
  clusters, no antenna diode in a cluster, decap oxide life not quantified.

### Core ring spacing, both builds

Closed (run K, CI at bc88ffb):

- The core ring keeps 5 um between its nets on TopMetal2 in both grids (`flow/pdn.tcl`,
  `flow/pdn_compact.tcl`), so TM2.bR holds; the supply feed points of the drop analysis are unchanged.
  Run K signed off both builds (29 passed each) with every own check passed and every recorded figure
  unchanged.
- `make own-wide-spacing` (`scripts/own/wide_spacing.py`, in `make own-checks`) measures M1.e, M1.f,
  M2.e to M5.e, M2.f to M5.f and TM2.bR without shielding, with the kit's values. It passes on both of
  run K's GDS files, fails on its bad case in `make own-bad` (two TopMetal2 lines 12 um wide 3 um apart,
  and two Metal2 gaps of 0.22 um beside 0.5 um lines), and finds the old gap on a copy of run K's GDS.
- The kit's whole deck (`make drc-extra`, 863 rules) gives no marker on either of run K's GDS files.
- CI passed at bc88ffb in 19.0 minutes and at 7bc7dfe in 22.2 minutes, on 4 threads each.

Open:

- The fix is in no release: the GDS files of releases 1.0 and 1.1 keep the gaps (Known issues).
- The own check covers the kit's eleven wide-line spacing rules only. A search of the deck's rule
  files for layers opened by a half width found these eleven and the slit density rule Slt.i, which
  measures no space; the deck's other two-layer spacing checks, between layers not derived from each
  other, were not examined for gaps that shielding could hide.

## Documents

| Page | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function bit-exact where the testbench compares, memories, clocks, resets, unit interfaces |
| [doc/interface.rst](doc/interface.rst) | ports and timing, host packets, registers, resets, outcomes where requests meet |
| [doc/floorplan.rst](doc/floorplan.rst) | die, pad ring, macro placement, power grid, clocking as built |
| [doc/constraints.rst](doc/constraints.rst) | clocks, port budgets and every timing exception with its reason |
| [doc/integration.rst](doc/integration.rst) | notes for package, board and host software |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs and the case files |
| [doc/model.rst](doc/model.rst) | the reference model and the case generator |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks of targets that sign-off does not measure |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |

## Building and testing

The test command, which `.ci/run` runs, is

    make ci

It took 33 minutes on 4 threads from an empty build folder with an empty HOME, beside a routing run on
6 threads (`.ci/run` in a clean checkout of commit 5e1719f, all steps passed, the hand-off bad cases
of `make own-bad` included); at commit 3ba1cbc, whose code is the release run's, it passed in 42.5 minutes on 4 threads
with the derivative's flow on 4 more and nothing else running, a little over the 40 minutes
aimed at, and at bd857e5 in 51 minutes on 3 threads beside an 8-thread flow run
(`runs/release_1_1.rst`). It runs the reference model's self-test, the unit
testbenches (release 1.0's and the derivative's), the own checks on their bad inputs (`make
own-bad`), `signoff run signoff/photinia.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), `signoff run --early` on the placed
database, the floorplan and scan check, `signoff run signoff/photinia_compact.toml --only
lock,design,bench`, and the derivative's flow through global placement with its checks, which runs on
4 threads of its own in the background from the start.

`VARIANT=base` (the default) or `VARIANT=compact` picks the build for every target below; the
derivative builds under `build/compact`. Targets: `make synth floorplan place cts route gds` build the
chip stage by stage under `build/flow` (`build/compact/flow`), `make signoff` without `VARIANT`
rebuilds both builds from a clean checkout side by side, the base on 8 threads and the derivative on
6, and runs each one's whole sign-off and then its own checks on its files (`SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` judges by the release bars); with
`VARIANT` it builds and signs off that one. `make own-checks` runs the own checks alone, `make
handoff` writes the hand-off views, `make handoff-read` reads them back, and `make report-buffer` and
`make report-congestion` report the derivative's read path and the congestion map of `REPORT_DB`.
`build/` is never committed.

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT`.
