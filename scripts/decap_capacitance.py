#!/usr/bin/env python3
"""Gate-oxide capacitance of the kit's decap cells, with an optional ngspice check."""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

EPSILON_0 = 8.8541878128e-12
SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6,
            "n": 1e-9, "p": 1e-12, "f": 1e-15, "a": 1e-18}


class KitError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise KitError(f"file not found: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def spice_number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpfa])?", text.strip().lower())
    if not match:
        raise KitError(f"not a number: {text!r}")
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


def joined_lines(text):
    """Source lines with '+' continuations folded in and comments dropped."""
    lines = []
    for raw in text.splitlines():
        line = raw.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    return lines


def subcircuit(lines, name, path):
    body = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt" and len(words) > 1 and words[1] == name:
            body = []
            pins = [word for word in words[2:] if "=" not in word]
        elif body is not None and keyword == ".ends":
            return pins, body
        elif body is not None:
            body.append(line)
    raise KitError(f"subcircuit {name} not found in {path}")


# CDL cell devices

def cell_devices(cdl_lines, cell, cdl_path):
    devices = []
    pins, body = subcircuit(cdl_lines, cell, cdl_path)
    for line in body:
        if line[0] not in "Mm":
            continue
        words = line.split()
        if len(words) < 6:
            raise KitError(f"{cell}: short device line in {cdl_path}: {line}")
        nodes, model = words[1:5], words[5]
        drain, gate, source, bulk = nodes
        if len(pins) != 2 or gate not in pins or {drain, source, bulk} != set(pins) - {gate}:
            raise KitError(f"{cell} {words[0]} is not a gate-oxide capacitor between the pins {' '.join(pins)}")
        values = dict(word.split("=", 1) for word in words[6:] if "=" in word)
        for key in ("w", "l"):
            if key not in values:
                raise KitError(f"{cell} {words[0]}: no {key}= in {cdl_path}")
        devices.append({
            "name": words[0], "nodes": nodes, "model": model,
            "w": spice_number(values["w"]), "l": spice_number(values["l"]),
            "ng": int(spice_number(values.get("ng", "1"))),
            "m": int(spice_number(values.get("m", "1"))),
        })
    if not devices:
        raise KitError(f"{cell} has no MOS device in {cdl_path}")
    return devices


# Model cards

def device_model(mod_lines, device, mod_path):
    """Name of the PSP model card behind a kit device, checking that w is the total width."""
    _, body = subcircuit(mod_lines, device, mod_path)

    # The kit's wrapper passes w to PSP as the total width and divides it by ng
    # for the per-finger diffusion sizes, so gate area is w * l * m with no ng.
    if not any("w/ng" in line.replace(" ", "") for line in body):
        raise KitError(f"{device} in {mod_path} does not split w by ng; the width convention is unknown")
    for line in body:
        words = line.split()
        if words[0][0] in "Nn" and len(words) > 5:
            return words[5]
    raise KitError(f"no PSP instance in subcircuit {device} of {mod_path}")


def model_card(parm_lines, name, parm_path):
    for line in parm_lines:
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".model" and words[1] == name:
            pairs = re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", line)
            return {key.lower(): value.strip("'") for key, value in pairs}
    raise KitError(f"model {name} not found in {parm_path}")


def corner_parameters(corner_text, corner, corner_path):
    match = re.search(rf"^\.lib\s+{re.escape(corner)}\s*$(.*?)^\.endl", corner_text, re.I | re.M | re.S)
    if not match:
        raise KitError(f"section {corner} not found in {corner_path}")
    return {key: float(value) for key, value in
            re.findall(r"\.param\s+(\w+)\s*=\s*([-+\d.eE]+)", match.group(1))}


def model_value(card, key, corner_values, where):
    if key not in card:
        raise KitError(f"{key} not found in {where}")
    expression = card[key]
    match = re.fullmatch(r"([-+\d.eE]+)(?:\s*\*\s*(\w+))?", expression)
    if not match:
        raise KitError(f"{key} = {expression!r} in {where} is not 'number' or 'number*parameter'")
    value = float(match.group(1))
    if match.group(2):
        if match.group(2) not in corner_values:
            raise KitError(f"{match.group(2)} (in {key} of {where}) not set by the corner section")
        value *= corner_values[match.group(2)]
    return value


# LEF

def cell_size(lef_text, cell, lef_path):
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", lef_text, re.M | re.S)
    if not match:
        raise KitError(f"macro {cell} not found in {lef_path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
    if not size:
        raise KitError(f"no SIZE line for {cell} in {lef_path}")
    return float(size.group(1)), float(size.group(2))


# ngspice check

def simulate(cells, spice_path, models, osdi, corner, vdd, frequency, workdir):
    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise KitError("ngspice not found on PATH")
    for library in ("psp103.osdi", "psp103_nqs.osdi"):
        library_path = os.path.join(osdi, library)
        if not os.path.isfile(library_path):
            raise KitError(f"file not found: {library_path}")
    spice_lines = joined_lines(read(spice_path))
    for cell in cells:
        subcircuit(spice_lines, cell, spice_path)

    # One AC source per cell, so every cell is measured alone in the same run
    deck = [f"Decap capacitance of {', '.join(cells)} at VDD = {vdd} V",
            f".lib {os.path.join(models, 'cornerMOSlv.lib')} {corner}",
            f".include {spice_path}"]
    for index, cell in enumerate(cells):
        deck += [f"X{index} vdd{index} 0 {cell}", f"V{index} vdd{index} 0 DC {vdd} AC 1"]
    deck += [".control",
             f"pre_osdi {os.path.join(osdi, 'psp103.osdi')}",
             f"pre_osdi {os.path.join(osdi, 'psp103_nqs.osdi')}",
             f"ac lin 1 {frequency:g} {frequency:g}"]
    for index in range(len(cells)):
        deck += [f"let capacitance{index} = -imag(i(v{index})) / (2 * pi * {frequency:g})",
                 f'echo "capacitance{index} = $&capacitance{index}"']
    deck += [".endc", ".end"]

    deck_path = os.path.join(workdir, f"decap_{vdd:g}V.cir")
    with open(deck_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(deck) + "\n")
    run = subprocess.run([ngspice, "-b", deck_path], cwd=workdir, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(deck_path[:-4] + ".log", "w", encoding="utf-8") as handle:
        handle.write(log)
    if run.returncode != 0 or re.search(r"^\s*error", log, re.I | re.M):
        raise KitError(f"ngspice failed at {vdd} V (exit {run.returncode}):\n{log[-2000:]}")

    results = {}
    for index, cell in enumerate(cells):
        match = re.search(rf"^capacitance{index} = (\S+)\s*$", log, re.M)
        if not match:
            raise KitError(f"no capacitance for {cell} in the ngspice output at {vdd} V")
        value = float(match.group(1))
        if not value > 0:
            raise KitError(f"capacitance of {cell} at {vdd} V is {value} F")
        results[cell] = value
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--target-pf", type=float, help="print how many cells give this capacitance")
    parser.add_argument("--simulate", action="store_true", help="measure each cell with ngspice")
    parser.add_argument("--vdd", type=float, nargs="+", default=[1.2, 1.08])
    parser.add_argument("--frequency", type=float, default=1e6)
    parser.add_argument("--workdir", help="keep the decks and logs here")
    arguments = parser.parse_args()

    if not arguments.pdk_root:
        raise KitError("PDK_ROOT is not set")
    kit = os.path.join(arguments.pdk_root, "ihp-sg13g2")
    cells_root = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    models = os.path.join(kit, "libs.tech", "ngspice", "models")
    cdl_path = os.path.join(cells_root, "cdl", "sg13g2_stdcell.cdl")
    lef_path = os.path.join(cells_root, "lef", "sg13g2_stdcell.lef")
    spice_path = os.path.join(cells_root, "spice", "sg13g2_stdcell.spice")
    mod_path = os.path.join(models, "sg13g2_moslv_mod.lib")
    parm_path = os.path.join(models, "sg13g2_moslv_parm.lib")
    corner_path = os.path.join(models, "cornerMOSlv.lib")

    cdl_lines = joined_lines(read(cdl_path))
    lef_text = read(lef_path)
    mod_lines = joined_lines(read(mod_path))
    parm_lines = joined_lines(read(parm_path))
    corner_values = corner_parameters(read(corner_path), arguments.corner, corner_path)

    # Oxide capacitance per device
    print(f"{'cell':16} {'device':6} {'model':13} {'card':20} {'w um':>6} {'l um':>6} {'ng':>3} {'m':>3} "
          f"{'tox nm':>7} {'fF/um2':>7} {'um2':>7} {'fF':>7}")
    cells = {}
    for cell in arguments.cells:
        width, height = cell_size(lef_text, cell, lef_path)
        gate_area = capacitance = 0.0
        polarities = set()
        for device in cell_devices(cdl_lines, cell, cdl_path):
            card_name = device_model(mod_lines, device["model"], mod_path)
            card = model_card(parm_lines, card_name, parm_path)
            where = f"model {card_name} of {parm_path}"
            polarities.add(model_value(card, "type", corner_values, where))
            oxide = model_value(card, "toxo", corner_values, where)
            permittivity = model_value(card, "epsroxo", corner_values, where)
            per_area = EPSILON_0 * permittivity / oxide * 1e3
            area = device["w"] * device["l"] * device["m"] * 1e12
            gate_area += area
            capacitance += area * per_area
            print(f"{cell:16} {device['name']:6} {device['model']:13} {card_name:20} {device['w'] * 1e6:6.3f} "
                  f"{device['l'] * 1e6:6.3f} {device['ng']:3d} {device['m']:3d} {oxide * 1e9:7.4f} "
                  f"{per_area:7.3f} {area:7.3f} {area * per_area:7.2f}")

        # Every decap cell of the kit pairs an nMOS and a pMOS capacitor
        if polarities != {1.0, -1.0}:
            raise KitError(f"{cell} in {cdl_path} lacks an nMOS or a pMOS capacitor")
        cells[cell] = {"gate": gate_area, "oxide": capacitance, "size": (width, height)}

    print()
    print(f"{'cell':16} {'gate um2':>9} {'Cox fF':>8} {'cell um':>13} {'cell um2':>9} {'fF/um2':>7}")
    for cell, figures in cells.items():
        width, height = figures["size"]
        print(f"{cell:16} {figures['gate']:9.3f} {figures['oxide']:8.2f} {f'{width:g} x {height:g}':>13} "
              f"{width * height:9.3f} {figures['oxide'] / (width * height):7.3f}")

    # ngspice check
    simulated = {}
    if arguments.simulate:
        workdir = arguments.workdir or tempfile.mkdtemp(prefix="decap_")
        os.makedirs(workdir, exist_ok=True)
        osdi = os.path.join(kit, "libs.tech", "ngspice", "osdi")
        print()
        print(f"ngspice, {arguments.corner}, AC at {arguments.frequency:g} Hz")
        print(f"{'cell':16} {'VDD V':>6} {'C fF':>8} {'of Cox':>7} {'fF/um2':>7}")
        try:
            for vdd in arguments.vdd:
                results = simulate(list(cells), spice_path, models, osdi, arguments.corner, vdd,
                                   arguments.frequency, workdir)
                for cell, value in results.items():
                    width, height = cells[cell]["size"]
                    femtofarads = value * 1e15
                    simulated[(cell, vdd)] = femtofarads
                    print(f"{cell:16} {vdd:6.2f} {femtofarads:8.2f} {femtofarads / cells[cell]['oxide']:7.1%} "
                          f"{femtofarads / (width * height):7.3f}")
        finally:
            if not arguments.workdir:
                shutil.rmtree(workdir)

    # Cells for a target capacitance
    if arguments.target_pf:
        print()
        print(f"cells for {arguments.target_pf:g} pF")
        print(f"{'cell':16} {'figure':16} {'fF':>7} {'count':>7} {'area mm2':>9}")
        for cell, figures in cells.items():
            width, height = figures["size"]
            choices = [("oxide", figures["oxide"])]
            choices += [(f"ngspice {vdd:g} V", value) for (name, vdd), value in simulated.items() if name == cell]
            for label, femtofarads in choices:
                count = math.ceil(arguments.target_pf * 1e3 / femtofarads)
                print(f"{cell:16} {label:16} {femtofarads:7.2f} {count:7d} {count * width * height * 1e-6:9.4f}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        sys.exit(f"decap_capacitance: {error}")
