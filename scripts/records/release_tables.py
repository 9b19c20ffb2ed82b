"""Tables of a release run for its record in runs/, in reStructuredText.

Usage: release_tables.py CHECKOUT RUN_LANE RUN_TOP

CHECKOUT is the release checkout. The sign-off reports are read from
build/signoff/destage_lane and destage_top (the runs of 'make signoff') and
build/signoff/release_lane and release_top (the release runs), the stage
times from build/LEVEL/logs/*.time, and the steps from build/release/steps.txt.
A missing report or figure stops the script.
"""
import json
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LEVELS = ["destage_lane", "destage_top"]


def load(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    return json.loads(path.read_text())


def figure(report, name):
    if name not in report["figures"]:
        sys.exit(f"{report['name']}: no figure {name}")
    return report["figures"][name]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def total_negative_slack(folder, mode, corner):
    report = folder / "timing" / mode / corner / "setup.rpt"
    if not report.is_file():
        sys.exit(f"{report} is missing")
    slacks = [float(value) for value in re.findall(r"^\s*(-[0-9.]+)\s+slack \(VIOLATED\)", report.read_text(), re.M)]
    return sum(slacks)


def verdicts(reports):
    rows = []
    for name, report in reports:
        counts = {}
        failed = []
        for check, body in report["checks"].items():
            counts[body["status"]] = counts.get(body["status"], 0) + 1
            if body["status"] in ("fail", "open"):
                items = [item["name"] for item in body.get("items", []) if item["status"] in ("fail", "open")]
                failed.append(f"{check} ({body['status']}: {', '.join(items[:3]) or 'no item'})")
        rows.append([name, report["verdict"], counts.get("pass", 0), counts.get("fail", 0),
                     counts.get("open", 0), "; ".join(failed) or "none"])
    return table(["run", "verdict", "passed", "failed", "open", "failed or open"], rows)


def timing(folder, report):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns")
            tns = total_negative_slack(folder, mode, corner) if setup < 0 else 0.0
            rows.append([mode, corner, f"{setup:+.3f}", f"{tns:.3f}", f"{hold:+.3f}"])
    return table(["mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "hold WNS (ns)"], rows)


def ir(report):
    rows = []
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            rows.append([item["name"].split("/", 1)[1], item["status"], item["text"]])
    if not rows:
        sys.exit(f"{report['name']}: the ir check has no drop item")
    return table(["rail", "status", "sign-off's line"], rows)


def physical(reports):
    rows = []
    for name, report in reports:
        rows.append([name, f"{figure(report, 'die_width_um'):,.2f} x {figure(report, 'die_height_um'):,.2f}",
                     f"{figure(report, 'die_area_um2'):,.2f}", f"{figure(report, 'utilisation_pct'):.2f}",
                     f"{figure(report, 'cell_area_um2'):,.0f}", figure(report, "placed_cells"),
                     f"{figure(report, 'power_mw'):.1f}", f"{figure(report, 'clock_skew_ns'):.3f}",
                     f"{figure(report, 'port_skew_ns'):.3f}", f"{figure(report, 'clock_slew_ps'):.1f}"])
    return table(["level", "outline (um)", "die area (um2)", "core use (%)", "cell area (um2)", "placed cells",
                  "power (mW)", "clock skew (ns)", "port skew (ns)", "clock pin slew (ps)"], rows)


def stage_times(checkout):
    rows = []
    for level in LEVELS:
        for path in sorted((checkout / "build" / level / "logs").glob("*.time")):
            match = re.match(r"^(\S+): ([0-9.]+) s elapsed", path.read_text())
            if not match:
                sys.exit(f"{path}: unparsed line")
            rows.append([level, match.group(1), f"{float(match.group(2)) / 60:.1f}"])
    return table(["level", "stage", "minutes"], rows)


def check_times(reports):
    rows = []
    for name, report in reports:
        for check, body in report["checks"].items():
            if body.get("seconds"):
                rows.append([name, check, f"{body['seconds'] / 60:.1f}"])
    return table(["run", "check", "minutes"], rows)


def main():
    checkout = pathlib.Path(sys.argv[1])
    run_lane, run_top = sys.argv[2:4]
    signoff = checkout / "build" / "signoff"
    runs = [(f"{run_lane} destage_lane", signoff / "destage_lane"), (f"{run_top} destage_top", signoff / "destage_top"),
            (f"{run_lane} destage_lane --release", signoff / "release_lane"),
            (f"{run_top} destage_top --release", signoff / "release_top")]
    reports = [(name, load(folder / "report.json")) for name, folder in runs]
    steps = checkout / "build" / "release" / "steps.txt"
    if not steps.is_file():
        sys.exit(f"{steps} is missing")
    print("Verdicts\n--------\n")
    print(verdicts(reports))
    for name, folder in runs[:2]:
        report = dict(reports)[name]
        print(f"Timing of {name}\n{'-' * (10 + len(name))}\n")
        print(timing(folder, report))
        print(f"IR of {name}\n{'-' * (6 + len(name))}\n")
        print(ir(report))
    print("Outline, use and power\n----------------------\n")
    print(physical(reports[:2]))
    print("Steps\n-----\n\n::\n")
    print("".join("  " + line for line in steps.read_text().splitlines(True)))
    print("Stage times\n-----------\n")
    print(stage_times(checkout))
    print("Check times\n-----------\n")
    print(check_times(reports[:2]))


if __name__ == "__main__":
    main()
