"""Static IR drop summed over the hardened levels, against one chip limit.

Usage: python3 scripts/check_ir.py [--supply V] [--scale X] [--limit-pct P]
           [--workload RUN] LEVEL=SIGNOFF_DIR ...
"""
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL = re.compile(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
DROP = re.compile(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at ")


class InputError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power or ir check ({error})")
    total = None
    for item in power.get("items", []):
        if item.get("name") == "total":
            total = TOTAL.search(item.get("text", ""))
    if total is None:
        raise InputError(f"{path}: the power check gives no total on a named run")
    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match:
            figures = DROP.match(item.get("text", ""))
            if figures is None:
                raise InputError(f"{path}: unparsed ir item {item['name']}: {item.get('text')}")
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)))
    figures = {name: value.get("value") for name, value in power.get("figures", {}).items()}
    return {
        "power_mw": float(total.group(1)),
        "run": total.group(2),
        "corner": total.group(4),
        "macro_mw": figures.get("macro_power_mw"),
        "notes": power.get("notes", []),
        "drops": drops,
    }


def worst_drop(path, rail, supply):
    """Worst drop in volts over every node of the rail, and where it lies."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage" or header[3:5] != ["X location", "Y location"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except (IndexError, ValueError):
                voltage = math.nan
            if len(row) != 6 or not math.isfinite(voltage):
                raise InputError(f"{path}:{number}: unparsed line {','.join(row)!r}")
            drop = supply - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]} ({x:.2f}, {y:.2f})")
    if worst is None:
        raise InputError(f"{path}: no nodes")
    return worst


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply (V)")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the run's power")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the summed drop (%% of supply)")
    parser.add_argument("--workload", default="test=workload", help="the run whose power is peak power")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=SIGNOFF_DIR")
    args = parser.parse_args(argv[1:])

    failures = []
    estimates = []
    sums = {rail: 0.0 for rail in RAILS}
    counted = {rail: 0 for rail in RAILS}
    print(f"{'rail':4}  {'level':14} {'worst mV':>9} {'at run %':>9} {'x' + str(args.scale) + ' %':>9}  where")
    for spec in args.levels:
        level, _, folder = spec.partition("=")
        folder = Path(folder)
        try:
            report = read_report(folder)
        except InputError as error:
            failures.append(f"{level}: {error}")
            continue

        # PEAK POWER
        # The drop is static, so it scales with the current and the power. The
        # run must be the workload's, whose power is peak power.
        if report["run"] != args.workload:
            failures.append(f"{level}: power comes from the run {report['run']}, not {args.workload}")
            continue
        volts = re.search(r"_(\d+)p(\d+)V_", report["corner"])
        if volts is None or abs(float(f"{volts.group(1)}.{volts.group(2)}") - args.supply) > 1e-6:
            failures.append(f"{level}: power corner {report['corner']} is not at the {args.supply} V supply")
            continue
        if report["macro_mw"]:
            estimates.append(f"estimate: {level} power at {report['corner']} only, {report['macro_mw']:.1f} of "
                             f"{report['power_mw']:.1f} mW in macros (the SRAMs' views at that corner, and each hardened block's own run)")
        for note in report["notes"]:
            if "counts with" in note:
                estimates.append(f"estimate: {level}: {note}")

        for rail in RAILS:
            try:
                drop, where = worst_drop(folder / "ir" / f"{rail}.voltage.csv", rail, args.supply)
            except InputError as error:
                failures.append(f"{level} {rail}: {error}")
                continue
            if rail not in report["drops"]:
                failures.append(f"{level} {rail}: no drop/{rail} item in the ir check")
                continue

            # The report rounds to three digits, so the two agree within 1%.
            reported_pct, reported_mv = report["drops"][rail]
            if abs(drop * 1000 - reported_mv) > 0.01 * reported_mv + 0.001:
                failures.append(f"{level} {rail}: worst drop {drop * 1000:.3f} mV in the voltages, "
                                f"{reported_mv} mV in the report")
            if abs(reported_mv / 10 / args.supply - reported_pct) > 0.01 * reported_pct + 0.0001:
                failures.append(f"{level} {rail}: the report's {reported_pct}% is not of a {args.supply} V supply")
            pct = 100 * drop / args.supply
            sums[rail] += pct
            counted[rail] += 1
            mark = "  (estimate)" if report["macro_mw"] else ""
            print(f"{rail:4}  {level:14} {drop * 1000:9.3f} {pct:9.4f} {pct * args.scale:9.4f}  {where}{mark}")

    # SUM
    for rail in RAILS:
        total = sums[rail] * args.scale
        verdict = "ok" if total <= args.limit_pct else "FAIL"
        if counted[rail] < len(args.levels):
            verdict = f"incomplete, {counted[rail]} of {len(args.levels)} levels"
        print(f"{rail:4}  {'sum':14} {'':9} {sums[rail]:9.4f} {total:9.4f}  limit {args.limit_pct}%  {verdict}")
        if total > args.limit_pct:
            failures.append(f"{rail}: {total:.4f}% at {args.scale} times peak power, over {args.limit_pct}%")
    for line in estimates:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print(f"check-ir: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
