#!/usr/bin/env python3
"""Slack from the hand-off views against the last whole sign-off run."""

import argparse
import json
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_results(folder, session):
    path = folder / f"{session}.tsv"
    if not path.is_file():
        raise ValueError(f"no result from session {session} ({path})")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"unreadable line in {path}: {line!r}")
        found[fields[3]] = (float(fields[4]), fields[5])
    return found


def signoff_figure(folder, name):
    path = folder / "report.json"
    if not path.is_file():
        raise ValueError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("not_run"):
        raise ValueError(f"{path} is a partial run, it left out {', '.join(report['not_run'])}")
    figures = report.get("figures", {})
    if name not in figures:
        raise ValueError(f"{path} has no figure {name}")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "FOLDER"),
                        help="a level and the folder of its sign-off run")
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("sessions", nargs="+", help="level.mode.corner")
    args = parser.parse_args()
    runs = {level: Path(folder) for level, folder in args.run}
    for level, folder in runs.items():
        print(f"check-views: {level} against the sign-off run in {folder}")

    # Compare each session's setup and hold slack with the figures of the same mode and corner
    rows = []
    failures = []
    for session in args.sessions:
        level, mode, corner = session.split(".")
        try:
            views = read_results(args.results, session)
        except ValueError as error:
            failures.append(str(error))
            rows += [(level, mode, corner, check, "-", "-", "-", "fail") for check in CHECKS]
            continue
        for check in CHECKS:
            figure = f"{check}_slack_{mode}_{corner}_ns"
            try:
                if check not in views:
                    raise ValueError(f"session {session} gave no {check} slack")
                slack, path = views[check]
                if level not in runs:
                    raise ValueError(f"no sign-off run given for {level}")
                reference = signoff_figure(runs[level], figure)
            except ValueError as error:
                failures.append(str(error))
                rows.append((level, mode, corner, check, "-", "-", "-", "fail"))
                continue
            difference = (slack - reference) * 1000.0
            status = "pass" if abs(difference) <= args.tolerance_ps else "fail"
            if status == "fail":
                failures.append(f"{session} {check} slack {slack * 1000:.1f} ps against {reference * 1000:.1f} ps"
                                f" of sign-off ({path})")
            rows.append((level, mode, corner, check, f"{reference * 1000:.1f}", f"{slack * 1000:.1f}",
                         f"{difference:+.1f}", status))

    # Print the table
    header = ("level", "mode", "corner", "check", "sign-off ps", "views ps", "difference ps", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("check-views: " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    for failure in failures:
        print(f"check-views: FAIL {failure}")
    if failures:
        failed = sum(1 for row in rows if row[-1] == "fail")
        print(f"check-views: {failed} of {len(rows)} comparisons failed (tolerance {args.tolerance_ps:g} ps)")
        return 1
    print(f"check-views: all {len(rows)} comparisons within {args.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
