#!/usr/bin/env python3
# Release sign-off of every build as one job graph

import argparse
import csv
import json
import os
import subprocess
import sys
import time
from dataclasses import dataclass, replace

MEMORY_LIMIT_GB = 44.0
CORE_LIMIT = 15
LAYOUT_LIMIT = 2
TOP_SIGNOFF_LIMIT = 1
POLL_S = 5.0

# A top sign-off peaks while its two mutant proofs run, from about 4 to 16 minutes in on the
# machine that the table was measured on. A running one counts at its peak until its sampled
# memory has passed PEAK_SEEN_GB and fallen back below its base, since the proofs start later
# on a slower machine.
TOP_PEAK_WINDOW_S = (180, 1020)
TOP_BASE_GB = 18.0

# The peaks measured so far range from 40.5 to 45.2 GB, so the peak takes the whole limit
# and nothing else runs beside it
TOP_PEAK_GB = MEMORY_LIMIT_GB
PEAK_SEEN_GB = 30.0

# Hold back a job that could still run when the next top sign-off is due, with this margin on
# its predicted time, because the gate-level runs slow down far more than the rest on a slower
# machine
RESERVE_MARGIN = 2.0
SPEED_RANGE = (0.5, 3.0)
BUILDS = ("900", "1100", "compact", "compact-eco")
RECORD = False
SAMPLER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_peak.py")


@dataclass
class Job:
    name: str
    grade: str
    targets: list
    needs: list
    kind: str
    minutes: float
    memory_gb: float
    cores: int
    makes: tuple = ()
    settings: tuple = ()
    peak_window_s: tuple = None
    base_gb: float = 0.0

    def memory_at(self, elapsed_s, peak_over=None, speed=1.0):
        """Estimated memory after elapsed_s seconds of the job.

        peak_over is None where the peak is placed by its window, scaled by speed, and
        otherwise says whether the running job's peak has been seen to end."""
        if self.peak_window_s is None:
            return self.memory_gb
        if peak_over is not None:
            return self.base_gb if peak_over else self.memory_gb
        start, end = self.peak_window_s
        return self.memory_gb if start * speed <= elapsed_s < end * speed else self.base_gb


def grade_folder(build, grade):
    return {"900": build, "1100": f"{build}/grade-1100", "compact": f"{build}/compact"}[grade]


def tile_files(folder):
    tile = f"{folder}/vtx_tile"
    return (f"{tile}/place.odb", f"{tile}/final.odb", f"{tile}/final/vtx_tile.gds", f"{tile}/views/vtx_tile.lef",
            f"{tile}/views/vtx_tile_SS.lib", f"{tile}/views/vtx_tile_TT.lib", f"{tile}/views/vtx_tile_FF.lib")


def top_files(folder, name):
    top = f"{folder}/{name}"
    return (f"{top}/final.odb", f"{top}/final/coulee_vtx.gds")


def job_table(build):
    """Every job of the four builds, in the order in which ready jobs are started.

    Minutes are the wall times of the release 1.3 run, but for the tile sign-offs, which run
    4 jobs here and take the time measured so at 900 MHz, scaled for the other builds. Memory
    is the measured peak in GB and cores the measured average, rounded up. A top sign-off
    takes the whole memory limit at its peak, and the 57 minutes of the metal-only change's
    whole run stand for its own."""
    sources = (f"{build}/eco/src/applied", f"{build}/eco-csr/src/applied")
    compact_sources = f"{build}/eco-compact/src/applied"
    jobs = [
        Job("sources", "900", ["eco-sources", "eco-csr-sources"], [], "other", 0.1, 0.1, 1, makes=sources),
        Job("compact-eco sources", "compact", ["eco-compact-sources"], ["sources"], "other", 0.1, 0.1, 1,
            makes=(compact_sources,)),
    ]
    figures = {
        "900": dict(tile_layout=1.5, top_layout=3.7, tile_signoff=16.3, top_signoff=66.7, checks=10.3, gates=5.9,
                    views=12.9, view_checks=3.6),
        "1100": dict(tile_layout=1.7, top_layout=2.3, tile_signoff=13.5, top_signoff=68.1, checks=13.7, gates=5.2,
                     views=12.6, view_checks=3.8),
        "compact": dict(tile_layout=1.2, top_layout=2.2, tile_signoff=13.0, top_signoff=58.6, checks=12.6, gates=4.7,
                        views=12.5, view_checks=3.6),
    }
    for grade, minutes in figures.items():
        folder = grade_folder(build, grade)
        released = grade == "900"
        top_name = "coulee_vtx_eco" if released else "coulee_vtx"
        top_made = (f"{folder}/coulee_vtx/place.odb",) + top_files(folder, "coulee_vtx")
        if released:
            top_made += top_files(folder, "coulee_vtx_eco")
        layout_needs = [] if released else ["sources"]
        frozen_needs = [] if released else ["900 tile layout"]
        top_frozen_needs = [] if released else ["900 top layout"]
        view_checks = ["check-views", "check-release-views"]
        # The feed point check reads the released outlines of the 900 MHz layouts, and the
        # derivative's own outlines too
        feed_needs = ["900 tile layout", "900 top layout"]
        if grade == "compact":
            feed_needs += ["compact tile layout", "compact top layout"]
        jobs += [
            Job(f"{grade} tile layout", grade, ["tile-final", "tile-views"], layout_needs, "layout",
                minutes["tile_layout"], 1.3, 3, makes=tile_files(folder)),
            Job(f"{grade} top layout", grade, ["eco-final" if released else "top-final"],
                [f"{grade} tile layout", "sources"], "layout", minutes["top_layout"], 2.5, 3, makes=top_made),
            Job(f"{grade} tile sign-off", grade, ["tile-signoff"], [f"{grade} tile layout"] + frozen_needs, "other",
                minutes["tile_signoff"], 12.0, 5,
                settings=("THREADS=4", f"SIGNOFF_OUT={folder}/signoff/vtx_tile")),
            Job(f"{grade} top sign-off", grade, ["eco-signoff" if released else "top-signoff"],
                [f"{grade} top layout", f"{grade} tile sign-off", "sources"] + top_frozen_needs, "top-signoff",
                minutes["top_signoff"], TOP_PEAK_GB, 5, settings=(f"SIGNOFF_OUT={folder}/signoff/{top_name}",),
                peak_window_s=TOP_PEAK_WINDOW_S, base_gb=TOP_BASE_GB),
            Job(f"{grade} floorplan checks", grade, ["tile-check", "top-check"],
                [f"{grade} tile layout", f"{grade} top layout"], "other", 0.3, 0.5, 2),
            Job(f"{grade} checks", grade, ["checks"], [f"{grade} tile layout", f"{grade} top layout", "sources"],
                "other", minutes["checks"], 4.5, 3),
            Job(f"{grade} gate runs", grade, ["sim-gates"], [f"{grade} top layout", "sources"], "other",
                minutes["gates"], 4.2, 4, settings=("GATES_TESTS=workload core_reset stall_counter",)),
            Job(f"{grade} power sources", grade, ["check-power-sources"], feed_needs, "other", 0.1, 0.1, 1),
            Job(f"{grade} views", grade, ["views"],
                [f"{grade} {step}" for step in ("tile sign-off", "top sign-off", "floorplan checks", "checks",
                                                "gate runs", "power sources")], "other", minutes["views"], 2.0, 1),
            Job(f"{grade} view checks", grade, view_checks, [f"{grade} views"], "other", minutes["view_checks"], 1.0,
                1),
        ]

    # Metal-only change of the derivative on release 1.3's compact top
    # Its checks, gate runs and views share the tile's results and folders with the
    # derivative's own, so each follows the derivative's job of the same kind.
    compact = grade_folder(build, "compact")
    changed = (f"TOP_RESULT_DIR={compact}/coulee_vtx_metal_eco",)
    gates = "GATES_TESTS=workload core_reset stall_counter status_dropped output_idle reset_first_access"
    jobs += [
        Job("compact-eco layout", "compact", ["spare-eco-final"],
            ["compact tile layout", "compact top layout", "compact-eco sources"], "layout", 5.0, 2.5, 3,
            makes=top_files(compact, "coulee_vtx_metal_eco"), settings=changed),
        Job("compact-eco top sign-off", "compact", ["spare-eco-signoff"],
            ["compact-eco layout", "compact tile sign-off", "compact-eco sources"], "top-signoff", 57.0, TOP_PEAK_GB, 5,
            settings=changed + (f"SIGNOFF_OUT={compact}/signoff/coulee_vtx_compact_eco",),
            peak_window_s=TOP_PEAK_WINDOW_S, base_gb=TOP_BASE_GB),
        Job("compact-eco checks", "compact", ["checks"], ["compact-eco layout", "compact checks", "compact-eco sources"],
            "other", 12.8, 4.5, 3, settings=changed),
        Job("compact-eco gate runs", "compact", ["sim-gates"],
            ["compact-eco layout", "compact gate runs", "compact-eco sources"], "other", 4.6, 8.0, 4,
            settings=changed + (gates,)),
        Job("compact-eco views", "compact", ["views"],
            [f"compact-eco {step}" for step in ("top sign-off", "checks", "gate runs")]
            + ["compact views", "compact power sources"], "other", 12.5, 2.0, 1, settings=changed),
        Job("compact-eco view checks", "compact", ["check-views", "check-spare-eco-tile-views"],
            ["compact-eco views", "compact view checks"], "other", 3.6, 1.0, 1, settings=changed),
    ]
    return jobs


def select(jobs, builds):
    """The jobs of the chosen builds and every job they need."""
    by_name = {job.name: job for job in jobs}
    chosen = [job.name for job in jobs if job.name.split(" ")[0] in builds]
    wanted = set()
    while chosen:
        name = chosen.pop()
        if name not in wanted:
            wanted.add(name)
            chosen.extend(by_name[name].needs)
    return [job for job in jobs if job.name in wanted]


def taken_as_built(job, by_name):
    """Files of the jobs that this job needs, which its make must not visit again.

    The make of a job gets these files with -o, so that it never runs the content stamps
    behind them, which another make may be renewing at the same moment."""
    files = []
    pending = list(job.needs)
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        files.extend(by_name[name].makes)
        pending.extend(by_name[name].needs)
    return sorted(set(files))


def make_command(job, by_name, threads, release):
    command = ["make", "--no-print-directory", f"GRADE={job.grade}"]
    if not any(setting.startswith("THREADS=") for setting in job.settings):
        command.append(f"THREADS={threads}")
    for path in taken_as_built(job, by_name):
        command += ["-o", path]
    command += list(job.settings)
    if release:
        command.append("SIGNOFF_RELEASE=1")
    if RECORD:
        command.append("SIGNOFF_RECORD=1")
    return command + job.targets


class Schedule:
    """Starts each job once its needs passed and the limits allow it.

    A live schedule places a running top sign-off's peak by its sampled memory, and scales
    every predicted time by the speed seen so far, the ratio of the finished jobs' wall times
    to the table's."""

    def __init__(self, jobs, memory_limit_gb=MEMORY_LIMIT_GB, core_limit=CORE_LIMIT, live=False):
        self.jobs = jobs
        self.by_name = {job.name: job for job in jobs}
        self.memory_limit_gb = memory_limit_gb
        self.core_limit = core_limit
        self.live = live
        self.state = {job.name: "waiting" for job in jobs}
        self.started = {}
        self.peak_seen = set()
        self.peak_over = set()
        self.table_s = 0.0
        self.taken_s = 0.0

    @property
    def speed(self):
        if self.table_s <= 0:
            return 1.0
        return min(max(self.taken_s / self.table_s, SPEED_RANGE[0]), SPEED_RANGE[1])

    def duration(self, job):
        return job.minutes * 60 * self.speed

    def running(self):
        return [self.by_name[name] for name, state in self.state.items() if state == "running"]

    def memory_of(self, job, elapsed_s):
        if self.live and job.peak_window_s and self.state[job.name] == "running":
            return job.memory_at(elapsed_s, peak_over=job.name in self.peak_over)
        return job.memory_at(elapsed_s, speed=self.speed)

    def sampled(self, job, memory_gb):
        # Mark a top sign-off's peak as over once it has been passed and left
        if memory_gb >= PEAK_SEEN_GB:
            self.peak_seen.add(job.name)
        elif job.name in self.peak_seen and memory_gb < job.base_gb:
            self.peak_over.add(job.name)

    def predicted_end(self, job, now):
        if self.state[job.name] == "running":
            return max(now, self.started[job.name] + self.duration(job))
        if self.state[job.name] in ("passed", "failed", "skipped"):
            return now
        return self.earliest_start(job, now) + self.duration(job)

    def earliest_start(self, job, now):
        return max([now] + [self.predicted_end(self.by_name[need], now) for need in job.needs])

    def next_top_signoff(self, now):
        """The waiting top sign-off that comes first in the table, and its predicted start."""
        for job in self.jobs:
            if job.kind == "top-signoff" and self.state[job.name] == "waiting":
                start = self.earliest_start(job, now)
                for other in self.running():
                    if other.kind == "top-signoff":
                        start = max(start, self.predicted_end(other, now))
                return job, start
        return None, None

    def needed_by(self, job):
        """Every job that this job needs, directly or through others."""
        needed = set()
        pending = list(job.needs)
        while pending:
            name = pending.pop()
            if name not in needed:
                needed.add(name)
                pending.extend(self.by_name[name].needs)
        return needed

    def memory_fits(self, job, now):
        # Sum the estimates at every step of the job's predicted run
        # A running job counts until it ends, whatever its prediction, and the next top
        # sign-off counts at its peak from its predicted start, so that no job started now
        # holds it back. Against that start the job's time takes the margin.
        end = now + self.duration(job)
        placed = [(other, self.started[other.name]) for other in self.running()]
        placed.append((job, now))
        moments = {now}
        for other, start in placed:
            if other.peak_window_s:
                moments.update(start + edge * self.speed for edge in other.peak_window_s
                               if now < start + edge * self.speed < end)
        top, top_start = self.next_top_signoff(now)
        reserved = top is not None and top is not job and job.name not in self.needed_by(top) and (
            top_start < now + self.duration(job) * RESERVE_MARGIN)
        if reserved:
            moments.add(max(now, top_start))
        for moment in moments:
            total = sum(self.memory_of(other, moment - start) for other, start in placed)
            if reserved and moment >= top_start:
                total += top.memory_gb
            if total > self.memory_limit_gb:
                return False
        return True

    def can_start(self, job, now):
        if any(self.state[need] != "passed" for need in job.needs):
            return False
        running = self.running()
        if job.kind == "layout" and sum(other.kind == "layout" for other in running) >= LAYOUT_LIMIT:
            return False
        if job.kind == "top-signoff" and sum(other.kind == "top-signoff" for other in running) >= TOP_SIGNOFF_LIMIT:
            return False
        if running and sum(other.cores for other in running) + job.cores > self.core_limit:
            return False
        return self.memory_fits(job, now)

    def update_blocked(self):
        # Skip every job whose needs failed or were skipped
        changed = True
        while changed:
            changed = False
            for job in self.jobs:
                if self.state[job.name] == "waiting" and any(
                        self.state[need] in ("failed", "skipped") for need in job.needs):
                    self.state[job.name] = "skipped"
                    changed = True

    def ready(self, now):
        self.update_blocked()
        # Offer a top sign-off the machine before any other job
        chosen = []
        for job in sorted(self.jobs, key=lambda job: job.kind != "top-signoff"):
            if self.state[job.name] == "waiting" and self.can_start(job, now):
                self.state[job.name] = "running"
                self.started[job.name] = now
                chosen.append(job)
        return chosen

    def finished(self, job, passed, wall_s=None):
        self.state[job.name] = "passed" if passed else "failed"
        # Learn the machine's speed from jobs of a minute or more
        if passed and wall_s and job.minutes >= 1.0:
            self.table_s += job.minutes * 60
            self.taken_s += wall_s

    def done(self):
        self.update_blocked()
        return all(state in ("passed", "failed", "skipped") for state in self.state.values())


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def in_use(schedule, now):
    memory = sum(schedule.memory_of(job, now - schedule.started[job.name]) for job in schedule.running())
    cores = sum(job.cores for job in schedule.running())
    return memory, cores


def dry_run(jobs, table, threads, release):
    """Print the order and predicted times, each job taking its table minutes."""
    schedule = Schedule(jobs)
    lookup = {job.name: job for job in table}
    now = 0.0
    ends = {}
    print(f"{'start':>8} {'end':>8}  {'job':28} {'GB':>5} {'cores':>5}  command")
    while not schedule.done():
        for job in schedule.ready(now):
            ends[job.name] = now + job.minutes * 60
            memory, cores = in_use(schedule, now)
            command = make_command(lookup[job.name], lookup, threads, release)[2:]
            built = command.count("-o")
            command = " ".join(word for word in command if word != "-o" and word not in taken_as_built(
                lookup[job.name], lookup)) + (f" ({built} files taken as built)" if built else "")
            print(f"{clock(now):>8} {clock(ends[job.name]):>8}  {job.name:28} {memory:5.1f} {cores:5d}  {command}")
        running = schedule.running()
        if not running:
            stuck = [name for name, state in schedule.state.items() if state == "waiting"]
            print(f"schedule: nothing can start, waiting: {', '.join(stuck)}")
            return 1
        # Move on to the next end of a job or of a peak window
        events = [ends[job.name] for job in running]
        events += [schedule.started[job.name] + edge for job in running if job.peak_window_s
                   for edge in job.peak_window_s if schedule.started[job.name] + edge > now]
        now = min(events)
        for job in running:
            if ends[job.name] <= now:
                schedule.finished(job, True)
    print(f"schedule: predicted wall time {clock(now)} for {len(jobs)} jobs")
    return 0


def last_sample_gb(path):
    """The summed memory of a job's last sample, or None while there is none."""
    try:
        with open(path) as series:
            lines = series.read().splitlines()
        return float(lines[-1].split(",")[2]) / 1024 if len(lines) > 1 else None
    except (OSError, IndexError, ValueError):
        return None


def write_log(path, rows):
    with open(path + ".part", "w", newline="") as log:
        writer = csv.writer(log)
        writer.writerow(["job", "grade", "targets", "start", "end", "wall_s", "peak_gb", "cores", "status"])
        writer.writerows(rows)
    os.replace(path + ".part", path)


def run(jobs, table, build, threads, release):
    """Run the jobs, each under the sampler, and log them to the build folder."""
    log_dir = os.path.join(build, "schedule")
    os.makedirs(log_dir, exist_ok=True)
    log_csv = os.path.join(log_dir, "jobs.csv")
    schedule = Schedule(jobs, live=True)
    lookup = {job.name: job for job in table}

    # Start every make as from a shell, whatever make called this script
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    begin = time.monotonic()
    processes = {}
    rows = []
    while not schedule.done():
        now = time.monotonic() - begin
        for job in schedule.ready(now):
            stem = os.path.join(log_dir, job.name.replace(" ", "-"))
            command = make_command(lookup[job.name], lookup, threads, release)
            # Remove an earlier run's samples, which the peak rule would read
            for suffix in (".json", ".memory.csv"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            with open(stem + ".log", "w") as output:
                process = subprocess.Popen([sys.executable, SAMPLER, "--label", job.name, "--summary",
                                            stem + ".json", "--csv", stem + ".memory.csv", "--"] + command,
                                           stdout=output, stderr=subprocess.STDOUT, env=environment)
            processes[job.name] = (process, stem, time.strftime("%H:%M:%S"))
            memory, cores = in_use(schedule, now)
            print(f"schedule: {clock(now)} start {job.name} ({clock(schedule.duration(job))} expected; "
                  f"{memory:.0f} GB and {cores} cores estimated in use), log {stem}.log", flush=True)

        # Fail what can never start, rather than wait for it
        if not processes:
            for job in jobs:
                if schedule.state[job.name] == "waiting" and all(
                        schedule.state[need] == "passed" for need in job.needs):
                    print(f"schedule: {job.name} can never start within {schedule.memory_limit_gb:.0f} GB "
                          f"and {schedule.core_limit} cores")
                    schedule.finished(job, False)
                    rows.append([job.name, job.grade, " ".join(job.targets), "", "", "", "", "",
                                 "failed (cannot start)"])
            continue

        # Collect the jobs that ended, and follow the top sign-offs' memory
        for name, (process, stem, started_at) in list(processes.items()):
            status = process.poll()
            if status is None:
                job = schedule.by_name[name]
                if job.peak_window_s and name not in schedule.peak_over:
                    memory_gb = last_sample_gb(stem + ".memory.csv")
                    if memory_gb is None:
                        continue
                    schedule.sampled(job, memory_gb)
                    if name in schedule.peak_over:
                        print(f"schedule: {clock(time.monotonic() - begin)} {name} is past its peak, "
                              f"now {memory_gb:.1f} GB", flush=True)
                continue
            del processes[name]
            job = schedule.by_name[name]
            try:
                with open(stem + ".json") as summary_file:
                    summary = json.load(summary_file)
            except (OSError, ValueError):
                summary = {"status": status, "wall_s": 0.0, "peak_mb": 0.0, "cores": 0.0}
            passed = status == 0 and summary.get("status") == 0
            schedule.finished(job, passed, summary["wall_s"])
            verdict = "passed" if passed else f"failed (exit {summary.get('status', status)})"
            rows.append([name, job.grade, " ".join(job.targets), started_at, time.strftime("%H:%M:%S"),
                         summary["wall_s"], round(summary["peak_mb"] / 1024, 1), summary["cores"], verdict])
            write_log(log_csv, rows)
            print(f"schedule: {clock(time.monotonic() - begin)} {verdict}: {name} in {clock(summary['wall_s'])}, "
                  f"peak {summary['peak_mb'] / 1024:.1f} GB", flush=True)
        if not schedule.done():
            time.sleep(POLL_S)

    for name, state in schedule.state.items():
        if state == "skipped":
            job = schedule.by_name[name]
            rows.append([name, job.grade, " ".join(job.targets), "", "", "", "", "", "skipped"])
    write_log(log_csv, rows)
    failed = [name for name, state in schedule.state.items() if state in ("failed", "skipped")]
    print(f"schedule: {clock(time.monotonic() - begin)} wall time, log {log_csv}")
    if failed:
        print("schedule: failed or not run: " + ", ".join(
            f"{name} ({schedule.state[name]})" for name in failed))
        return 1
    print(f"schedule: {len(jobs)} of {len(jobs)} jobs passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the release sign-off of every build as one job graph.")
    parser.add_argument("--build", default="build", help="root build folder")
    parser.add_argument("--threads", type=int, default=8, help="THREADS of every make")
    parser.add_argument("--builds", nargs="+", default=list(BUILDS), choices=BUILDS)
    parser.add_argument("--release", action="store_true", help="apply the release bars (SIGNOFF_RELEASE=1)")
    parser.add_argument("--record", action="store_true", help="write each run's figures to runs/signoff.csv")
    parser.add_argument("--only", nargs="+", metavar="JOB", help="run these jobs alone, taking what they need as built")
    parser.add_argument("--dry-run", action="store_true", help="print the order and predicted times only")
    args = parser.parse_args()
    global RECORD
    RECORD = args.record

    table = job_table(args.build)
    jobs = select(table, args.builds)
    if args.only:
        unknown = sorted(set(args.only) - {job.name for job in table})
        if unknown:
            parser.error("no such job: " + ", ".join(unknown))
        jobs = [replace(job, needs=[need for need in job.needs if need in args.only]) for job in table
                if job.name in args.only]
    if args.dry_run:
        return dry_run(jobs, table, args.threads, args.release)

    # The sign-off configurations name files under build/
    if os.path.realpath(args.build) != os.path.realpath("build"):
        print(f"schedule: the sign-off configurations read build/, not {args.build}")
        return 2
    return run(jobs, table, args.build, args.threads, args.release)


if __name__ == "__main__":
    sys.exit(main())
