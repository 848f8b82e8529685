#!/usr/bin/env python3
"""Output inversion for the equivalence check's own test"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Swap the buffer or inverter that drives out_valid for the other kind, of the same Vt
pattern = re.compile(r'\b(INV|BUF)x\w+?_ASAP7_75t_([RLS]+) (\S+) \(\.A\((\S+?)\),\s*\.Y\(out_valid\)\);')
match = pattern.search(text)
if not match:
    sys.exit("break_netlist: no buffer or inverter drives out_valid")
kind = "BUFx2" if match.group(1) == "INV" else "INVx2"
replacement = f"{kind}_ASAP7_75t_{match.group(2)} {match.group(3)} (.A({match.group(4)}),\n    .Y(out_valid));"
text = text[:match.start()] + replacement + text[match.end():]
open(target, "w").write(text)
print(f"break_netlist: {match.group(3)} now drives out_valid through {kind} instead of {match.group(1)}")
