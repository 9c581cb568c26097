#!/usr/bin/env python3
# Result line and figure file of a check

import argparse
import os
import sys


def finish(check, level, passed, text, figure, out):
    """Print the verdict, write the one-line figure and exit."""
    verdict = "PASS" if passed else "FAIL"
    print(f"{check}: {verdict} {level} {text}")
    if out:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w") as handle:
            handle.write(f"{check} {level} {verdict} {figure}\n")
    sys.exit(0 if passed else 1)


def fail(check, level, reason, out=None):
    """Stop on an input that cannot be read."""
    finish(check, level, False, reason, "unread", out)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--fail", required=True, help="reason of the failure")
    parser.add_argument("--out", help="figure file")
    arguments = parser.parse_args()
    fail(arguments.check, arguments.level, arguments.fail, arguments.out)
