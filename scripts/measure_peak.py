#!/usr/bin/env python3
# Peak memory and wall time of a command

import argparse
import csv
import json
import os
import signal
import subprocess
import sys
import time

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
MB = 1024 * 1024


def read_processes():
    # Read every process's parent, session, resident pages and name
    processes = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat_file:
                stat = stat_file.read()
            with open(f"/proc/{entry}/statm") as statm_file:
                resident_pages = int(statm_file.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        name = stat[stat.find("(") + 1:stat.rfind(")")]
        fields = stat[stat.rfind(")") + 2:].split()
        processes[int(entry)] = {
            "parent": int(fields[1]),
            "session": int(fields[3]),
            "rss": resident_pages * PAGE_BYTES,
            "name": name,
        }
    return processes


def tree_of(root, session, processes):
    # Collect the root, its descendants and whatever stayed in its session
    children = {}
    for pid, process in processes.items():
        children.setdefault(process["parent"], []).append(pid)
    members = set()
    pending = [root]
    while pending:
        pid = pending.pop()
        if pid in members or pid not in processes:
            continue
        members.add(pid)
        pending.extend(children.get(pid, []))
    members.update(pid for pid, process in processes.items() if process["session"] == session)
    return members


def working_folder(pid, base):
    # Name a process's folder relative to the command's own
    try:
        folder = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return "?"
    relative = os.path.relpath(folder, base)
    return "." if relative == "." else relative


def sample(root, session, base):
    processes = read_processes()
    members = tree_of(root, session, processes)
    total = sum(processes[pid]["rss"] for pid in members)
    largest = sorted(members, key=lambda pid: processes[pid]["rss"], reverse=True)[:3]
    top = [f"{processes[pid]['name']}@{working_folder(pid, base)}={processes[pid]['rss'] / MB:.0f}" for pid in largest]
    return len(members), total, top


def measure(command, interval=2.0, series=None, label=None, echo=True):
    """Run a command and return its exit status, wall time and peak summed resident memory."""
    base = os.getcwd()
    start = time.monotonic()
    started_at = time.time()
    try:
        process = subprocess.Popen(command, start_new_session=True)
    except OSError as error:
        return {"label": label, "command": command, "status": 127, "error": str(error), "wall_s": 0.0,
                "peak_mb": 0.0, "peak_at_s": 0.0, "peak_top": [], "cpu_s": 0.0, "cores": 0.0, "samples": 0}

    # Pass a stop request on to the whole process group
    def forward(number, _frame):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            pass
    previous = {number: signal.signal(number, forward) for number in (signal.SIGINT, signal.SIGTERM)}

    writer = None
    series_file = None
    if series:
        os.makedirs(os.path.dirname(os.path.abspath(series)), exist_ok=True)
        series_file = open(series, "w", newline="")
        writer = csv.writer(series_file)
        writer.writerow(["elapsed_s", "processes", "rss_mb", "largest"])

    # Sample every interval, and look for the exit ten times as often
    peak = {"mb": 0.0, "at": 0.0, "top": []}
    samples = 0
    ended = None
    next_sample = time.monotonic()
    while ended is None:
        if time.monotonic() >= next_sample:
            elapsed = time.monotonic() - start
            count, total, top = sample(process.pid, process.pid, base)
            samples += 1
            if total / MB > peak["mb"]:
                peak = {"mb": total / MB, "at": elapsed, "top": top}
            if writer:
                writer.writerow([f"{elapsed:.1f}", count, f"{total / MB:.0f}", " ".join(top)])
                series_file.flush()
            next_sample += interval
        time.sleep(min(interval / 10, 0.2))
        pid, wait_status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid == process.pid:
            ended = (wait_status, usage)
    wait_status, usage = ended
    status = os.waitstatus_to_exitcode(wait_status)
    process.returncode = status

    for number, handler in previous.items():
        signal.signal(number, handler)
    if series_file:
        series_file.close()
    wall = time.monotonic() - start
    result = {
        "label": label,
        "command": command,
        "status": status,
        "started": time.strftime("%Y-%m-%dT%H:%M:%S", time.localtime(started_at)),
        "wall_s": round(wall, 1),
        "peak_mb": round(peak["mb"]),
        "peak_at_s": round(peak["at"], 1),
        "peak_top": peak["top"],
        "cpu_s": round(usage.ru_utime + usage.ru_stime, 1),
        "cores": round((usage.ru_utime + usage.ru_stime) / wall, 2) if wall > 0 else 0.0,
        "largest_process_mb": round(usage.ru_maxrss / 1024),
        "samples": samples,
    }
    if echo:
        name = label or os.path.basename(command[0])
        print(f"measure: {name}: exit {status}, wall {wall:.0f} s, peak {peak['mb'] / 1024:.1f} GB at {peak['at']:.0f} s"
              f" ({' '.join(peak['top'])}), {result['cores']:.1f} cores on average", file=sys.stderr, flush=True)
    return result


def main():
    parser = argparse.ArgumentParser(description="Run a command and sample the summed resident memory of its "
                                     "process tree from /proc.")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--csv", help="time series: elapsed time, process count, summed RSS, three largest")
    parser.add_argument("--summary", help="JSON file of the exit status, wall time and peak")
    parser.add_argument("--label", help="name printed with the result")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command to run")
    if args.interval <= 0:
        parser.error("the interval must be positive")
    if not os.path.isfile("/proc/self/statm"):
        print("measure: no /proc/self/statm, cannot sample memory", file=sys.stderr)
        return 2

    result = measure(command, args.interval, args.csv, args.label)
    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as summary:
            json.dump(result, summary, indent=1)
            summary.write("\n")
    if result.get("error"):
        print(f"measure: cannot start {command[0]}: {result['error']}", file=sys.stderr)
    return result["status"] if result["status"] >= 0 else 128 - result["status"]


if __name__ == "__main__":
    sys.exit(main())
