#!/usr/bin/env python3
# Verdict of a check simulation

import argparse
import re

from check_result import fail, finish


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", help="figure file")
    args = parser.parse_args()

    # find the testbench's verdict
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(args.check, args.level, str(error), args.out)
    pattern = re.compile(rf"^{re.escape(args.check)}: (PASS|FAIL) {re.escape(args.level)} (.*)$")
    verdicts = [match for match in map(pattern.match, lines) if match]
    if len(verdicts) != 1:
        fail(args.check, args.level, f"{len(verdicts)} verdict lines in {args.log}", args.out)
    verdict, text = verdicts[0].groups()
    finish(args.check, args.level, verdict == "PASS", text, text, args.out)


if __name__ == "__main__":
    main()
