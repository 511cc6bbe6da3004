# Scan shift simulation of the chip netlist through every chain
#
#   python3 scripts/own/scan_shift.py NETLIST BUILD_FOLDER

import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulate
from netlist import Netlist
from simulate import CannotRun

CHAINS = 3
SCAN_FLOP = r"sg13g2_sdf"
LOCKUP = r"sg13g2_dllrq"
PASS_THROUGH = r"sg13g2_(buf|dlygate|dlyb|inv)"


def chain_ends(design, chain):
    """The net that scan_in[k] drives into the core, and the one that reaches scan_out[k]."""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    for name, (cell, pins) in design.instances.items():
        if cell.startswith("sg13g2_IOPadIn") and pins.get("pad", "").strip() in (start, "\\" + start):
            start = design.net(name, "p2c")
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad", "").strip() in (end, "\\" + end):
            end = design.net(name, "c2p")
    return start, end


def next_stage(design, net, end):
    """The scan stages that a net reaches through buffers and inverters."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append((None, inversions))
        for name, pin in design.loads.get(net, []):
            if name == "=":
                todo.append((pin, inversions))
                continue
            cell = design.cell(name)
            if re.match(SCAN_FLOP, cell) and pin == "SCD":
                found.append((name, inversions))
            elif re.match(LOCKUP, cell) and pin == "D":
                found.append((name, inversions))
            elif re.match(PASS_THROUGH, cell) and pin == "A":
                output = design.net(name, "Y") or design.net(name, "X")
                if output:
                    todo.append((output, inversions + cell.startswith("sg13g2_inv")))
    return found


def trace(design, chain):
    net, end = chain_ends(design, chain)
    stages = []
    inversions = 0
    while True:
        found = next_stage(design, net, end)
        if not found:
            where = stages[-1] if stages else f"scan_in[{chain}]"
            raise CannotRun(f"chain {chain} stops after {where}: no scan input, lockup latch or scan_out beyond it")
        if len(found) > 1:
            raise CannotRun(f"chain {chain} forks after {stages[-1] if stages else 'its input'}: "
                            f"{', '.join(str(name) for name, _ in found[:3])}")
        name, extra = found[0]
        inversions += extra
        if name is None:
            break
        if name in stages:
            raise CannotRun(f"chain {chain} loops at {name}")
        stages.append(name)
        net = design.net(name, "Q")
        if net is None:
            raise CannotRun(f"chain {chain}: {name} drives nothing")
    flops = [name for name in stages if re.match(SCAN_FLOP, design.cell(name))]
    latches = [name for name in stages if re.match(LOCKUP, design.cell(name))]
    return stages, flops, latches, inversions % 2


def main(netlist_path, folder):
    netlist_path = Path(netlist_path)
    if not netlist_path.exists():
        raise CannotRun(f"no netlist {netlist_path}")
    design = Netlist(netlist_path, "photinia")

    # chains, traced from each scan input to its scan output
    lengths = []
    inverts = []
    for chain in range(CHAINS):
        stages, flops, latches, invert = trace(design, chain)
        if not flops:
            raise CannotRun(f"chain {chain} holds no scan flip-flop")
        print(f"chain {chain}: {len(flops)} flip-flops, {len(latches)} lockup latch(es), "
              f"{'inverting' if invert else 'not inverting'}, from {stages[0]} to {stages[-1]}")
        lengths.append(len(flops))
        inverts.append(invert)
    total = sum(1 for name, (cell, _) in design.instances.items() if re.match(SCAN_FLOP, cell))
    if total != sum(lengths):
        raise CannotRun(f"the chains hold {sum(lengths)} of the {total} scan flip-flops")

    # shift a pattern through all chains at once
    folder = Path(folder)
    models = simulate.cell_models(folder)
    bench = simulate.PROJECT / "tests" / "own" / "scan_shift_tb.v"
    parameters = {f"LENGTH{chain}": lengths[chain] for chain in range(CHAINS)}
    parameters |= {f"INVERT{chain}": inverts[chain] for chain in range(CHAINS)}
    image = simulate.build(folder, "scan_shift_tb", [bench, netlist_path] + models, parameters=parameters)
    lines = simulate.run(image)
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first_wrong_cycle (-?\d+)", line)
        if match:
            chain, length, compared, wrong, unknown, first = map(int, match.groups())
            results[chain] = (length, compared, wrong, unknown, first)
            print(f"chain {chain}: {compared} bits compared after {length} shifts, {wrong} wrong, {unknown} unknown"
                  + (f", first at cycle {first}" if first >= 0 else ""))
    if sorted(results) != list(range(CHAINS)):
        raise CannotRun(f"the bench reported chains {sorted(results)}; see {image.with_suffix('.log')}")
    bad = [chain for chain, (length, compared, wrong, unknown, _) in results.items()
           if wrong or unknown or compared < length or length != lengths[chain]]
    if bad or simulate.bench_verdict(lines) != "PASS":
        print(f"FAIL scan shift: chain(s) {', '.join(map(str, bad)) or 'none'} corrupt the pattern "
              f"(lengths {'/'.join(map(str, lengths))})")
        return 1
    print(f"PASS scan shift: {CHAINS} chains of {'/'.join(map(str, lengths))} flip-flops, "
          f"{sum(result[1] for result in results.values())} bits through unchanged")
    return 0


if __name__ == "__main__":
    try:
        status = main(*sys.argv[1:3])
    except (CannotRun, ValueError, TypeError) as error:
        print(f"FAIL scan shift: cannot run: {error}")
        status = 1
    sys.exit(status)
