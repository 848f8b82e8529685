#!/usr/bin/env python3
"""One simulation run with a file list and a log"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def run(files, out, command, plusargs, passing, show=None):
    """Simulate, echo the log, and pass only on exit 0 with the passing line."""
    sources = [entry for entry in files if not entry.startswith(("-", "+"))]
    missing = [path for path in sources if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL  {path} is missing")
    if missing:
        return 1
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "files.f"), "w") as handle:
        for entry in files:
            handle.write((entry if entry.startswith(("-", "+")) else os.path.abspath(entry)) + "\n")

    log_path = os.path.join(out, "sim.log")
    print(f"Simulating {len(sources)} files {' '.join(plusargs)}, log in {log_path}")
    start = time.time()
    found = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command) + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if show is None or re.search(show, line):
                print(line.rstrip())
            if re.search(passing, line):
                found = True
        status = process.wait()
    print(f"Simulation ended with status {status} after {time.time() - start:.0f} s")
    if status != 0 or not found:
        print(f"FAIL  {'no line matched ' + repr(passing) if not found else 'the simulator failed'}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command line, to which plusargs are added")
    parser.add_argument("--passing", required=True, help="a line that only a passing run prints")
    parser.add_argument("--show", help="echo only the lines that match")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define for every file, such as the level's PRS_STAGES=6")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.define:
        print(f"Simulating with {' '.join(args.define)}")
    defines = [f"+define+{define}" for define in args.define]
    return run(defines + args.files, args.out, args.run, args.plusarg, args.passing, args.show)


if __name__ == "__main__":
    sys.exit(main())
