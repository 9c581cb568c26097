#!/usr/bin/env python3
# Activity dump around a testbench

import argparse
import re

from check_result import fail

CHECK = "idle-ratio"
TEMPLATE = """// Activity dump of {bench}, written by scripts/checks/power_probe.py

`timescale 1ns/1ps

module power_dump;

  {bench} bench ();

  // Dump the nets of the design and of each block, in two windows of the run.
  initial begin : dump
    string path;
    real busy_from;
    real busy_to;
    real idle_from;
    real idle_to;
    if (!$value$plusargs("dump_file=%s", path) || !$value$plusargs("busy_from_ns=%f", busy_from) ||
        !$value$plusargs("busy_to_ns=%f", busy_to) || !$value$plusargs("idle_from_ns=%f", idle_from) ||
        !$value$plusargs("idle_to_ns=%f", idle_to)) begin
      $display("idle-ratio: FAIL no dump file or windows given");
      $finish;
    end
    #(busy_from);
    $display("idle-ratio: dumping busy window from %0.3f ns", $realtime);
    $dumpfile(path);
    $dumpvars(1, {scopes});
    #(busy_to - busy_from);
    $dumpoff;
    #(idle_from - busy_to);
    $display("idle-ratio: dumping idle window from %0.3f ns", $realtime);
    $dumpon;
    #(idle_to - idle_from);
    $dumpoff;
    $display("idle-ratio: dump ended at %0.3f ns", $realtime);
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="testbench module")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", default="", help="master of the hardened blocks whose nets are dumped too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the block instances of the level
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(CHECK, args.level, str(error))
    instances = []
    if args.block:
        instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\\\S+|\w+)\s*\(", text, re.M)
        if not instances:
            fail(CHECK, args.level, f"no instance of {args.block} in {args.netlist}")

    # An escaped name needs a space before the next token.
    scopes = ["power_dump.bench.dut"]
    scopes += [f"power_dump.bench.dut.{name} " if name.startswith("\\") else f"power_dump.bench.dut.{name}"
               for name in instances]
    with open(args.out, "w") as handle:
        handle.write(TEMPLATE.format(bench=args.bench, scopes=",\n      ".join(scopes)))
    print(f"{CHECK}: dump of {len(scopes)} scopes written to {args.out}")


if __name__ == "__main__":
    main()
