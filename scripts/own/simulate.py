# Icarus runs of the chip netlist with the kit's cell, pad and SRAM models

import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


class CannotRun(Exception):
    pass


def cell_models(folder):
    """The kit's models, with a 10 ps clock-to-output on every flip-flop and latch.

    With zero delay everywhere, Icarus lets a register behind more clock
    buffers see its neighbour's new value in the same step, and scan bits
    are lost. One precision step on Q orders every capture before it.
    """
    folder.mkdir(parents=True, exist_ok=True)
    source = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not source.exists():
        raise CannotRun(f"no cell models at {source}")
    text = source.read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if count < 10:
        raise CannotRun(f"{source}: found {count} register outputs to delay, expected more")
    delayed = folder / "sg13g2_stdcell_delayed.v"
    delayed.write_text(text)
    files = [delayed, KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             PROJECT / "tests" / "own" / "bondpad_70x70.v"]
    files += [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in MACROS + MACRO_CORES]
    for path in files:
        if not path.exists():
            raise CannotRun(f"no model {path}")
    return files


def rtl_files():
    """The design's sources, from design.json or the file list in OWN_DESIGN."""
    import json
    design = json.loads((PROJECT / os.environ.get("OWN_DESIGN", "design.json")).read_text())
    return [PROJECT / name for name in design["files"]]


def build(folder, top, sources, defines=(), parameters=None, includes=()):
    """Compile with Icarus; returns the simulation image."""
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-DFUNCTIONAL"]
    command += [f"-D{name}" for name in defines]
    command += [f"-I{path}" for path in includes]
    for name, value in (parameters or {}).items():
        command += ["-P", f"{top}.{name}={value}"]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / f"{top}.build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CannotRun(f"iverilog failed: {lines[0] if lines else result.returncode}; see {folder / (top + '.build.log')}")
    return image


def run(image, plusargs=(), timeout=3600):
    """Run a compiled bench; returns its printed lines."""
    command = ["vvp", "-n", str(image)] + list(plusargs)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{image.name} ran past {timeout} s")
    log = image.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    return (result.stdout + result.stderr).splitlines()


def bench_verdict(lines):
    """The bench's last word: a line starting PASS or FAIL, else nothing."""
    said = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if not said:
        return None
    if any(line.startswith("FAIL") for line in said):
        return "FAIL"
    return said[-1].split()[0]
