#!/usr/bin/env python3
"""Spacing check of M1 to M3 at every edge length, over a whole GDS.

Runs scripts/spacing.drc in KLayout on one layout and lists each gap under
18 nm on M1, M2 or M3. Sign-off runs the same script as an own deck; this
runner serves the own checks and the self-test.

  check_spacing.py run --gds X.gds --top TOP --out DIR [--threads N] [--timeout S]
  check_spacing.py selftest --out DIR

Every result is a line that begins with 'spacing check:', and the last one
is PASSED or FAILED. A missing layout, a KLayout run that does not reach
the script's last line, a report that can't be read or a rule that put no
category into it fails the check.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "scripts" / "spacing.drc"
RULES = ("M1.S.1", "M2.S.1", "M3.S.1")
SHOWN = 12


def say(text):
    print(f"spacing check: {text}", flush=True)


def markers(report):
    """{rule: [(x, y) um, centre of each marker]} and the rules that the report declares."""
    root = ElementTree.parse(report).getroot()
    declared = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            raise ValueError(f"a marker of {rule} has no coordinates: {text!r}")
        xs, ys = zip(*points)
        found.setdefault(rule, []).append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found, declared


def run(gds, top, out, threads=1, timeout=3600):
    """Run the script on one layout: (passed, {rule: markers})."""
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report, log = out / "spacing.lyrdb", out / "spacing.log"
    report.unlink(missing_ok=True)
    if not Path(gds).is_file():
        say(f"no layout at {gds}")
        say("FAILED")
        return False, {}
    argv = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={Path(gds).resolve()}", "-rd", f"top_cell={top}",
            "-rd", f"report={report}", "-rd", f"threads={threads}"]
    say(f"{gds}, top cell {top}, {threads} threads")
    try:
        result = subprocess.run(argv, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = f"{expired.stdout or ''}{expired.stderr or ''}\ntimed out after {timeout} s"
        result = None
    log.write_text(text)
    if result is None or result.returncode != 0 or "SPACING FINISHED" not in text:
        say(f"KLayout did not finish the script (see {log})")
        say("FAILED")
        return False, {}
    try:
        found, declared = markers(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        say(f"the report {report} can't be read: {error}")
        say("FAILED")
        return False, {}
    passed = True
    for rule in RULES:
        if rule not in declared:
            say(f"{rule} put no category into the report")
            passed = False
            continue
        places = found.get(rule, [])
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(places)[:SHOWN])
        more = f" and {len(places) - SHOWN} more" if len(places) > SHOWN else ""
        say(f"{rule} {len(places)} gaps under 18 nm" + (f", at {shown}{more} um" if places else ""))
        passed &= not places
    if unknown := sorted(set(found) - set(RULES)):
        say(f"markers of rules the script does not declare: {', '.join(unknown)}")
        passed = False
    with open(out / "violations.txt", "w") as stream:
        for rule in sorted(found):
            for x, y in sorted(found[rule]):
                stream.write(f"{rule} {x:.4f} {y:.4f}\n")
    say("PASSED" if passed else "FAILED")
    return passed, found


def write_case(path, gap_nm):
    """A small layout with a gap of gap_nm on each layer, each between a long edge and a short one or inside one shape.

    M1: a vertical stub's 18 nm end below a long wire. M2: a notch inside one U-shaped polygon. M3: a landing's
    18 nm edge beside a long wire, the case that the flow's deck drops from all four of its spacing rules.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("SPACING_CASE")
    nm = lambda value: round(value / 1000 / layout.dbu)
    gap = nm(gap_nm)
    m1, m2, m3 = (layout.layer(number, 0) for number in (19, 20, 30))
    # M1 at x 0 to 1 um: a long wire, and a stub from below whose end faces it
    top.shapes(m1).insert(db.Box(0, nm(200), nm(1000), nm(218)))
    top.shapes(m1).insert(db.Box(nm(500), nm(100), nm(518), nm(200) - gap))
    # M2 at x 2 to 3 um: a U whose arms stand gap apart
    u_shape = db.Region(db.Box(nm(2000), nm(100), nm(3000), nm(118)))
    u_shape += db.Region(db.Box(nm(2000), nm(100), nm(2018), nm(400)))
    u_shape += db.Region(db.Box(nm(2018) + gap, nm(100), nm(2036) + gap, nm(400)))
    top.shapes(m2).insert(u_shape.merged())
    # M3 at x 4 to 5 um: a long wire, and a landing of 18 by 36 nm beside it
    top.shapes(m3).insert(db.Box(nm(4000), nm(200), nm(5000), nm(218)))
    top.shapes(m3).insert(db.Box(nm(4400), nm(218) + gap, nm(4418), nm(254) + gap))
    layout.write(str(path))
    return {"M1.S.1": (0.509, 0.2 - gap_nm / 2000), "M2.S.1": (2.018 + gap_nm / 2000, 0.25),
            "M3.S.1": (4.409, 0.218 + gap_nm / 2000)}


def selftest(out):
    """The check must fail on gaps of 12 nm, pass at 18 nm, and fail without a layout."""
    out.mkdir(parents=True, exist_ok=True)
    ok = True
    for label, gap in (("bad", 12), ("clean", 18)):
        gds = out / f"{label}.gds"
        expected = write_case(gds, gap)
        say(f"self-test: {label} case, every gap {gap} nm")
        passed, found = run(gds, "SPACING_CASE", out / label, timeout=600)
        if label == "clean":
            if not passed:
                say("self-test: the clean case failed")
                ok = False
            continue
        if passed:
            say("self-test: the bad case passed")
            ok = False
        for rule, (x, y) in expected.items():
            if not any(abs(x - fx) < 0.05 and abs(y - fy) < 0.05 for fx, fy in found.get(rule, [])):
                say(f"self-test: no {rule} marker at ({x:.3f}, {y:.3f}) in the bad case")
                ok = False
    say("self-test: a missing layout")
    passed, _ = run(out / "missing.gds", "SPACING_CASE", out / "missing", timeout=60)
    if passed:
        say("self-test: the check passed without a layout")
        ok = False
    say("self-test PASSED" if ok else "self-test FAILED")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("run")
    one.add_argument("--gds", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--out", type=Path, required=True)
    one.add_argument("--threads", type=int, default=1)
    one.add_argument("--timeout", type=int, default=3600)
    test = sub.add_parser("selftest")
    test.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "run":
        passed, _ = run(args.gds, args.top, args.out, args.threads, args.timeout)
    else:
        passed = selftest(args.out)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
