# Memory BIST simulation of the chip netlist: pin start, host start, and a stuck DOUT bit
#
#   python3 scripts/own/bist_run.py NETLIST BUILD_FOLDER [FAULT_ID] [--id HEX]
#
# The stuck bit goes on the last port in test order, or on port FAULT_ID.
# The ID register must read HEX, by default the base's 52535001.

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulate
from netlist import Netlist
from simulate import CannotRun

WORDS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (512, ["A"]), "RM_IHPSG13_1P_2048x64_c2_bm_bist": (2048, ["A"]),
         "RM_IHPSG13_2P_256x32_c2_bm_bist": (256, ["A", "B"])}
FAULT_BIT = 5
BASE_ID = "52535001"


def port_id(name, port):
    """BIST_FAIL_ID of a macro port: 0 to 7 buffer SRAMs (0 and 1 on the compact buffer's one SRAM a
    bank), 8 + 2L lane L port A, 9 + 2L port B."""
    buffer = re.search(r"g_bank\[(\d+)\][./]g_sram\[(\d+)\]", name)
    if buffer:
        return 4 * int(buffer.group(1)) + int(buffer.group(2))
    bank = re.search(r"g_bank\[(\d+)\][./]sram[./]", name)
    if bank:
        return int(bank.group(1))
    lane = re.search(r"lane_slot\[(\d+)\]", name)
    if lane:
        return 8 + 2 * int(lane.group(1)) + (port == "B")
    raise CannotRun(f"cannot tell the BIST port of {name}")


def runs(lines):
    found = []
    for line in lines:
        match = re.match(r"RUN start=(\w+) cycles=(\d+) status=(\w+) done=(\w) pass=(\w) fail_id=(\d+)", line)
        if match:
            found.append((match.group(1), int(match.group(2)), match.group(4), match.group(5), int(match.group(6))))
    return found


def parse_id(text):
    try:
        value = int(text, 16)
    except ValueError:
        raise CannotRun(f"ID {text!r} is not hexadecimal")
    if not 0 <= value < 1 << 32:
        raise CannotRun(f"ID {text} is wider than 32 bits")
    return value


def main(netlist_path, folder, fault_choice=None, expected_id=BASE_ID):
    chip_id = parse_id(expected_id)
    print(f"ID must read {chip_id:08x}")
    netlist_path = Path(netlist_path)
    folder = Path(folder)
    if not netlist_path.exists():
        raise CannotRun(f"no netlist {netlist_path}")
    design = Netlist(netlist_path, "photinia")

    # macro ports, and the shortest March C- over all of them (10 operations a word)
    macros = sorted(name for name, (cell, _) in design.instances.items() if cell in WORDS)
    words = sum(WORDS[design.cell(name)][0] * len(WORDS[design.cell(name)][1]) for name in macros)
    least = 10 * words
    most = int(1.25 * least) + 1000

    # the fault: one DOUT bit of the last port in test order, stuck at 1
    if macros:
        ports = [(port_id(name, port), name, port) for name in macros for port in WORDS[design.cell(name)][1]]
        if fault_choice is None:
            fault_id, fault_macro, fault_port = max(ports)
        else:
            chosen = [port for port in ports if port[0] == int(fault_choice)]
            if not chosen:
                raise CannotRun(f"no SRAM port has BIST_FAIL_ID {fault_choice}; ports {sorted(p[0] for p in ports)}")
            fault_id, fault_macro, fault_port = chosen[0]
        fault = f"dut.\\{fault_macro} .{fault_port}_DOUT[{FAULT_BIT}]"
        print(f"{len(macros)} SRAMs, {len(ports)} ports, {words} words; "
              f"fault on {fault_macro} {fault_port}_DOUT[{FAULT_BIT}], port {fault_id}")
    else:
        print("the netlist holds no SRAM macro")

    models = simulate.cell_models(folder)
    bench = simulate.PROJECT / "tests" / "own" / "bist_tb.v"
    sources = [bench, netlist_path] + models
    images = [(simulate.build(folder / "clean", "bist_tb", sources,
                              parameters={"EXPECT_ID": 15, "CHIP_ID": f"32'h{chip_id:08x}"}), "+start=both")]
    if macros:
        (folder / "fault").mkdir(parents=True, exist_ok=True)
        (folder / "fault" / "bist_fault.vh").write_text(f"force {fault} = 1'b1;\n")
        images.append((simulate.build(folder / "fault", "bist_tb", sources, defines=["FAULT"],
                                      parameters={"EXPECT_ID": fault_id, "CHIP_ID": f"32'h{chip_id:08x}"},
                                      includes=[folder / "fault"]),
                       "+start=pin"))

    # both benches at once, one thread each
    jobs = [(image, subprocess.Popen(["vvp", "-n", str(image), start], stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True)) for image, start in images]
    failed = []
    seen = []
    for image, job in jobs:
        output, _ = job.communicate(timeout=7200)
        image.with_suffix(".log").write_text(output)
        lines = output.splitlines()
        for line in lines:
            if line.startswith(("ERROR", "FAIL")):
                print(f"{image.parent.name}: {line}")
        for start, cycles, done, passed, identity in runs(lines):
            label = f"{image.parent.name} run, {start} start"
            print(f"{label}: done={done} pass={passed} fail_id={identity} after {cycles} core cycles "
                  f"(March C- needs {least} to {most})")
            seen.append(label)
            if not least <= cycles <= most:
                failed.append(f"{label} took {cycles} cycles")
        if simulate.bench_verdict(lines) != "PASS":
            stopped = [line.split(": ", 1)[1] for line in lines if line.startswith("FAIL memory BIST bench: ")]
            failed.append(f"{image.parent.name} bench" + (f" ({stopped[0]})" if stopped else ""))
    expected = 2 + (1 if macros else 0)
    if len(seen) < expected:
        failed.append(f"{len(seen)} of {expected} runs reported")
    if not macros:
        failed.append("no SRAM to fault")
    if failed:
        print(f"FAIL memory BIST: {'; '.join(failed)}")
        return 1
    print(f"PASS memory BIST: ID {chip_id:08x}, pin and host starts pass with fail_id 15, "
          f"a stuck bit on port {fault_id} is reported as {fault_id}")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="memory BIST simulation of the chip netlist")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("fault", nargs="?")
    parser.add_argument("--id", default=BASE_ID, help="hexadecimal value that the ID register must read")
    arguments = parser.parse_args()
    try:
        status = main(arguments.netlist, arguments.folder, arguments.fault, arguments.id)
    except (CannotRun, ValueError, TypeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL memory BIST: cannot run: {error}")
        status = 1
    sys.exit(status)
