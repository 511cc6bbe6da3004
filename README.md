# Photinia-RSP

Photinia-RSP is the range processor of a staggered-PRT X-band weather radar, built as a packaged chip
in IHP SG13G2 at a 120 MHz core clock. It takes 14-bit ADC samples at 100 MS/s, forms 256 range gates
of 150 m as 16-bit I/Q for every pulse, holds a dwell of 16 pulses in a double-buffered range-gate
buffer, removes ground clutter from each gate with an iterative 40-point frequency-domain filter, and
sends power, clutter ratio, spectrum width and unfolded velocity for every gate to a host over a
byte-wide valid/ready link. The chip is one flat level, `photinia`, with 68 pads, nine SRAMs (eight
512x64 for the buffer and one 256x32 for the single clutter-filter lane) and about 42,000 logic cells.

![Layout](runs/layout.png)

**Status: not signed off.** The chip is routed and streamed to GDS, and the whole sign-off run is still to come. See "Closed and open" below.

## Targets and results

Figures come from commit 2a32f5f's RTL (LANES 1) in the first routed run (`runs/routed_first.rst`),
and for the bench, coverage and mutants from `signoff run --only lock,design,bench,coverage,mutants`
on commit ecbf702. No whole `signoff run` has been made on this layout yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV | func WNS -0.044 ns, TNS -0.10 ns at global route; -1.37 ns after detailed route (reset recovery) | routed run |
| Hold, slow and fast | >= 0 | +0.137 ns slow, -0.078 ns fast at global route | routed run |
| Scan shift, 25 MHz | >= 0 | +1.074 ns setup at global route | routed run |
| Gate time at four passes | <= 5,000 cycles | 4,218 (chip, workload run); 4,147 (lane alone) | bench, `FIGURE gate_cycles` |
| Dwell budget | 5,625 cycles a gate | one lane keeps up with 25% to spare | bench, review L-rows |
| ADC capture clock insertion | about 0.85 ns after the pad | 0.611 ns at slow | routed run |
| Utilization | 56% | 58.0% (routed); a die of 2,672 um would give 56% | `scripts/own/utilization.tcl` on the routed database |
| Cells | about 32,000 planned, ceiling 64,000 | 42,090 logic cells routed (41,164 synthesised) | `runs/first_synthesis.rst` |
| SRAMs | 10 planned | 9 (LANES set to 1 by the plan's sizing rule) | `runs/first_synthesis.rst` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (ports on the bond pads' TopMetal2, see pending) | sign-off routing |
| DRC, LVS | clean | router 0, deck 50 fill markers; LVS not run | sign-off layout and decks |
| IR drop | <= 1.6% per rail at the peak | not measured | open |
| Current density, clock trunks | <= 0.4 of the LEF DC limit | not measured on the layout | open |
| Testbench | 10 runs pass, under 40 s | 10 of 10 pass, 22 to 26 s | sign-off bench |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | sign-off mutants |
| Scan shift on the final netlist | every chain | 3 chains (2,544, 2,544, 445) pass | `make own-scan` |
| BIST on the final netlist | pass, fault reported | pass by pin and host; a stuck bit reported | `make own-bist` |
| No unknown control output after reset | none | RTL passes; final netlist fails on scan_out[0:1] | `make own-four-state` |

## Closed and open

Closed:

- Specification, interface, review table, reference model and the full RTL at full size, one lane
  chosen by the first synthesis (`runs/first_synthesis.rst`).
- The self-checking testbench passes all ten runs on the RTL, with coverage and mutants above their bars.
- The flow runs from synthesis through routing to a merged GDS with seal ring and fill. The first routed
  run has no router violation and no global-route overflow.
- Own checks for what sign-off does not measure exist and each fails on its bad input; utilization,
  scan shift and BIST ran on the routed design.

Open (each failing item is in `signoff/pending`):

- No whole `make signoff` run has been made, so gate simulation, equivalence, crossings and structure
  on the final netlist, slack with extracted parasitics, power, IR drop, LVS and the clock and
  electrical checks are unjudged. The design is **not signed off**.
- Routed recovery miss of -1.37 ns on the reset tree; 50 DRC markers in the fill rules; the port pins
  on the bond pads counted as above Metal5 (a `tool:` row).
- `scan_out[0:1]` unknown on the final netlist in functional mode; current density and trunk current
  not yet measured on the layout; the die (2.64 mm) is 2% over the 56% target, and 2.672 mm is proposed.
- The clutter filter's passes 2 to 4 only repeat pass 1 to within rounding, and weather at 0.4 and 0.8
  of the unfolded Nyquist is removed with the clutter (design review S1, S2): the requirements define
  the filter that way and a change needs the customer's agreement.
- RTL freeze is not declared.
- CI (`make ci`) last ran on the working tree before commit; its source checks, the flow through global
  placement and the early sign-off passed, and the floorplan check failed on the unlegalised
  global-placement database. The check now runs after detailed placement; that has not been re-run.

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

It runs the reference model's self-test, the unit testbenches, `signoff run signoff/photinia.toml
--only lock,design,bench`, the flow through global placement with its checks (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it),
`signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make synth floorplan place cts route gds` build the chip stage by stage under
`build/flow`, `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off,
`make own-checks` runs the project's own checks on the routed design, and `make handoff` writes the
hand-off views. `build/` is never committed.

The project needs these installed tools: `signoff` (the project's sign-off command; only its verdict
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT`.
