#!/usr/bin/env python3
# One tool run of a check, logged and timed

import argparse
import re
import subprocess
import sys
import threading
import time

from check_result import fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    parser.add_argument("--out", help="figure file, written on a failure")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail(args.check, args.level, "no command to run", args.out)

    # run and keep the log
    # The judge prints the verdict, so the tool's own verdict line is only logged.
    progress = re.compile(rf"^({re.escape(args.check)}|check): (?!PASS |FAIL )")
    start = time.monotonic()
    with open(args.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            fail(args.check, args.level, f"cannot start {command[0]}: {error}", args.out)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if progress.match(line):
                print(line.rstrip(), flush=True)
        status = process.wait()
        watchdog.cancel()
    if time.monotonic() - start >= args.timeout:
        fail(args.check, args.level, f"no end after {args.timeout:.0f} s, see {args.log}", args.out)
    if status != 0:
        fail(args.check, args.level, f"{command[0]} ended with status {status}, see {args.log}", args.out)
    print(f"{args.check}: {command[0]} done in {time.monotonic() - start:.0f} s, log in {args.log}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
