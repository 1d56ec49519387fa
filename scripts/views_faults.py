#!/usr/bin/env python3
"""Faulty copies of the hand-off views, and whether the views check reported every fault.

Faults are pins moved in the abstract and arcs changed in a timing view of either mode."""
import argparse
import re
import shutil
import sys
from pathlib import Path


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pin" and len(words) == 4:
            faults.append(("pin", words[1], float(words[2]), float(words[3])))
        elif words[0] == "arc" and len(words) == 6 and words[1] in ("func", "shift"):
            faults.append(("arc", words[1], words[2], words[3], words[4], float(words[5])))
        else:
            raise SystemExit(f"views_faults: {path}:{number}: unreadable line: {line}")
    return faults


def move_pin(text, name, dx, dy):
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not block:
        raise SystemExit(f"views_faults: no pin {name} in the abstract")

    def shifted(found):
        x0, y0, x1, y1 = map(float, found.groups())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    moved, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, block[0])
    if not count:
        raise SystemExit(f"views_faults: pin {name} has no shapes")
    return text[:block.start()] + moved + text[block.end():]


def raise_arc(text, pin, timing_type, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"views_faults: no pin {pin} in the timing view")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    groups = list(re.finditer(r"timing\(\) \{\n.*?\n      \}\n", body, re.S))
    changed = 0
    for group in reversed(groups):
        part = group[0]
        if f"timing_type : {timing_type};" not in part or "sdf_cond" in part:
            continue
        tables = re.sub(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)(\(\w+\) \{\s*values\()(.*?)(\);)",
                        lambda found: found[1] + found[2] + re.sub(
                            r"-?\d+\.?\d*(?:e-?\d+)?", lambda n: f"{float(n[0]) + delta:.5f}", found[3]) + found[4],
                        part, flags=re.S)
        body = body[:group.start()] + tables + body[group.end():]
        changed += 1
    if not changed:
        raise SystemExit(f"views_faults: pin {pin} has no {timing_type} arc")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--views", help="folder of the views to copy and spoil")
    parser.add_argument("--out", help="folder of the faulty copies")
    parser.add_argument("--report", help="report of the check on the copies, to be matched with the faults")
    args = parser.parse_args()
    faults = read_faults(args.faults)

    if args.report:
        report = Path(args.report).read_text()
        missed = []
        for fault in faults:
            if fault[0] == "pin":
                pattern = rf"^FAIL .*abstract: pin {re.escape(fault[1])} "
            else:
                kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}[fault[4]]
                pattern = rf"^FAIL {re.escape(fault[1])} {re.escape(fault[2])}: {kind} {re.escape(fault[3])} "
            found = re.search(pattern, report, re.M)
            print(("found  " if found else "MISSED ") + " ".join(map(str, fault)))
            if not found:
                missed.append(fault)
        if not re.search(r"^\d+ passed, [1-9]\d* failed$", report, re.M):
            print("MISSED the check did not fail")
            missed.append("verdict")
        return 1 if missed else 0

    views, out = Path(args.views), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for view in [views / "ofe.lef", *sorted(views.glob("ofe_*.lib"))]:
        shutil.copy(view, out / view.name)
    for fault in faults:
        if fault[0] == "pin":
            path = out / "ofe.lef"
            path.write_text(move_pin(path.read_text(), *fault[1:]))
        else:
            # The views' names: ofe_CORNER.lib in func, ofe_MODE_CORNER.lib in another mode
            mode, corner = fault[1:3]
            path = out / (f"ofe_{corner}.lib" if mode == "func" else f"ofe_{mode}_{corner}.lib")
            if not path.exists():
                raise SystemExit(f"views_faults: no view {path.name} for {mode} at {corner}")
            path.write_text(raise_arc(path.read_text(), *fault[3:]))
        print("views_faults: " + " ".join(map(str, fault)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
