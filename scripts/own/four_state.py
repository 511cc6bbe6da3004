# Four-state simulation: no control output unknown after reset, on the RTL and the netlist
#
#   python3 scripts/own/four_state.py BUILD_FOLDER [NETLIST] [--netlist-only]

import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulate
from simulate import CannotRun


def judge(label, folder, sources):
    image = simulate.build(folder, "four_state_tb", sources)
    lines = simulate.run(image, timeout=1800)
    counts = [line for line in lines if line.startswith("SAMPLES")]
    if not counts:
        raise CannotRun(f"the {label} bench reported nothing; see {image.with_suffix('.log')}")
    samples, unknown = map(int, re.findall(r"\d+", counts[0]))
    names = [line.split()[1] for line in lines if line.startswith("UNKNOWN")]
    first = next((line for line in lines if line.startswith("first unknown")), "")
    print(f"{label}: {samples} samples, {unknown} with an unknown control output"
          + (f" ({', '.join(names)})" if names else ""))
    if first:
        print(f"{label}: {first}")
    assertions = [line for line in lines if line.startswith("ERROR:")]
    if assertions:
        print(f"note: {len(assertions)} failed assertion(s) in the {label}, the first {assertions[0].split()[1]} "
              f"(not judged here; see {image.with_suffix('.log')})")
    return samples > 0 and unknown == 0 and simulate.bench_verdict(lines) == "PASS"


def main(folder, netlist=None, only=None):
    folder = Path(folder)
    models = simulate.cell_models(folder)
    bench = simulate.PROJECT / "tests" / "own" / "four_state_tb.v"
    results = {}
    if only != "--netlist-only":
        results["RTL"] = judge("RTL", folder / "rtl", [bench] + simulate.rtl_files() + models)
    elif not (netlist and Path(netlist).exists()):
        raise CannotRun(f"no netlist {netlist}")
    if netlist and Path(netlist).exists():
        results["netlist"] = judge("netlist", folder / "netlist", [bench, Path(netlist)] + models)
    else:
        print(f"note: no netlist at {netlist}, the RTL alone is judged")
    failed = [label for label, good in results.items() if not good]
    if failed:
        print(f"FAIL four-state: unknown control outputs on the {' and '.join(failed)}")
        return 1
    print(f"PASS four-state: no control output unknown after reset on the {' and '.join(results)}")
    return 0


if __name__ == "__main__":
    try:
        status = main(*sys.argv[1:4])
    except (CannotRun, TypeError) as error:
        print(f"FAIL four-state: cannot run: {error}")
        status = 1
    sys.exit(status)
