#!/usr/bin/env python3
"""Scan and TAP test file in STIL"""

import argparse
import csv
import math
import os
import re
import sys

import stil

DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = r"(BUF|HB|INV|CKINV)"
SHIFT_CLOCKS = ("core_clk", "ring_clk")
TAP_PINS = ("tap_tck", "tap_tms", "tap_tdi", "tap_tdo")
CLOCK_PINS = SHIFT_CLOCKS + ("tap_tck",)
TEST_PINS = ("core_rst_n", "ring_rst_n", "scan_en", "scan_mode", "tap_tms", "tap_tdi")


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not header:
            raise ValueError(f"{path} holds no module")
        order = [name.strip().lstrip("\\") for name in header.group(2).split(",")]

        # Ports, one entry a bit, in the header's order
        widths = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in match.group(4).split(","):
                widths[name.strip().lstrip("\\")] = (match.group(1), match.group(2), match.group(3))
        self.ports = []
        for name in order:
            if name not in widths:
                raise ValueError(f"port {name} of {path} has no direction")
            direction, high, low = widths[name]
            if high is None:
                self.ports.append((name, direction))
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports.append((f"{name}[{bit}]", direction))

        # Instances and the driver of every net
        self.instances = {}
        self.drivers = {}
        body = text[header.end():]
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(body):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            name = match.group(2).lstrip("\\")
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in DRIVER_PINS and net:
                    self.drivers[net] = (name, pin)
        for name, direction in self.ports:
            if direction == "input":
                self.drivers[name] = ("PIN", name)

    def master(self, name):
        return self.instances.get(name, ("",))[0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def trace_back(self, net):
        """The driver of a net behind buffers, inverters and latches, the inverters passed and the latches."""
        inverters = 0
        latches = []
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inverters, latches
            master = self.master(driver[0])
            if re.match(PASS_THROUGH, master):
                inverters += master.startswith(("INV", "CKINV"))
                net = self.pin(driver[0], "A")
            elif master.startswith("DLL"):
                latches.append(driver[0])
                net = self.pin(driver[0], "D")
            else:
                return driver, inverters, latches
        return None, inverters, latches


def net_name(text):
    return text.strip().lstrip("\\").strip()


def is_scan_flop(master):
    return master.startswith("SDFH")


# Design facts from the RTL and the constraints

def parse_defines(entries):
    """NAME=VALUE pairs as the design file gives them; a bare NAME is defined as 1."""
    defines = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ValueError(f"cannot read the define {entry!r}")
        defines[name] = value if value else "1"
    return defines


def preprocess(text, defines, path):
    """The text with `ifdef, `ifndef, `else and `define applied and every macro expanded."""
    macros = dict(defines)
    active = [True]
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//")[0]
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif|define)\b\s*(\w*)\s*(.*?)\s*$", line)
        if directive:
            kind, name, value = directive.groups()
            if kind in ("ifdef", "ifndef"):
                active.append(active[-1] and ((name in macros) == (kind == "ifdef")))
            elif kind == "else":
                if len(active) < 2:
                    raise ValueError(f"{path} line {number}: `else without `ifdef")
                active[-1] = active[-2] and not active[-1]
            elif kind == "endif":
                if len(active) < 2:
                    raise ValueError(f"{path} line {number}: `endif without `ifdef")
                active.pop()
            elif active[-1]:
                macros[name] = value
            continue
        if not active[-1]:
            continue

        def expand(match):
            if match.group(1) not in macros:
                raise ValueError(f"{path} line {number}: `{match.group(1)} is not defined")
            return macros[match.group(1)]

        lines.append(re.sub(r"`([A-Za-z_]\w*)", expand, line))
    if len(active) != 1:
        raise ValueError(f"{path}: `ifdef without `endif")
    return "\n".join(lines), macros


EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<sized>\d+'[bdhBDH][0-9a-fA-F_]+)|(?P<cast>\d+)'\(|(?P<number>\d+)"
                              r"|(?P<name>[A-Za-z_]\w*)|(?P<symbol>[-+*/(){},]))")


def evaluate(expression, values, widths=None):
    """A constant expression's value: integers, sized literals, casts, concatenations and earlier names."""
    widths = widths or {}
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot evaluate {expression}")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    tokens.append(("end", ""))
    index = 0

    def take(symbol=None):
        nonlocal index
        kind, value = tokens[index]
        if symbol is not None and value != symbol:
            raise ValueError(f"cannot evaluate {expression}: {symbol} expected")
        index += 1
        return kind, value

    # each value carries its width, None for an unsized integer
    def sum_of():
        value, width = product()
        while tokens[index][1] in ("+", "-"):
            _, operator = take()
            other, other_width = product()
            value = value + other if operator == "+" else value - other
            width = None if width is None and other_width is None else max(width or 32, other_width or 32)
        return value, width

    def product():
        value, width = factor()
        while tokens[index][1] in ("*", "/"):
            _, operator = take()
            other, other_width = factor()
            value = value * other if operator == "*" else value // other
            width = None if width is None and other_width is None else max(width or 32, other_width or 32)
        return value, width

    def factor():
        kind, value = take()
        if kind == "number":
            return int(value), None
        if kind == "sized":
            size, _, digits = value.partition("'")
            base = {"b": 2, "d": 10, "h": 16}[digits[0].lower()]
            return int(digits[1:].replace("_", ""), base) & ((1 << int(size)) - 1), int(size)
        if kind == "cast":
            inner, _ = sum_of()
            take(")")
            return inner & ((1 << int(value)) - 1), int(value)
        if kind == "name":
            return values[value], widths.get(value)
        if value == "(":
            inner = sum_of()
            take(")")
            return inner
        if value == "-":
            inner, width = factor()
            return -inner, width
        if value == "{":
            parts = [sum_of()]
            while tokens[index][1] == ",":
                take(",")
                parts.append(sum_of())
            take("}")
            result = 0
            for part, width in parts:
                if width is None:
                    raise ValueError(f"cannot evaluate {expression}: an unsized value in a concatenation")
                result = (result << width) | (part & ((1 << width) - 1))
            return result, sum(width for _, width in parts)
        raise ValueError(f"cannot evaluate {expression}")

    result, width = sum_of()
    if tokens[index][0] != "end":
        raise ValueError(f"cannot evaluate {expression}")
    return result & ((1 << width) - 1) if width and result >= 0 else result


def declared_width(kind, values):
    """Bits of a localparam's type: int, logic or logic [HIGH:LOW]."""
    if kind == "int":
        return 32
    bounds = re.fullmatch(r"logic\s*(?:\[([^:\]]+):([^\]]+)\])?", kind)
    if not bounds:
        raise ValueError(f"cannot size {kind}")
    if bounds.group(1) is None:
        return 1
    return abs(evaluate(bounds.group(1), values) - evaluate(bounds.group(2), values)) + 1


def read_rtl(rtl_dir, defines):
    """Sizes, TAP codes and the March C- timing, as the RTL gives them with the level's defines."""
    facts = {}
    widths = {}
    path = os.path.join(rtl_dir, "prs_pkg.sv")
    with open(path) as handle:
        package, _ = preprocess(handle.read(), defines, path)
    for kind, name, expression in re.findall(r"localparam\s+(int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);",
                                             package):
        try:
            widths[name] = declared_width(kind, facts)
            facts[name] = evaluate(expression, facts, widths)
        except (KeyError, ValueError):
            continue
    for name in ("NUM_STAGES", "NUM_MACROS", "VECTOR_BITS", "STATE_BITS", "SCAN_CHAINS", "IDCODE_VALUE",
                 "MBIST_START_CODE",
                 "IR_IDCODE", "IR_MBIST_START", "IR_MBIST_STATUS", "IR_BYPASS"):
        if name not in facts:
            raise ValueError(f"prs_pkg.sv gives no {name}")

    # TAP registers
    with open(os.path.join(rtl_dir, "prs_tap.sv")) as handle:
        tap = handle.read()
    status_bits = re.search(r"localparam int STATUS_BITS = (\d+);", tap)
    ir_width = re.search(r"logic \[(\d+):0\]\s+ir_shift;", tap)
    ir_capture = re.search(r"state == CAPTURE_IR\) begin\s*ir_shift <= (\w+);", tap)
    layout = "prs_sync u_offer_sync" in tap and "dr <= 32'(status_held);" in tap
    if not (status_bits and ir_width and ir_capture and layout):
        raise ValueError("prs_tap.sv no longer has the status width, instruction register, IR capture value "
                         "and status handshake that this script reads")
    facts["STATUS_BITS"] = int(status_bits.group(1))
    if facts["NUM_MACROS"] + 3 > facts["STATUS_BITS"]:
        raise ValueError(f"busy, done, pass and {facts['NUM_MACROS']} fail bits do not fit in the "
                         f"{facts['STATUS_BITS']} status bits")
    facts["IR_BITS"] = int(ir_width.group(1)) + 1
    facts["IR_CAPTURE"] = facts[ir_capture.group(1)]
    facts["STATUS_PASS"] = (1 << 1) | (1 << 2)

    # March C- cycles: one per write or read, a read and a write per address in the paired elements
    with open(os.path.join(rtl_dir, "prs_mbist.sv")) as handle:
        mbist = handle.read()
    last = re.search(r"localparam logic \[2:0\] ELEMENT_LAST = 3'd(\d+);", mbist)
    drain = re.search(r"localparam logic \[7:0\] DRAIN_LAST = 8'\(([^)]*)\);", mbist)
    paired = "assign paired = (element != 3'd0) & (element < ELEMENT_LAST);" in mbist
    synchronizer = "prs_sync u_start_sync" in mbist and "assign start = start_sync & ~start_prev & ~busy_q;" in mbist
    offer = "status_q <= {fail, pass, done_q, busy_q};" in mbist and "offer_q <= ~taken_sync;" in mbist
    if not (last and drain and paired and synchronizer and offer):
        raise ValueError("prs_mbist.sv no longer has the March C- elements, drain, start detector and status "
                         "offer that this script counts")
    depth = 2 ** facts["STATE_BITS"]
    elements = int(last.group(1)) + 1
    operations = depth * (1 + 2 * (elements - 2) + 1)
    drain_cycles = evaluate(drain.group(1), facts) + 1
    facts["BIST_DEPTH"] = depth
    facts["BIST_OPERATIONS"] = operations
    facts["BIST_DRAIN"] = drain_cycles
    facts["BIST_CYCLES"] = operations + drain_cycles

    # two synchronizer stages and the edge detector
    facts["BIST_START_CYCLES"] = 3

    # The done word can wait behind a word offered just before it. Each offer takes two synchronizer flops,
    # the load and a TCK cycle of settling, and the acknowledge a TCK cycle of core edges.
    facts["STATUS_TCK"] = 10
    return facts


def match_stages(netlist, facts):
    """Refuse a netlist of another stage count than the defines give, judged by its vector output."""
    vector = sum(1 for name, _ in netlist.ports if name.startswith("out_vector["))
    if not vector:
        print("note: the netlist has no out_vector, so its stage count is not compared with the RTL's")
        return
    macros = sum(1 for master, _ in netlist.instances.values() if master.startswith("fakeram"))
    if vector != facts["VECTOR_BITS"] or macros != facts["NUM_MACROS"]:
        raise ValueError(f"the netlist has a {vector}-bit out_vector and {macros} macros, and the RTL with "
                         f"{facts['NUM_STAGES']} stages has {facts['VECTOR_BITS']} and {facts['NUM_MACROS']}: "
                         "give the level's defines")


def read_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+_period) ([0-9.]+)\s*$", line)
            if match:
                periods[match.group(1)] = float(match.group(2)) / 1000.0
    for name in ("core_period", "ring_period", "tck_period"):
        if name not in periods:
            raise ValueError(f"{path} sets no {name}")
    return periods


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["instance"] = row["instance"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def wiring_inversions(netlist, cells, scan_out):
    """Whether each cell holds the inverse of the one before it, and the parity from scan_in to scan_out."""
    marks = []
    total = 0
    for index, cell in enumerate(cells):
        if not netlist.master(cell):
            raise ValueError(f"{cell} of the chain file is not in the netlist")
        _, inverters, _ = netlist.trace_back(netlist.pin(cell, "SI"))
        step = (1 if index else 0) + inverters
        marks.append(step % 2 == 1)
        total += step
    gate, outer, _ = netlist.trace_back(scan_out)
    if gate is None or gate[0] == "PIN":
        raise ValueError(f"{scan_out} has no driving gate")
    for pin in ("A", "B"):
        driver, inverters, _ = netlist.trace_back(netlist.pin(gate[0], pin))
        if driver == (cells[-1], "QN"):
            return marks, (total + 1 + inverters + outer) % 2
    raise ValueError(f"{scan_out} is not driven from the QN of {cells[-1]}")


# TAP sequences

def ir_scan(code, bits):
    """TMS and TDI from Run-Test/Idle through an instruction scan back to Run-Test/Idle."""
    tms = [1, 1, 0, 0] + [int(bit == bits - 1) for bit in range(bits)] + [1, 0]
    tdi = [0, 0, 0, 0] + [(code >> bit) & 1 for bit in range(bits)] + [0, 0]
    return tms, tdi


def dr_scan(value, bits):
    tms = [1, 0, 0] + [int(bit == bits - 1) for bit in range(bits)] + [1, 0]
    tdi = [0, 0, 0] + [(value >> bit) & 1 for bit in range(bits)] + [0, 0]
    return tms, tdi


def expected_tdo(tms, tdi, facts, status):
    """TDO of every cycle from Run-Test/Idle: the captured bits in Shift-IR and Shift-DR, 0 elsewhere."""
    states, scans, _ = stil.tap_walk(tms, tdi)
    captured = {"IDCODE": facts["IDCODE_VALUE"], "MBIST_STATUS": status}
    names = {facts["IR_IDCODE"]: "IDCODE", facts["IR_MBIST_START"]: "MBIST_START",
             facts["IR_MBIST_STATUS"]: "MBIST_STATUS"}
    tdo = []
    instruction = None
    position = 0
    register = 0
    for cycle, state in enumerate(states):
        if state == "Test-Logic-Reset":
            instruction = facts["IR_IDCODE"]
        if state == "Capture-IR":
            register, position = facts["IR_CAPTURE"], 0
        elif state == "Capture-DR":
            register, position = captured.get(names.get(instruction), 0), 0
        if state in ("Shift-IR", "Shift-DR"):
            tdo.append("H" if (register >> position) & 1 else "L")
            position += 1
        else:
            tdo.append("L")
        if state == "Update-IR":
            scan = next(scan for scan in scans if scan.get("update") == cycle)
            instruction = sum(bit << index for index, bit in enumerate(scan["bits"]))
    return tdo


# Writing

def time_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def stil_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f'"{name}"'


def quoted(names):
    return " + ".join(stil_name(name) for name in names)


def waveform(events):
    return " ".join(f"{time_text(when)} {event};" for when, event in events)


def pulses(period, length):
    """A free-running clock within one vector: low from the start, rising at each half period."""
    events = [(0.0, "D")]
    for index in range(int(round(length / period))):
        events.append((index * period + period / 2, "U"))
        if (index + 1) * period < length - 1e-9:
            events.append(((index + 1) * period, "D"))
    return events


class Writer:
    def __init__(self):
        self.lines = []

    def add(self, text="", indent=0):
        self.lines.append("  " * indent + text if text else "")

    def text(self):
        return "\n".join(self.lines) + "\n"


def fill(group, members, character):
    """An assignment of one character to every signal of a group, or nothing for an empty group."""
    return f"{group} = \\r{len(members)} {character}; " if members else ""


def tap_vector(tck, tms, tdi, tdo):
    return f"V {{ tap_pins = {tck}{tms}{tdi}{tdo}; }}"


def write(args, netlist, chains, facts, shift, capture, mbist):
    ports = [name for name, _ in netlist.ports]
    inputs = [name for name, direction in netlist.ports if direction == "input"]
    outputs = [name for name, direction in netlist.ports if direction == "output"]
    scan_inputs = [f"scan_in[{chain}]" for chain in sorted(chains)]
    scan_outputs = [f"scan_out[{chain}]" for chain in sorted(chains)]
    for name in CLOCK_PINS + TEST_PINS + ("tap_tdo",) + tuple(scan_inputs) + tuple(scan_outputs):
        if name not in ports:
            raise ValueError(f"the netlist has no port {name}")
    data_inputs = [name for name in inputs if name not in CLOCK_PINS]
    func_inputs = [name for name in data_inputs if name not in TEST_PINS and name not in scan_inputs]
    func_outputs = [name for name in outputs if name != "tap_tdo" and name not in scan_outputs]
    tck = mbist["tck_period"]
    core_pulses = int(math.floor(tck / mbist["core_period"] + 1e-6))
    ring_pulses = int(math.floor(tck / mbist["ring_period"] + 1e-6))
    wait = math.ceil((facts["BIST_START_CYCLES"] + facts["BIST_CYCLES"]) * mbist["core_period"] / tck) + facts["STATUS_TCK"]
    out = Writer()

    # Header
    out.add("STIL 1.0;")
    out.add()
    out.add("Header {")
    out.add('Title "Gien-PRS scan chains and test access port";', 1)
    out.add(f'Source "{args.netlist}";', 1)
    out.add(f'Source "{args.chains}";', 1)
    rtl = f"{args.rtl.rstrip('/')}/" + (f" with {' '.join(args.define)}" if args.define else "")
    out.add(f"Ann {{* Generated by scripts/write_stil.py (make views) from the netlist, the chain file, {rtl} and "
            f"{args.constraints.rstrip('/')}/. Do not edit. *}}", 1)
    out.add("}")
    out.add()

    # Signals
    out.add("Signals {")
    for name, direction in netlist.ports:
        kind = {"input": "In", "output": "Out", "inout": "InOut"}[direction]
        if name in scan_inputs:
            out.add(f"{stil_name(name)} {kind} {{ ScanIn; }}", 1)
        elif name in scan_outputs:
            out.add(f"{stil_name(name)} {kind} {{ ScanOut; }}", 1)
        else:
            out.add(f"{stil_name(name)} {kind};", 1)
    out.add("}")
    out.add()
    out.add("SignalGroups {")
    for group, members in (("all_inputs", inputs), ("all_outputs", outputs), ("data_inputs", data_inputs),
                           ("func_inputs", func_inputs), ("func_outputs", func_outputs),
                           ("shift_clocks", list(SHIFT_CLOCKS)), ("scan_inputs", scan_inputs),
                           ("scan_outputs", scan_outputs), ("tap_pins", list(TAP_PINS))):
        if members:
            out.add(f"{group} = '{quoted(members)}';", 1)
    out.add("}")
    out.add()

    # Timing
    shift_period = shift["core_period"]
    if abs(shift["ring_period"] - shift_period) > 1e-9:
        raise ValueError("the shift constraints do not give both clocks one period")
    out.add("Timing {")
    out.add("Ann {* shift: both clocks in phase at the shift constraints' period, inputs at the start of the "
            "cycle, outputs strobed before the rising edge *}", 1)
    out.add("WaveformTable shift {", 1)
    out.add(f"Period {time_text(shift_period)};", 2)
    out.add("Waveforms {", 2)
    out.add("data_inputs { 01 { '0ns' D/U; } }", 3)
    out.add(f"shift_clocks {{ 0 {{ '0ns' D; }} P {{ '0ns' D; {time_text(shift_period / 2)} U; }} }}", 3)
    out.add("tap_tck { 0 { '0ns' D; } }", 3)
    out.add(f"all_outputs {{ LHX {{ {time_text(shift_period / 2 - 1.0)} L/H/X; }} }}", 3)
    out.add("}", 2)
    out.add("}", 1)

    # At-speed capture: two pulses one functional period apart on one clock
    core = capture["core_period"]
    ring = capture["ring_period"]
    core_launch = shift_period / 2
    ring_launch = 1.0
    core_events = [(0.0, "D"), (core_launch, "U"), (core_launch + core / 2, "D"), (core_launch + core, "U"),
                   (core_launch + 1.5 * core, "D")]
    ring_events = [(0.0, "D"), (ring_launch, "U"), (ring_launch + ring / 2, "D"), (ring_launch + ring, "U"),
                   (ring_launch + 1.5 * ring, "D")]
    if max(when for when, _ in core_events + ring_events) >= shift_period:
        raise ValueError("the capture pulses do not fit in one shift period")
    out.add("Ann {* capture: launch and capture pulses one functional period apart on one clock, the other "
            "held low *}", 1)
    out.add("WaveformTable capture {", 1)
    out.add(f"Period {time_text(shift_period)};", 2)
    out.add("Waveforms {", 2)
    out.add("data_inputs { 01 { '0ns' D/U; } }", 3)
    out.add(f"core_clk {{ 0 {{ '0ns' D; }} C {{ {waveform(core_events)} }} }}", 3)
    out.add(f"ring_clk {{ 0 {{ '0ns' D; }} C {{ {waveform(ring_events)} }} }}", 3)
    out.add("tap_tck { 0 { '0ns' D; } }", 3)
    out.add(f"all_outputs {{ LHX {{ {time_text(core_launch - 1.0)} L/H/X; }} }}", 3)
    out.add("}", 2)
    out.add("}", 1)

    # TAP and memory BIST
    out.add(f"Ann {{* tap: one TCK cycle, with {core_pulses} core_clk and {ring_pulses} ring_clk pulses in it; "
            f"TMS and TDI change at the falling edge of TCK and TDO is strobed in the high phase *}}", 1)
    out.add("WaveformTable tap {", 1)
    out.add(f"Period {time_text(tck)};", 2)
    out.add("Waveforms {", 2)
    out.add("data_inputs { 01 { '0ns' D/U; } }", 3)
    out.add(f"core_clk {{ 0 {{ '0ns' D; }} R {{ {waveform(pulses(tck / core_pulses, tck))} }} }}", 3)
    out.add(f"ring_clk {{ 0 {{ '0ns' D; }} R {{ {waveform(pulses(tck / ring_pulses, tck))} }} }}", 3)
    out.add(f"tap_tck {{ 0 {{ '0ns' D; }} P {{ '0ns' D; {time_text(tck / 2)} U; }} }}", 3)
    out.add(f"all_outputs {{ LHX {{ {time_text(tck * 3 / 4)} L/H/X; }} }}", 3)
    out.add("}", 2)
    out.add("}", 1)
    out.add("}")
    out.add()

    # Chains
    out.add("Ann {* ScanCells run from scan_in to scan_out. A cell marked ! holds the inverse of the cell before "
            "it, since an SDFH cell has only QN. ScanInversion is the parity from scan_in to scan_out, the last "
            "QN included. Lockup latches add no cycle and are listed in annotations. *}")
    out.add("ScanStructures {")
    for chain in sorted(chains):
        rows = chains[chain]
        cells = [row for row in rows if row["kind"] == "scan"]
        lockups = [row for row in rows if row["kind"] == "lockup"]
        clocks = []
        for row in cells:
            if row["clock"] not in clocks:
                clocks.append(row["clock"])
        out.add(f"ScanChain chain_{chain} {{", 1)
        out.add(f"ScanLength {len(cells)};", 2)
        out.add(f'ScanIn "scan_in[{chain}]";', 2)
        out.add(f'ScanOut "scan_out[{chain}]";', 2)
        marks, inversion = wiring_inversions(netlist, [row["instance"] for row in cells], f"scan_out[{chain}]")
        out.add(f"ScanInversion {inversion};", 2)
        out.add(f"ScanMasterClock {' '.join(clocks)};", 2)
        for row in lockups:
            after = sum(1 for other in rows if other["kind"] == "scan" and int(other["position"]) < int(row["position"]))
            out.add(f"Ann {{* lockup latch {row['instance']} on {row['clock']} after cell {after - 1} *}}", 2)
        out.add("ScanCells", 2)
        for index, row in enumerate(cells):
            out.add(f'{"! " if marks[index] else ""}{stil_name(row["instance"])}', 3)
        out.add(";", 2)
        out.add("}", 1)
    out.add("}")
    out.add()

    # Procedures
    out.add("Procedures {")
    out.add("load_unload {", 1)
    out.add("W shift;", 2)
    out.add("Ann {* scan_en rises a whole shift cycle before the first shift pulse *}", 2)
    out.add(f"V {{ scan_en = 1; shift_clocks = 00; scan_inputs = \\r{len(scan_inputs)} 0; "
            f"scan_outputs = \\r{len(scan_outputs)} X; }}", 2)
    out.add(f"Shift {{ V {{ scan_inputs = \\r{len(scan_inputs)} #; scan_outputs = \\r{len(scan_outputs)} #; "
            f"shift_clocks = PP; }} }}", 2)
    out.add("}", 1)
    for name, clock in (("capture_core", "core_clk"), ("capture_ring", "ring_clk")):
        other = "ring_clk" if clock == "core_clk" else "core_clk"
        out.add(f"{name} {{", 1)
        out.add("W capture;", 2)
        out.add("Ann {* scan_en falls a whole shift cycle before the launch pulse; scan_out is 0 while it is low *}",
                2)
        out.add(f"V {{ scan_en = 0; shift_clocks = 00; scan_inputs = \\r{len(scan_inputs)} 0; "
                f"scan_outputs = \\r{len(scan_outputs)} X; }}", 2)
        out.add(f"V {{ {clock} = C; {other} = 0; scan_outputs = \\r{len(scan_outputs)} L; }}", 2)
        out.add("}", 1)
    out.add("}")
    out.add()

    # Macros
    status = facts["STATUS_PASS"]
    out.add("MacroDefs {")
    out.add("test_setup {", 1)
    out.add("Ann {* From functional operation with the tables loaded: stop the clocks, reset the TAP so that its "
            "BIST start output is 0, then raise scan_mode, which blocks every table write *}", 2)
    out.add("W tap;", 2)
    out.add(f"V {{ {fill('func_inputs', func_inputs, '0')}core_rst_n = 1; ring_rst_n = 1; scan_mode = 0; "
            f"scan_en = 0; scan_inputs = \\r{len(scan_inputs)} 0; shift_clocks = 00; tap_pins = 010X; "
            f"{fill('func_outputs', func_outputs, 'X')}scan_outputs = \\r{len(scan_outputs)} X; }}", 2)
    for _ in range(5):
        out.add(tap_vector("P", 1, 0, "X"), 2)
    out.add(tap_vector(0, 1, 0, "L"), 2)
    out.add("W shift;", 2)
    out.add("V { scan_mode = 1; shift_clocks = 00; tap_pins = 010X; }", 2)
    out.add("}", 1)
    out.add("scan_exit {", 1)
    out.add("Ann {* Hold both resets through two pulses while scan_mode is still 1, so that the synchronizers "
            "hold the reset when scan_mode falls, then release them *}", 2)
    out.add("W shift;", 2)
    out.add(f"V {{ scan_en = 0; shift_clocks = 00; core_rst_n = 0; ring_rst_n = 0; "
            f"scan_outputs = \\r{len(scan_outputs)} X; }}", 2)
    out.add("V { shift_clocks = PP; }", 2)
    out.add("V { shift_clocks = PP; }", 2)
    out.add("V { shift_clocks = 00; scan_mode = 0; }", 2)
    out.add("V { core_rst_n = 1; ring_rst_n = 1; }", 2)
    out.add("}", 1)

    # TAP macros; tap_pins are TCK, TMS, TDI and TDO in that order
    sequences = {"tap_reset": ([1] * 5 + [0], [0] * 6)}
    idcode = [ir_scan(facts["IR_IDCODE"], facts["IR_BITS"]), dr_scan(0, 32)]
    start = [ir_scan(facts["IR_MBIST_START"], facts["IR_BITS"]), dr_scan(facts["MBIST_START_CODE"], 32)]
    poll = [ir_scan(facts["IR_MBIST_STATUS"], facts["IR_BITS"]), dr_scan(0, facts["STATUS_BITS"])]
    for name, parts in (("tap_idcode", idcode), ("tap_mbist_start", start), ("tap_mbist_status", poll)):
        sequences[name] = ([bit for tms, _ in parts for bit in tms], [bit for _, tdi in parts for bit in tdi])
    notes = {
        "tap_reset": "Five TCK cycles with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle",
        "tap_idcode": f"From Run-Test/Idle: IDCODE ({facts['IR_IDCODE']:0{facts['IR_BITS']}b}), then 32 bits "
                      f"of data register, 0x{facts['IDCODE_VALUE']:08X} least significant bit first",
        "tap_mbist_start": f"From Run-Test/Idle: MBIST_START ({facts['IR_MBIST_START']:0{facts['IR_BITS']}b}), "
                           f"then 0x{facts['MBIST_START_CODE']:08X}; the start leaves in Update-DR",
        "tap_mbist_status": f"From Run-Test/Idle: MBIST_STATUS ({facts['IR_MBIST_STATUS']:0{facts['IR_BITS']}b}), "
                            f"then {facts['STATUS_BITS']} status bits; 0x{status:04X} is done and pass",
    }
    for name, (tms, tdi) in sequences.items():
        if name == "tap_reset":
            tdo = ["X"] * 5 + ["L"]
        else:
            tdo = expected_tdo(tms, tdi, facts, status)
        out.add(f"{name} {{", 1)
        out.add(f"Ann {{* {notes[name]} *}}", 2)
        out.add("W tap;", 2)
        for cycle in range(len(tms)):
            out.add(tap_vector("P", tms[cycle], tdi[cycle], tdo[cycle]), 2)
        out.add("}", 1)
    out.add("}")
    out.add()

    # Pattern
    out.add("PatternBurst tap_bist_burst { PatList { tap_bist; } }")
    out.add()
    out.add("PatternExec { PatternBurst tap_bist_burst; }")
    out.add()
    out.add("Pattern tap_bist {")
    out.add("W tap;", 1)
    out.add("Ann {* Power-up: both resets low with the clocks running, the TAP reset while the core is still in "
            "reset, then the core reset released. The ring stays in reset. *}", 1)
    out.add(f"V {{ {fill('func_inputs', func_inputs, '0')}core_rst_n = 0; ring_rst_n = 0; scan_mode = 0; "
            f"scan_en = 0; scan_inputs = \\r{len(scan_inputs)} 0; shift_clocks = RR; tap_pins = 010X; "
            f"{fill('func_outputs', func_outputs, 'X')}scan_outputs = \\r{len(scan_outputs)} X; }}", 1)
    out.add("Loop 2 { V { } }", 1)
    out.add("Macro tap_reset;", 1)
    out.add("V { core_rst_n = 1; tap_pins = 000L; }", 1)
    out.add("V { tap_pins = 000L; }", 1)
    out.add("Macro tap_idcode;", 1)
    out.add("Macro tap_mbist_start;", 1)
    out.add(f"Ann {{* {facts['BIST_START_CYCLES']} core cycles to take the start, {facts['BIST_OPERATIONS']} March "
            f"C- operations on {facts['BIST_DEPTH']} words and {facts['BIST_DRAIN']} of drain, at "
            f"{mbist['core_period'] * 1000:.1f} ps, then {facts['STATUS_TCK']} TCK cycles for the status handshake: {wait} TCK "
            f"cycles *}}", 1)
    out.add(f"Loop {wait} {{ V {{ tap_pins = P00L; }} }}", 1)
    out.add("Macro tap_mbist_status;", 1)
    out.add("}")
    return out.text()


# Checking

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, problems, message):
        if problems:
            print(f"FAIL  {message}: {len(problems)} problem{'s' if len(problems) > 1 else ''}, "
                  f"such as {problems[0]}")
            for problem in problems[1:5]:
                print(f"      {problem}")
            self.failed += 1
        else:
            print(f"PASS  {message}")
            self.passed += 1


def chain_number(chain, problems):
    match = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
    if not match or chain["ScanOut"] != f"scan_out[{match.group(1)}]":
        problems.append(f"chain {chain['name']} runs from {chain['ScanIn']} to {chain['ScanOut']}")
        return None
    return int(match.group(1))


def check(path, netlist, facts, shift, capture, mbist, chain_file=None):
    """Hold the file to the netlist, the RTL and the constraints. Returns the number of failed checks."""
    checks = Checks()
    try:
        top = stil.read(path)
        signals = stil.signals(top)
        chains = stil.scan_chains(top)
        tables = stil.waveform_tables(top)
        vectors = stil.Vectors(top)
    except (stil.StilError, OSError) as error:
        print(f"FAIL  {path} does not read as STIL: {error}")
        return 1
    print(f"STIL check: {path} has {len(signals)} signals, {len(chains)} chains, "
          f"{sum(len(chain['cells']) for chain in chains)} cells")

    # Signals
    problems = []
    wanted = {name: {"input": "In", "output": "Out", "inout": "InOut"}[direction] for name, direction in netlist.ports}
    for name, direction in wanted.items():
        if name not in signals:
            problems.append(f"port {name} is missing")
        elif signals[name][0] != direction:
            problems.append(f"{name} is {signals[name][0]}, the netlist has {direction}")
    problems += [f"{name} is no port of the netlist" for name in signals if name not in wanted]
    scan_width = sum(1 for name in wanted if name.startswith("scan_in["))
    for chain in range(scan_width):
        if "ScanIn" not in signals.get(f"scan_in[{chain}]", ("", []))[1]:
            problems.append(f"scan_in[{chain}] lacks the ScanIn attribute")
        if "ScanOut" not in signals.get(f"scan_out[{chain}]", ("", []))[1]:
            problems.append(f"scan_out[{chain}] lacks the ScanOut attribute")
    checks.check(problems, f"signals are the netlist's {len(wanted)} port bits")

    # Chains and lengths
    problems = []
    numbers = [chain_number(chain, problems) for chain in chains]
    if sorted(number for number in numbers if number is not None) != list(range(scan_width)):
        problems.append(f"chains on scan_in {sorted(n for n in numbers if n is not None)}, "
                        f"the netlist has {scan_width} scan inputs")
    for chain in chains:
        if chain["ScanLength"] != len(chain["cells"]):
            problems.append(f"{chain['name']} has ScanLength {chain['ScanLength']} and {len(chain['cells'])} cells")
    checks.check(problems, f"{scan_width} chains on their own scan_in and scan_out, each ScanLength its cell count")

    # Cells
    problems = []
    seen = {}
    for chain in chains:
        for cell, _ in chain["cells"]:
            master = netlist.master(cell)
            if not master:
                problems.append(f"{chain['name']}: {cell} is not in the netlist")
            elif not is_scan_flop(master):
                problems.append(f"{chain['name']}: {cell} is a {master}, not a scan flop")
            if cell in seen:
                problems.append(f"{cell} is in {seen[cell]} and {chain['name']}")
            seen[cell] = chain["name"]
    flops = [name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)]
    problems += [f"scan flop {name} is in no chain" for name in flops if name not in seen]
    checks.check(problems, f"each of the netlist's {len(flops)} scan flops is in exactly one chain")

    # Order, inversion and the scan_out gates, from the wiring
    order = []
    parity = []
    lockups = 0
    for chain, number in zip(chains, numbers):
        if number is None:
            continue
        source = ("PIN", chain["ScanIn"])
        inversions = 0
        for index, (cell, marked) in enumerate(chain["cells"]):
            if not netlist.master(cell):
                source = None
                continue
            driver, inverters, latches = netlist.trace_back(netlist.pin(cell, "SI"))
            lockups += len(latches)
            if source is not None and driver != source:
                order.append(f"{chain['name']} cell {index}: {cell} SI comes from "
                             f"{' '.join(driver) if driver else 'nothing'}, not {' '.join(source)}")
            step = (1 if index else 0) + inverters
            inversions += step
            if marked != bool(step % 2):
                parity.append(f"{chain['name']} cell {index}: {cell} is {'' if marked else 'not '}marked !, "
                              f"the wiring {'inverts' if step % 2 else 'does not invert'}")
            enable, enable_inverters, _ = netlist.trace_back(netlist.pin(cell, "SE"))
            if enable != ("PIN", "scan_en") or enable_inverters % 2:
                order.append(f"{chain['name']}: {cell} SE is not driven by scan_en")
            source = (cell, "QN")
        gate, outer, _ = netlist.trace_back(chain["ScanOut"])
        master = netlist.master(gate[0]) if gate and gate[0] != "PIN" else ""
        inputs = {}
        if master.startswith("AND2"):
            for pin in ("A", "B"):
                inputs[pin] = netlist.trace_back(netlist.pin(gate[0], pin))
        tail = [found for found in inputs.values() if found[0] == source]
        # Repair may put an inverter pair on the enable's path, which keeps its polarity
        enable = [found for found in inputs.values() if found[0] == ("PIN", "scan_en") and found[1] % 2 == 0]
        if not (tail and enable):
            order.append(f"{chain['ScanOut']} is not the AND of {' '.join(source or ('nothing',))} and scan_en")
        else:
            inversions += 1 + tail[0][1] + outer
        if chain["ScanInversion"] != inversions % 2:
            parity.append(f"{chain['name']} has ScanInversion {chain['ScanInversion']}, "
                          f"the wiring inverts {inversions} times")
    checks.check(order, "cells follow the netlist's wiring from scan_in to scan_out, each SE on scan_en "
                        f"and each scan_out gated by scan_en, {lockups} lockup latch{'es' if lockups != 1 else ''} "
                        "passed")
    checks.check(parity, "inversion marks and ScanInversion match the QN outputs and inverters")

    # The chain file, where given
    if chain_file:
        problems = []
        rows = read_chain_file(chain_file)
        for chain, number in zip(chains, numbers):
            listed = [row["instance"] for row in rows.get(number, []) if row["kind"] == "scan"]
            if listed != [cell for cell, _ in chain["cells"]]:
                problems.append(f"{chain['name']} differs from chain {number} of {chain_file}")
        checks.check(problems, f"chain order matches {chain_file}")

    # Entering and leaving scan
    problems = []
    try:
        cycles, entered, _ = vectors.run("test_setup")
        tms = [int(values["tap_tms"]) for _, values in cycles if values["tap_tck"] == "P"]
        if len(tms) < 5 or tms[-5:] != [1] * 5:
            problems.append("test_setup does not end its TCK pulses with five TMS high")
        first_scan = next((index for index, (_, values) in enumerate(cycles) if values["scan_mode"] == "1"), None)
        if first_scan is None or entered["scan_en"] != "0":
            problems.append("test_setup does not leave scan_mode 1 and scan_en 0")
        elif any(values[clock] != "0" for _, values in cycles[first_scan - 1:] for clock in SHIFT_CLOCKS):
            problems.append("a shift clock pulses while scan_mode rises")
        cycles, left, _ = vectors.run("scan_exit", entered)
        falling = next((index for index, (_, values) in enumerate(cycles) if values["scan_mode"] == "0"), None)
        low = [values for _, values in cycles[:falling or 0]
               if values["core_rst_n"] == "0" and values["ring_rst_n"] == "0" and values["core_clk"] == "P"
               and values["ring_clk"] == "P"]
        if falling is None or len(low) < 2 or left["core_rst_n"] != "1" or left["ring_rst_n"] != "1":
            problems.append("scan_exit does not give two pulses with both resets low before scan_mode falls, "
                            "then release them")
    except (stil.StilError, KeyError) as error:
        problems.append(str(error))
        entered = {}
    checks.check(problems, "test_setup resets the TAP and raises scan_mode with the clocks stopped, and scan_exit "
                           "holds both resets through two pulses before scan_mode falls")

    # Shift procedure and timing
    problems = []
    try:
        cycles, _, _ = vectors.run("load_unload", entered)
        table, setup = cycles[0]
        shift_statements = [item for item in vectors.macros["load_unload"].block if item.keyword == "Shift"]
        if len(shift_statements) != 1:
            raise stil.StilError("load_unload has no Shift block")
        shift_cycles = []
        vectors.walk(shift_statements[0].block, dict(setup), table, shift_cycles)
        table, values = shift_cycles[0]
        period, waves = tables[table]
        if abs(period - shift["core_period"]) > 1e-6:
            problems.append(f"the shift period is {period} ns, the shift constraints give {shift['core_period']} ns")
        rises = []
        for clock in SHIFT_CLOCKS:
            events = waves.get(clock, {}).get(values.get(clock), [])
            rises.append([when for when, event in events if event == "U"])
        if len(rises[0]) != 1 or rises[0] != rises[1]:
            problems.append(f"the shift cycle pulses core_clk at {rises[0]} and ring_clk at {rises[1]} ns")
        for pin, wanted_value in (("scan_en", "1"), ("scan_mode", "1")):
            if values.get(pin) != wanted_value:
                problems.append(f"{pin} is {values.get(pin)} in the shift cycle")
        if setup.get("scan_en") != "1" or any(setup.get(clock) != "0" for clock in SHIFT_CLOCKS):
            problems.append("load_unload does not raise scan_en in a cycle without clock pulses")
        for chain in chains:
            if values.get(chain["ScanIn"]) != "#" or values.get(chain["ScanOut"]) != "#":
                problems.append(f"the shift cycle does not shift {chain['ScanIn']} and {chain['ScanOut']}")
    except (stil.StilError, KeyError, IndexError) as error:
        problems.append(str(error))
    checks.check(problems, "load_unload shifts every chain with scan_mode and scan_en high and both clocks "
                           f"in phase at {shift['core_period']} ns")

    # Capture procedures against the capture constraints
    problems = []
    for name, clock, other, period in (("capture_core", "core_clk", "ring_clk", capture["core_period"]),
                                       ("capture_ring", "ring_clk", "core_clk", capture["ring_period"])):
        try:
            cycles, _, _ = vectors.run(name, entered)
            (_, settle), (table, values) = cycles[-2:]
            _, waves = tables[table]
            rises = [when for when, event in waves[clock][values[clock]] if event == "U"]
            if len(rises) != 2 or abs(rises[1] - rises[0] - period) > 1e-3:
                problems.append(f"{name} pulses {clock} at {rises} ns, not twice {period} ns apart")
            if any(event == "U" for _, event in waves[other][values[other]]):
                problems.append(f"{name} pulses {other} too")
            if settle["scan_en"] != "0" or any(settle[pin] != "0" for pin in SHIFT_CLOCKS):
                problems.append(f"{name} does not lower scan_en in a cycle without clock pulses")
            if any(values[chain["ScanOut"]] != "L" for chain in chains):
                problems.append(f"{name} does not expect every scan_out at 0")
        except (stil.StilError, KeyError, ValueError) as error:
            problems.append(f"{name}: {error}")
    checks.check(problems, f"capture_core and capture_ring give two pulses {capture['core_period'] * 1000:.1f} ps "
                           f"and {capture['ring_period']} ns apart on one clock, after scan_en falls")

    # Strobes of scan_out against changes of scan_en
    # The shift constraints leave the path from scan_en to scan_out untimed, which holds only while every
    # strobe comes a whole cycle after scan_en last changed.
    problems = []
    strobes = 0
    for name in ("load_unload", "capture_core", "capture_ring"):
        try:
            cycles, state, table = vectors.run(name, entered)
            if name == "load_unload":
                shift_statements = [item for item in vectors.macros[name].block if item.keyword == "Shift"]
                vectors.walk(shift_statements[0].block, state, table, cycles)
            # Count the procedure's first setting of scan_en as a change, whatever came before it
            start = 0.0
            changed = None
            level = None
            for table, values in cycles:
                period, waves = tables[table]
                if values.get("scan_en") != level:
                    level = values.get("scan_en")
                    drives = [when for when, event in waves["scan_en"][level] if event in ("D", "U")]
                    changed = start + (drives[0] if drives else 0.0)
                for chain in chains:
                    output = chain["ScanOut"]
                    character = "L" if values.get(output) == "#" else values.get(output)
                    for when, event in waves.get(output, {}).get(character, []):
                        if event not in ("L", "H", "T"):
                            continue
                        strobes += 1
                        if changed is not None and start + when - changed < period:
                            problems.append(f"{name} strobes {output} {start + when - changed:.3f} ns after "
                                            f"scan_en changes, within its {period} ns cycle")
                start += period
        except (stil.StilError, KeyError, IndexError) as error:
            problems.append(f"{name}: {error}")
    if not strobes:
        problems.append("load_unload, capture_core and capture_ring strobe no scan_out")
    checks.check(problems, "every strobe of scan_out comes a whole cycle after scan_en last changed")

    # TAP macros against the RTL's codes
    problems = []
    wanted_scans = {
        "tap_idcode": [("IR", facts["IR_IDCODE"], facts["IR_BITS"]), ("DR", None, 32)],
        "tap_mbist_start": [("IR", facts["IR_MBIST_START"], facts["IR_BITS"]),
                            ("DR", facts["MBIST_START_CODE"], 32)],
        "tap_mbist_status": [("IR", facts["IR_MBIST_STATUS"], facts["IR_BITS"]), ("DR", None, facts["STATUS_BITS"])],
    }
    for name, wanted in wanted_scans.items():
        try:
            cycles, _, _ = vectors.run(name)
        except stil.StilError as error:
            problems.append(str(error))
            continue
        tms = [int(values["tap_tms"]) for _, values in cycles]
        tdi = [int(values["tap_tdi"]) for _, values in cycles]
        tdo = [values["tap_tdo"] for _, values in cycles]
        if any(values["tap_tck"] != "P" for _, values in cycles):
            problems.append(f"{name} has a cycle without a TCK pulse")
        _, scans, end = stil.tap_walk(tms, tdi)
        if end != "Run-Test/Idle":
            problems.append(f"{name} ends in {end}, not Run-Test/Idle")
        got = [(scan["register"], sum(bit << index for index, bit in enumerate(scan["bits"])), len(scan["bits"]))
               for scan in scans]
        for (register, value, bits), found in zip(wanted, got + [None] * len(wanted)):
            if found is None or found[0] != register or found[2] != bits or (value is not None and found[1] != value):
                problems.append(f"{name} shifts {found}, the RTL wants {register} {value} in {bits} bits")
        expected = expected_tdo(tms, tdi, facts, facts["STATUS_PASS"])
        if tdo != expected:
            index = next(i for i, (a, b) in enumerate(zip(tdo, expected)) if a != b)
            problems.append(f"{name} expects TDO {tdo[index]} in cycle {index}, the TAP drives {expected[index]}")
    checks.check(problems, f"TAP macros shift the RTL's codes (IDCODE {facts['IR_IDCODE']:04b}, MBIST_START "
                           f"{facts['IR_MBIST_START']:04b} with 0x{facts['MBIST_START_CODE']:08X}, MBIST_STATUS "
                           f"{facts['IR_MBIST_STATUS']:04b}) and expect IDCODE 0x{facts['IDCODE_VALUE']:08X} "
                           f"and status 0x{facts['STATUS_PASS']:04X}")

    # BIST wait in the pattern
    problems = []
    try:
        wait = stil.pattern_wait(top, vectors, "tap_mbist_start", "tap_mbist_status")
        period, _ = tables["tap"]
        needed = ((facts["BIST_START_CYCLES"] + facts["BIST_CYCLES"]) * mbist["core_period"]
                  + facts["STATUS_TCK"] * mbist["tck_period"])
        if wait * period < needed:
            problems.append(f"the pattern waits {wait} TCK cycles, {wait * period:.1f} ns, and BIST needs "
                            f"{needed:.1f} ns")
    except (stil.StilError, KeyError) as error:
        problems.append(str(error))
    checks.check(problems, f"the pattern waits out {facts['BIST_START_CYCLES'] + facts['BIST_CYCLES']} core cycles "
                           f"of memory BIST at {mbist['core_period'] * 1000:.1f} ps and {facts['STATUS_TCK']} TCK cycles")

    print(f"STIL check: {checks.passed} passed, {checks.failed} failed")
    return checks.failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", help="write the file here, then check it")
    parser.add_argument("--check", help="check this file only")
    parser.add_argument("--define", action="append", metavar="NAME=VALUE",
                        help="the level's RTL defines; without any, those of RTL_DEFINES, which make exports")
    args = parser.parse_args()

    if bool(args.out) == bool(args.check):
        print("FAIL  give either --out or --check")
        return 2
    needed = [args.netlist, os.path.join(args.rtl, "prs_pkg.sv"), os.path.join(args.rtl, "prs_tap.sv"),
              os.path.join(args.rtl, "prs_mbist.sv")] + [os.path.join(args.constraints, f"{mode}.sdc")
                                                         for mode in ("shift", "capture", "mbist")]
    if args.out:
        needed.append(args.chains)
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL  {path} is missing")
    if missing:
        return 1

    # Read the design with the level's defines
    if args.define is None:
        args.define = os.environ.get("RTL_DEFINES", "").split()
        source = "RTL_DEFINES"
    else:
        source = "--define"
    try:
        defines = parse_defines(args.define)
        print(f"STIL: defines {' '.join(args.define) or 'none'} (from {source})")
        facts = read_rtl(args.rtl, defines)
        shift, capture, mbist = (read_periods(os.path.join(args.constraints, f"{mode}.sdc"))
                                 for mode in ("shift", "capture", "mbist"))
        print(f"STIL: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        match_stages(netlist, facts)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1
    print(f"STIL: {len(netlist.ports)} port bits, {len(netlist.instances)} instances")
    print(f"STIL: {facts['NUM_STAGES']} stages and {facts['NUM_MACROS']} macros, IDCODE 0x{facts['IDCODE_VALUE']:08X}, "
          f"status of busy, done, pass and {facts['NUM_MACROS']} fail bits in {facts['STATUS_BITS']}; March C- "
          f"takes {facts['BIST_CYCLES']} core cycles on {facts['BIST_DEPTH']} words")

    if args.check:
        return 1 if check(args.check, netlist, facts, shift, capture, mbist) else 0

    # Write, then read back and check
    chains = read_chain_file(args.chains)
    print(f"STIL: {len(chains)} chains from {args.chains}")
    try:
        text = write(args, netlist, chains, facts, shift, capture, mbist)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"STIL: written to {args.out}, {len(text.splitlines())} lines")
    return 1 if check(args.out, netlist, facts, shift, capture, mbist, args.chains) else 0


if __name__ == "__main__":
    sys.exit(main())
