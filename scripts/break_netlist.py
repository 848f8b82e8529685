#!/usr/bin/env python3
"""Output inversion for the equivalence check's own test"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the inverter that drives out_valid into a buffer of the same Vt
pattern = re.compile(r'\bINVx(\d+)_ASAP7_75t_([RLS]+) (\S+) \(\.A\((\S+?)\),\s*\.Y\(out_valid\)\);')
match = pattern.search(text)
if not match:
    sys.exit("break_netlist: no inverter drives out_valid")
replacement = f"BUFx2_ASAP7_75t_{match.group(2)} {match.group(3)} (.A({match.group(4)}),\n    .Y(out_valid));"
text = text[:match.start()] + replacement + text[match.end():]
open(target, "w").write(text)
print(f"break_netlist: {match.group(3)} now buffers out_valid instead of inverting it")
