# The kit's recommended DRC rules on the chip GDS
#
#   python3 scripts/own/drc_recommended.py photinia.gds OUT_DIR [--threads N]
#
# Runs the kit's KLayout deck (ihp-sg13g2.drc) in its full mode, recommended
# rules on and the pre-check mode off, on the tables that hold a recommended
# rule and can be judged on this chip: TopMetal2 (TM2.bR), MIM (MIM.gR)
# and the NPN substrate tie (npn13G2.bR, npn13G2L.cR, npn13G2V.cR). The rules of each table
# that are not recommended run too. Every marker fails the check. The pad
# table (Pad.fR) is left out: the kit's bond pad against its I/O cell breaks
# it in every pad.
#
# TM2.bR is then judged once more as the kit's rule states it: TopMetal2
# (inductor areas left out) closer than 5.0 um to a part of TopMetal2 wider
# than 5.0 um, along a parallel run of more than 50.0 um. The kit's deck
# measures it with KLayout's shielding, under which the coincident edges of a
# line and of its own wide part hide each other: two lines 12 um wide and 3 um
# apart over 100 um give it no marker (tests/cases/own/drc_recommended_bad.gds).
# Here shielding is off, and each gap is counted once (edge pairs of both
# directions merged into regions).
#
# The check fails, and never passes, when KLayout cannot run, when its log
# does not show each recommended rule executed, or when its report cannot be
# read.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

TABLES = ("topmetal2", "mim", "npnsubstratetie")
# recommended rules of those tables, each of which the log must show executed
RECOMMENDED = ("TM2.bR", "MIM.gR", "npn13G2.bR", "npn13G2L.cR", "npn13G2V.cR")
TOP = "photinia"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
TM2_BR_SPACE_UM = 5.0
TM2_BR_WIDTH_UM = 5.0
TM2_BR_RUN_UM = 50.0
TIMEOUT_S = 3600


class CannotRun(Exception):
    pass


def deck():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")
    if not os.path.isfile(path):
        raise CannotRun(f"the kit's deck {path} is missing")
    return path


def run_deck(gds, out, threads):
    if not os.path.isfile(gds):
        raise CannotRun(f"{gds} is missing")
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "recommended.lyrdb")
    log = os.path.join(out, "recommended.log")
    for old in (report, log):
        if os.path.exists(old):
            os.remove(old)
    command = ["klayout", "-b", "-r", deck(),
               "-rd", f"input={gds}", "-rd", f"topcell={TOP}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"tables={' '.join(TABLES)}",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
               "-rd", "no_recommended=false", "-rd", "precheck_drc=false",
               "-rd", "run_mode=deep", "-rd", f"threads={threads}"]
    print("running:", " ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the deck ran over {TIMEOUT_S} s")
    with open(os.path.join(out, "klayout.out"), "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CannotRun(f"klayout exited with {result.returncode}:\n{tail}")
    return report, log


def executed(log):
    if not os.path.isfile(log):
        raise CannotRun(f"the deck wrote no log {log}")
    text = open(log).read()
    if "RECOMMENDED enabled: true" not in text or "PreCheck DRC enabled: false" not in text:
        raise CannotRun(f"{log} does not show recommended rules on and the pre-check mode off")
    missing = [rule for rule in RECOMMENDED if f"Executing rule {rule}" not in text]
    if missing:
        raise CannotRun(f"{log} shows no run of {', '.join(missing)}")


def markers(report):
    """Marker count and up to three places (bounding-box centres in um) per rule."""
    if not os.path.isfile(report):
        raise CannotRun(f"the deck wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise CannotRun(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CannotRun(f"{report} has no categories or items section")
    found = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise CannotRun(f"{report} has an item without a rule")
        places = found.setdefault(category, [])
        values = item.find("values")
        text = values.findtext("value") if values is not None else None
        places.append(centre(text))
    return found


def centre(value):
    """The centre of a marker's points, from a report value such as 'edge-pair: (x,y;x,y)/(x,y;x,y)'."""
    if not value:
        return None
    body = value.split(":", 1)[-1]
    numbers = []
    for part in body.replace("(", " ").replace(")", " ").replace("/", " ").replace(";", " ").split():
        for field in part.split(","):
            try:
                numbers.append(float(field))
            except ValueError:
                pass
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def tm2_br_unshielded(gds):
    """Gaps that break TM2.bR as stated, each as (centre x, centre y, width, height) in um."""
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    top = layout.cell(TOP)
    if top is None:
        raise CannotRun(f"{gds} has no cell {TOP}")
    dbu = layout.dbu
    metal = layout.find_layer(*TOPMETAL2)
    if metal is None:
        raise CannotRun(f"{gds} has no TopMetal2 drawing layer")
    tm2 = db.Region(top.begin_shapes_rec(metal))
    inductor_layer = layout.find_layer(*INDUCTOR)
    if inductor_layer is not None:
        tm2 -= db.Region(top.begin_shapes_rec(inductor_layer))
    tm2.merge()
    half = round(TM2_BR_WIDTH_UM / 2 / dbu)
    wide = tm2.sized(-half).sized(half)
    pairs = tm2.separation_check(wide, round(TM2_BR_SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                 round(TM2_BR_RUN_UM / dbu) + 1, None, False)
    gaps = pairs.polygons().merged()
    return [(box.center().x * dbu, box.center().y * dbu, box.width() * dbu, box.height() * dbu)
            for box in (polygon.bbox() for polygon in gaps.each())], len(tm2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    try:
        report, log = run_deck(args.gds, args.out, args.threads)
        executed(log)
        found = markers(report)
        gaps, shapes = tm2_br_unshielded(args.gds)
    except CannotRun as error:
        print(f"FAIL drc-recommended: cannot run: {error}")
        return 1
    if shapes == 0:
        print(f"FAIL drc-recommended: cannot run: {args.gds} has no TopMetal2")
        return 1
    total = sum(len(places) for places in found.values())
    tables = " ".join(TABLES)
    for rule in sorted(found):
        places = [f"({p[0]:.2f}, {p[1]:.2f})" for p in found[rule][:3] if p]
        print(f"  kit's deck, {rule}: {len(found[rule])} markers, at {', '.join(places) or 'no place given'}")
    for x, y, w, h in gaps:
        print(f"  TM2.bR unshielded: gap at ({x:.2f}, {y:.2f}), {w:.2f} x {h:.2f} um")
    if total == 0 and not gaps:
        print(f"PASS drc-recommended: kit's tables {tables} with recommended rules {' '.join(RECOMMENDED)}, "
              f"no marker; TM2.bR unshielded on {shapes} TopMetal2 shapes, no gap ({args.gds})")
        return 0
    print(f"FAIL drc-recommended: kit's deck {total} markers{' of ' + ', '.join(sorted(found)) if found else ''}; "
          f"TM2.bR unshielded {len(gaps)} gaps ({args.gds})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
