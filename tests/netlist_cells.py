#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = r"(`celldefine\s*)?^module\s+(\w+)\b.*?^endmodule\s*(`endcelldefine)?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--own", nargs="*", default=[], help="RVT models that replace the kit's of the same name")
    args = parser.parse_args()

    # Read the kit's RVT models
    # dff.v holds stand-ins for another simulator that would clash with the real flops.
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        print(f"netlist_cells: the kit's cell models are missing in {args.kit}")
        return 1
    text = "".join(open(path).read() + "\n" for path in sources)

    # Put the own models in place of the kit's
    own_text = "".join(open(path).read() + "\n" for path in args.own)
    own = set(re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", own_text, re.M))
    replaced = []

    def keep(match):
        if match.group(2) in own:
            replaced.append(match.group(2))
            return ""
        return match.group(0)

    text = re.sub(MODULE, keep, text, flags=re.M | re.S) + own_text
    missing = own - set(replaced)
    if missing:
        print(f"netlist_cells: the kit has no cell {', '.join(sorted(missing))}")
        return 1

    # Give every Vt flavour the RVT function
    # The kit ships RVT models only, and the flavours differ in timing alone.
    count = len(re.findall(r"^\s*module\s+\w+_ASAP7_75t_R\b", text, re.M))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        for flavour in FLAVOURS:
            handle.write(re.sub(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, flags=re.M))
    print(f"netlist_cells: {count} cells in {len(FLAVOURS)} flavours, {len(replaced)} from own models "
          f"({', '.join(sorted(replaced)) or 'none'}), written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
