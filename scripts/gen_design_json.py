#!/usr/bin/env python3
"""Design descriptions for the sign-off, one per level."""

import glob
import json
import sys

PERIOD_NS = 1.111
GRADE_PERIOD_NS = 0.909
CSR_PERIOD_NS = 2.222


def sources(*patterns):
    files = []
    for pattern in patterns:
        files += sorted(glob.glob(pattern))
    return files


def tile():
    return {
        "top": "vtx_tile",
        "files": sources("rtl/vtx_pkg.sv", "rtl/tile/*.sv"),
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": PERIOD_NS, "target_ns": PERIOD_NS}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "vtx_tile_tb",
            "files": ["tb/vtx_tile_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": [
                "+test=workload",
                "+test=normal",
                "+test=special",
                "+test=rounding",
                "+test=backpressure",
                "+test=feedgaps",
                "+test=reset",
                "+test=config",
            ],
        },
        "spec": "doc/interface.rst",
        "model": "model/fit.py",
        "macros": [],
        "platform": "asap7",
        "flow": {"config": "flow/settings/vtx_tile.tcl",
                 "sdc": ["constraints/vtx_tile.func.sdc"]},
        "goal": {"figure": "bench_cycles_per_pair", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def top():
    return {
        "top": "coulee_vtx",
        "files": sources("rtl/vtx_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"),
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": PERIOD_NS, "target_ns": PERIOD_NS},
            {"port": "csr_clk", "period_ns": CSR_PERIOD_NS, "target_ns": CSR_PERIOD_NS},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": "coulee_vtx_tb",
            "files": ["tb/coulee_vtx_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": [
                "+test=workload",
                "+test=throughput",
                "+test=sizes",
                "+test=errors",
                "+test=backpressure",
                "+test=idle_gap",
                "+test=core_reset",
                "+test=csr_reset",
                "+test=reset_sweep",
                "+test=registers",
            ],
        },
        "spec": "doc/interface.rst",
        "model": "model/engine.py",
        "macros": ["fakeram_256x128", "fakeram7_256x32", "vtx_tile"],
        "platform": "asap7",
        "flow": {"config": "flow/settings/coulee_vtx.tcl",
                 "sdc": ["constraints/coulee_vtx.func.sdc"]},
        "goal": {"figure": "bench_cycles_per_pair", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


# Runs of the AXI4-Lite slave's mend, and the runs of release 1.1's bench that the mended
# top's sign-off leaves out to stay within twelve
# Neither left-out run was the run that caught a mutant in release 1.3's sign-off, and both
# still run in make sim-csr-top.
CSR_TESTS = ["+test=core_reset_alone", "+test=csr_reset_write", "+test=csr_reset_read"]
CSR_LEFT_OUT = ["+test=throughput", "+test=sizes"]


def eco(build="build", mended=True):
    """The top after the ECO of release 1.1, from the patched copy that make eco-sources writes,
    or with the AXI4-Lite slave mended, from the copy that make eco-csr-sources writes."""
    source = build + ("/eco-csr/src/" if mended else "/eco/src/")
    design = top()
    design["files"] = [source + path for path in design["files"]]
    design["bench"]["files"] = [source + path for path in design["bench"]["files"]]
    design["bench"]["plusargs"].append("+test=stall_counter")
    if mended:
        plusargs = [args for args in design["bench"]["plusargs"] if args not in CSR_LEFT_OUT]
        design["bench"]["plusargs"] = plusargs + CSR_TESTS
    return design


def grade(design, build="build"):
    """A level of the 1.1 GHz grade: the patched copy, with the core clock at 909 ps in every run."""
    source = build + "/eco/src/"
    design = json.loads(json.dumps(design))
    if not design["files"][0].startswith(build + "/"):
        design["files"] = [source + path for path in design["files"]]
        design["bench"]["files"] = [source + path for path in design["bench"]["files"]]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = GRADE_PERIOD_NS
            clock["target_ns"] = GRADE_PERIOD_NS
    design["bench"]["plusargs"] = ["%s +period_ns=%.3f" % (args, GRADE_PERIOD_NS)
                                   for args in design["bench"]["plusargs"]]
    design["flow"]["config"] = design["flow"]["config"].replace(".tcl", "_1100.tcl")
    return design


def derivative(design, build="build"):
    """A level of the compact derivative: the patched copy at 900 MHz, with its own flow settings."""
    source = build + "/eco/src/"
    design = json.loads(json.dumps(design))
    if not design["files"][0].startswith(build + "/"):
        design["files"] = [source + path for path in design["files"]]
        design["bench"]["files"] = [source + path for path in design["bench"]["files"]]
    design["flow"]["config"] = design["flow"]["config"].replace(".tcl", "_compact.tcl")
    return design


# Runs of release 1.1's bench that the sign-off of release 1.4 leaves out
# The sign-off takes twelve runs at most. None of the first three was the run that caught a
# mutant in release 1.3's sign-off, and neither of the last two was the first to catch one in
# the mended engine top's sign-off. All of them still run in make sim-eco-compact-top, with
# csr_reset_read, which no port can tell from the unmended design.
METAL_ECO_LEFT_OUT = ["+test=throughput", "+test=sizes", "+test=backpressure", "+test=reset_sweep",
                      "+test=stall_counter"]


def metal_eco(build="build"):
    """The compact top of release 1.4, changed in metal only, from the second patched copy that
    make eco-compact-sources writes, with the bench runs of that release."""
    design = derivative(eco(build, mended=False), build)
    source = build + "/eco/src/"
    second = build + "/eco-compact/src/"
    design["files"] = [second + path[len(source):] for path in design["files"]]
    design["bench"]["files"] = [second + path[len(source):] for path in design["bench"]["files"]]
    plusargs = [args for args in design["bench"]["plusargs"] if args not in METAL_ECO_LEFT_OUT]
    design["bench"]["plusargs"] = plusargs + ["+test=core_reset_alone", "+test=csr_reset_write",
                                              "+test=status_dropped", "+test=dropped_clear_race",
                                              "+test=output_idle", "+test=reset_first_access"]
    return design


def write(path, content):
    text = json.dumps(content, indent=2) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print("design: wrote %s (%d RTL files)" % (path, len(content["files"])))


if __name__ == "__main__":
    write("designs/vtx_tile.json", tile())
    write("design.json", top())
    write("eco/design.json", eco())
    write("designs/vtx_tile_1100.json", grade(tile()))
    write("designs/coulee_vtx_1100.json", grade(eco()))
    write("designs/vtx_tile_compact.json", derivative(tile()))
    write("designs/coulee_vtx_compact.json", derivative(eco(mended=False)))
    write("eco/compact/design.json", metal_eco())
    sys.exit(0)
