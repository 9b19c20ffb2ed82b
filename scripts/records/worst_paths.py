"""Worst setup and hold path of each mode of a sign-off run, for runs/.

Usage: worst_paths.py SIGNOFF_FOLDER LEVEL RUN OUT_FOLDER

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of the sign-off run's folder
for every mode and corner, and writes OUT_FOLDER/LEVEL_MODE_CHECK.txt with the
path of least slack over the three corners. A missing or unreadable report
stops the script before any file is written.
"""
import pathlib
import re
import sys

from release_tables import CORNERS, MODES, load

CHECKS = ["setup", "hold"]


def worst_path(report):
    if not report.is_file():
        sys.exit(f"{report} is missing")
    text = report.read_text()
    paths = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    if not paths:
        sys.exit(f"{report} holds no path")
    scored = []
    for path in paths:
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not slack:
            sys.exit(f"{report}: a path has no slack line")
        scored.append((float(slack.group(1)), path.rstrip() + "\n"))
    return min(scored, key=lambda item: item[0])


def main():
    if len(sys.argv) != 5 or not sys.argv[3]:
        sys.exit(__doc__)
    folder, level, run, out = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3], pathlib.Path(sys.argv[4])

    # Sign-off names its run after the configuration, so a folder of the other level is caught here.
    name = load(folder / "report.json").get("name")
    if name != level:
        sys.exit(f"{folder} is a sign-off run of {name}, not of {level}")

    # WORST PATH OVER CORNERS
    worst = {}
    for mode in MODES:
        for check in CHECKS:
            candidates = []
            for corner in CORNERS:
                slack, path = worst_path(folder / "timing" / mode / corner / f"{check}.rpt")
                candidates.append((slack, corner, path))
            worst[mode, check] = min(candidates, key=lambda item: item[0])

    # RECORDS
    out.mkdir(parents=True, exist_ok=True)
    for (mode, check), (slack, corner, path) in worst.items():
        target = out / f"{level}_{mode}_{check}.txt"
        target.write_text(f"# Run {run}, {level}, {mode}, {check} at {corner}: worst path of the sign-off reports\n"
                          f"# over {len(CORNERS)} corners, written by scripts/records/worst_paths.py from {folder.name}.\n"
                          f"{path}")
        start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
        print(f"{run} {level} {mode:7} {check:5} {corner:15} {slack:+.4f} ns  {start} -> {end}")


main()
