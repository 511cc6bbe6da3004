# Photinia-RSP

Photinia-RSP is the range processor of a staggered-PRT X-band weather radar, built as a packaged chip
in IHP SG13G2 at a 120 MHz core clock. It takes 14-bit ADC samples at 100 MS/s, forms 256 range gates
of 150 m as 16-bit I/Q for every pulse, holds a dwell of 16 pulses in a double-buffered range-gate
buffer, removes ground clutter from each gate with an iterative 40-point frequency-domain filter, and
sends power, clutter ratio, spectrum width and unfolded velocity for every gate to a host over a
byte-wide valid/ready link. The chip is one flat level, `photinia`, with 68 pads, nine SRAMs (eight
512x64 for the buffer and one 256x32 for the single clutter-filter lane) and about 42,000 logic cells.

![Layout](runs/layout.png)

**Status: not signed off.** The whole sign-off has run from a clean checkout on the RTL frozen at
commit 6d4f471, and its misses are listed in `signoff/pending` and below. See "Closed and open".

RTL freeze: the RTL under `rtl/` is frozen at commit 6d4f471. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and results

Figures come from the last sign-off run (record `runs/signoff_fourth.rst`): the flow of commit adf1ab6
on the 2696 um die, whose route stage with the corrected ECO was run again from the global route of
the run before (`runs/signoff_third.rst`), then every sign-off check with `--record` and the own checks.
The last `make signoff` from a clean checkout of a single commit is that of 6ea7af7 on the 2672 um die
(`runs/signoff_second.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV | setup WNS +0.449 ns slow, +3.422 typical, +4.763 fast in func and bist, TNS 0 (the 2672 um run without ECO: -0.905 ns) | sign-off slack |
| Hold, every mode and corner | >= 0 | +0.279 ns slow, +0.166 typical, +0.072 ns fast | sign-off slack |
| Scan shift | >= 0 | setup +1.714 ns at slow, hold as above | sign-off slack, mode shift |
| Gate time at four passes | <= 5,000 cycles | 4,218 (chip, workload run) | bench, `FIGURE gate_cycles` |
| Dwell budget | 5,625 cycles a gate | one lane keeps up with 25% to spare | bench, review L-rows |
| ADC capture clock insertion | about 0.85 ns after the pad at slow | 1.035 ns slow (miss), 0.663 typical, 0.443 fast | `make own-clock-insertion` |
| Clock edges | <= 150 ps at typical | 62.3 ps worst clock pin; clock skew 0.821 ns (sign-off) | sign-off clocks, own insertion script |
| Utilization | 56% | 56.3% on the 2696 um die (`doc/floorplan.rst`) | `make own-utilization` |
| Cells | about 32,000 planned, ceiling 1.5 times | 44,956 cells in synthesis | sign-off size |
| SRAMs | 10 planned | 9 (LANES set to 1 by the plan's sizing rule) | `runs/first_synthesis.rst` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Routing rules | clean | 0 markers | sign-off routing |
| Antenna | clean | 0 nets | sign-off antenna |
| DRC | clean | 1 marker: M2Fil.h (centre window under 25% Metal2) | sign-off drc |
| LVS | clean | 24 of 24 items pass, pads and SRAMs included | sign-off lvs |
| IR drop | <= 1.6% per rail at the peak | VDD 0.277% (3.33 mV), VSS 0.282% (3.38 mV) | sign-off ir |
| Power in the peak window | (reported) | 58.27 mW at typical | sign-off power |
| Supply current density | <= 0.4 of the LEF DC limit | 0.271 (VSS Metal1 rail) | `make own-supply-current` |
| Clock trunk current | <= 0.4 of the LEF DC limit | 0.049 | `make own-clock-trunk` |
| Testbench | at most 12 runs, under 40 s | 11 of 11 pass, about 20 s | sign-off bench |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30 (93%), 18 of 20 (90%) | sign-off mutants |
| Gate-level simulation, equivalence, RTL match | pass | pass (gatesim 22 of 22, equiv, rtl) | sign-off |
| Scan shift on the final netlist | every chain | 3 chains (2,550, 2,550, 445) pass | `make own-scan` |
| BIST on the final netlist | pass, fault reported | pass by pin and host; a stuck bit reported | `make own-bist` on the previous run (same RTL) |
| No unknown control output after reset | none | pass on RTL and netlist | `make own-four-state` on the previous run (same RTL) |
| Only the chip reset asynchronous in core_clk | all registers | pass (the ADC FIFO's 22 by rule) | `make own-reset-domains` on the previous run (same RTL) |

## Closed and open

Closed:

- Specification, interface, review tables (plan R1 to R12, the specification, the lane count and the
  second plan review with the review of its answers), reference model and the full RTL at one lane.
- The rx and proc resets are synchronous clears inside core_clk, and the NCO runs on across syncs
  (NCO_MODE.RESTART for transmitters that restart their IF); both are tested by directed cases.
- The testbench passes all eleven runs, with coverage and mutants above their bars; gate-level
  simulation, equivalence and the RTL match pass on the final netlist.
- `make signoff` builds the chip from a clean checkout to a merged GDS with seal ring and fill and runs
  every check in all three modes at the slow, typical and fast corners, then the own checks.
- Setup and hold close at sign-off in every mode and corner after the ECO stage; slew, load, routing,
  antenna, LVS, IR drop, power, clocks, crossings, constraints and exceptions pass; the die of 2696 um
  gives 56.3%. The only sign-off miss is one Metal2 density window.
- CI (`make ci`) passes in a clean checkout with an empty HOME.

Open (each sign-off miss is in `signoff/pending` with its figure):

- The last run rebuilt only the route stage onward on the previous run's global route; a
  `make signoff` of commit adf1ab6 from a clean checkout has not been run.
- Metal2 density is under 25% in the centre 800 um window.
- The ADC capture registers are clocked 1.035 ns after the pad at the slow corner, against the target
  of about 0.85 ns; sign-off's hold check on `adc_data` passes.
- The false hold path into the reset synchronizers' reset pins (`constraints/crossings.sdc`) has a
  written reason but no proof or testbench assertion.
- The clutter filter's passes 2 to 4 only repeat pass 1 to within rounding, and weather at 0.4 and 0.8
  of the unfolded Nyquist is removed with the clutter (design review S1, S2): the requirements define
  the filter that way and a change needs the customer's agreement.
- Three surviving mutants are argued equivalent and one is killed only by a unit testbench
  (`doc/verification.rst`).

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

It took 24 minutes on 6 threads from an empty build folder with an empty HOME (`.ci/run` in a clean
checkout of commit 51eb9d4, all steps passed). It runs the reference model's self-test, the unit testbenches, `signoff run signoff/photinia.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it),
`signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make synth floorplan place cts route gds` build the chip stage by stage under
`build/flow`, `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off and
then the own checks on its files, `make own-checks` runs the own checks alone, and `make handoff` writes the
hand-off views. `build/` is never committed.

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT`.
