#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : hand-off manifest and copies of small views
# =============================================================================

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES   = ("func", "shift")

SCRIPT = "flow/lib/handoff.tcl"


# Each view: kind, corner or mode, file name, committed, generator
def views_of(level):
    views = [("gds", "", f"{level}.gds", False, "flow finish stage, KLayout merge (6_final.gds)"),
             ("lef", "", f"{level}.lef", True, f"OpenROAD write_abstract_lef ({SCRIPT})"),
             ("netlist", "", f"{level}.v", False, "sign-off export of the database (layout/final.v)")]
    for corner in CORNERS:
        views.append(("liberty", corner, f"{level}_{corner}.lib", True,
                      f"OpenROAD write_timing_model on sign-off parasitics ({SCRIPT})"))
    for corner in CORNERS:
        views.append(("spef", corner, f"{level}_{corner}.spef", False, "sign-off extraction (parasitics)"))
    for mode in MODES:
        views.append(("sdc", mode, f"{level}_{mode}.sdc", True,
                      f"OpenSTA write_sdc of constraints/{level}.sdc in mode {mode} ({SCRIPT})"))
    return views


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(text):
    found = {}
    for item in text.split():
        if "=" not in item:
            raise ValueError(f"'{item}' is not LEVEL=VALUE")
        key, value = item.split("=", 1)
        found[key] = value
    return found


def head_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


# The views must come from the database that sign-off judged.
def signoff_state(results, signoff):
    database = os.path.join(results, "6_final.odb")
    report_path = os.path.join(signoff, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"no sign-off report {report_path} ({error})"
    judged = report.get("inputs", {}).get(os.path.normpath(database))
    if judged is None:
        return None, f"{report_path} does not name {database}"
    if judged != checksum(database):
        return None, f"{database} is not the database that {report_path} judged"
    return report.get("verdict", "unknown"), None


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest and copy the small views.")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--views", required=True, help="folder of the views, one folder a level")
    parser.add_argument("--out", required=True, help="folder for the manifest and the small views")
    parser.add_argument("--level", action="append", required=True, help="LEVEL:RESULTS:SIGNOFF folders (repeat)")
    parser.add_argument("--runs", default="", help="LEVEL=RUN, separated by spaces")
    parser.add_argument("--commits", default="", help="LEVEL=COMMIT, separated by spaces")
    arguments = parser.parse_args()

    try:
        runs = pairs(arguments.runs)
        commits = pairs(arguments.commits)
    except ValueError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    problems = []
    for entry in arguments.level:
        level, results, signoff = entry.split(":")
        verdict, problem = signoff_state(results, signoff)
        if problem:
            problems.append(problem)
            continue
        for kind, scope, name, committed, generator in views_of(level):
            path = os.path.join(arguments.views, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"{path} was not written")
                continue
            shown = path
            if committed:
                shown = os.path.join(arguments.out, name)
                shutil.copyfile(path, shown)
            rows.append([level, kind, scope, shown, "yes" if committed else "no", generator,
                         os.path.join(results, "6_final.odb"), runs.get(level, "not given"),
                         commits.get(level, head_commit()), verdict, checksum(path), os.path.getsize(path)])

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        return 1

    manifest = os.path.join(arguments.out, "manifest.csv")
    with open(manifest, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "view", "corner_or_mode", "file", "committed", "generator", "database",
                         "run", "commit", "signoff_verdict", "sha256", "bytes"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} views of {arguments.variant} in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
