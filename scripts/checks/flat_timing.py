#!/usr/bin/env python3
# Setup and hold of the flat hierarchy

import argparse
import os

from check_result import fail, finish

CHECK = "flat-timing"
KEYS = ("setup_slack_ps", "setup_tns_ps", "hold_slack_ps", "hold_tns_ps")


def read_report(path, level):
    if not os.path.isfile(path):
        fail(CHECK, level, f"no timing report {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("mode", "corner"):
                values[words[0]] = words[1]
            elif len(words) == 2 and words[0] in KEYS:
                try:
                    values[words[0]] = float(words[1])
                except ValueError:
                    fail(CHECK, level, f"unparsed value in {path}: {line.strip()}")
            else:
                fail(CHECK, level, f"unparsed line in {path}: {line.strip()}")
    missing = [key for key in ("mode", "corner") + KEYS if key not in values]
    if missing:
        fail(CHECK, level, f"{path} lacks {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="one report per mode and corner")
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # judge every mode and corner
    passed = True
    figures = []
    worst_setup = worst_hold = None
    print(f"{CHECK}: mode   corner  setup ps   tns ps    hold ps   tns ps")
    for path in args.reports:
        values = read_report(path, args.level)
        ok = values["setup_slack_ps"] >= 0.0 and values["hold_slack_ps"] >= 0.0
        passed &= ok
        print(f"{CHECK}: {values['mode']:6} {values['corner']:6} {values['setup_slack_ps']:9.1f} "
              f"{values['setup_tns_ps']:9.1f} {values['hold_slack_ps']:9.1f} {values['hold_tns_ps']:9.1f}"
              f"{'' if ok else '  miss'}")
        name = f"{values['mode']}_{values['corner']}"
        figures.append(f"{name}_setup_ps={values['setup_slack_ps']:.1f} {name}_hold_ps={values['hold_slack_ps']:.1f}")
        worst_setup = min(values["setup_slack_ps"], worst_setup if worst_setup is not None else float("inf"))
        worst_hold = min(values["hold_slack_ps"], worst_hold if worst_hold is not None else float("inf"))
    text = f"worst setup slack {worst_setup:.1f} ps, worst hold slack {worst_hold:.1f} ps over {len(args.reports)} mode and corner runs"
    finish(CHECK, args.level, passed, text, " ".join(figures), args.out)


if __name__ == "__main__":
    main()
