#!/usr/bin/env python3
"""Verilog models of the ASAP7 standard cells, written from the kit's Liberty.

The models are zero-delay and X-accurate: every function is emitted as the sum
of all its prime implicants, which Verilog's four-state operators evaluate
without pessimism, and a flop or latch whose clock or enable is unknown keeps
its state only where the data agrees with it.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

KIT_LIBRARIES = "platforms/asap7/lib/NLDM"
KIT_LEF = "platforms/asap7/lef"
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT", "RVT")
POWER_PINS = {"VDD", "VSS"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.function = {}
        self.state = None
        self.statetable = None
        self.attributes = {}
        self.clock_gate = None


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def kit_libraries(flow_home):
    paths = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(
                flow_home, KIT_LIBRARIES, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"cells: no {group} {threshold} library under {flow_home}")
            paths.append(found[0])
    return paths


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN_START = re.compile(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
STORAGE = re.compile(r"(?<![\w])(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
STATETABLE = re.compile(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*\"([^\"]*)\"")
ATTRIBUTE = re.compile(r"(?<![\w])(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def parse_library(text, wanted):
    cells = {}
    starts = list(CELL_START.finditer(text))
    for index, match in enumerate(starts):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end].replace("\\\n", " ")
        cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    pins = list(PIN_START.finditer(body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        span = body[match.end():end]
        attributes = {}
        for key, value in ATTRIBUTE.findall(span):
            attributes.setdefault(key, value.strip())
        pin = match.group(1)
        direction = attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            raise SystemExit(f"cells: {name} pin {pin} has no direction")
        cell.pins.append(pin)
        cell.direction[pin] = direction
        cell.attributes[pin] = attributes
        function = attributes.get("function") or attributes.get("state_function")
        if function is not None:
            cell.function[pin] = function
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gate:
        cell.clock_gate = gate.group(1)
    storage = STORAGE.search(body)
    if storage:
        kind, var, complement, group = storage.groups()
        cell.state = {"kind": kind, "var": var, "complement": complement}
        for key, value in ATTRIBUTE.findall(group):
            cell.state[key] = value.strip()
    table = STATETABLE.search(body)
    if table:
        inputs, outputs, rows = table.groups()
        cell.statetable = (inputs.split(), outputs.split(),
                           [row.strip() for row in rows.split(",") if row.strip()])
    for pin in cell.pins:
        if cell.direction[pin] == "output" and pin not in cell.function:
            raise SystemExit(f"cells: {name} output {pin} has no function")
    return cell


# Boolean functions as truth tables

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def variables_of(expression):
    names = []
    for word, _ in TOKEN.findall(expression):
        if word and word not in ("0", "1") and word not in names:
            names.append(word)
    return names


def truth_table(expression, names):
    """Bit m of the result is the function at minterm m (bit i of m is names[i])."""
    size = 1 << len(names)
    full = (1 << size) - 1
    columns = {}
    for index, name in enumerate(names):
        column = 0
        for minterm in range(size):
            if minterm >> index & 1:
                column |= 1 << minterm
        columns[name] = column
    tokens = [word or symbol for word, symbol in TOKEN.findall(expression) if (word or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!", "~"):
            value = full ^ primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in columns:
            value = columns[token]
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            value ^= full
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return result


def prime_implicants(table, count):
    """Cubes (value, care) of every prime implicant, by Quine-McCluskey."""
    full_care = (1 << count) - 1
    cubes = {(minterm, full_care) for minterm in range(1 << count) if table >> minterm & 1}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        ordered = sorted(cubes)
        for a in ordered:
            for bit in range(count):
                if not a[1] >> bit & 1 or a[0] >> bit & 1:
                    continue
                b = (a[0] | 1 << bit, a[1])
                if b in cubes:
                    merged.add((a[0], a[1] & ~(1 << bit)))
                    used.add(a)
                    used.add(b)
        primes |= cubes - used
        cubes = merged
    return sorted(primes, key=lambda cube: (-bin(cube[1]).count("1"), cube))


def verilog_expression(expression):
    names = variables_of(expression)
    table = truth_table(expression, names)
    if table == 0:
        return "1'b0"
    if table == (1 << (1 << len(names))) - 1:
        return "1'b1"
    terms = []
    for value, care in prime_implicants(table, len(names)):
        literals = []
        for index, name in enumerate(names):
            if care >> index & 1:
                literals.append(name if value >> index & 1 else f"~{name}")
        terms.append(" & ".join(literals))
    if len(terms) == 1:
        return terms[0]
    return " | ".join(f"({term})" if " & " in term else term for term in terms)


# Models

# Flops and latches are user-defined primitives, which Icarus evaluates far
# faster than behavioural blocks. A flop's primitive takes the cell's data
# pins directly and lists every combination of 0, 1 and x on them, and a row
# that is not listed gives x. Outputs change 1 ps after the clock, so that a
# clock edge that arrives a few zero-delay buffers late still samples the old
# data.

CONTROL_ROWS = """\
    {any} 1 0 : ? : 0;
    {any} 0 1 : ? : 1;
    {any} x 0 : 0 : 0;
    {any} 0 x : 1 : 1;
    {any} (?0) 0 : ? : -;
    {any} 0 (?0) : ? : -;
"""

LATCH_ROWS = """\
    0 1 {levels} : ? : 0;
    1 1 {levels} : ? : 1;
    ? 0 {levels} : ? : -;
    0 x {levels} : 0 : 0;
    1 x {levels} : 1 : 1;
"""


def primitive(name, inputs, rows):
    return (f"primitive {name} (state, {', '.join(inputs)});\n  output state;\n  reg state;\n"
            f"  input {', '.join(inputs)};\n  table\n{rows}  endtable\nendprimitive")


def add_primitive(primitives, prefix, inputs, rows):
    """Name of a primitive with these rows, shared between cells."""
    for name, (count, text, _) in primitives.items():
        if text == rows and count == len(inputs):
            return name
    name = f"{prefix}{sum(key.startswith(prefix) for key in primitives)}"
    primitives[name] = (len(inputs), rows, primitive(name, inputs, rows))
    return name


def resolve(table, count, values):
    """Value of a function when some inputs are x: 0, 1 or x."""
    found = set()
    unknown = [index for index, value in enumerate(values) if value == "x"]
    base = sum(1 << index for index, value in enumerate(values) if value == "1")
    for fill in range(1 << len(unknown)):
        minterm = base + sum(1 << index for bit, index in enumerate(unknown) if fill >> bit & 1)
        found.add(table >> minterm & 1)
    return str(found.pop()) if len(found) == 1 else "x"


def combinations(count):
    result = [[]]
    for _ in range(count):
        result = [combo + [value] for combo in result for value in "01x"]
    return result


def flop_model(cell, lines, primitives):
    state = cell.state
    clock_names = variables_of(state["clocked_on"])
    data = [name for name in variables_of(state["next_state"]) if name not in clock_names]
    table = truth_table(state["next_state"], data)
    controls = "clear" in state or "preset" in state

    rows = []
    levels = " 0 0" if controls else ""
    for values in combinations(len(data)):
        value = resolve(table, len(data), values)
        if value == "x":
            continue
        pattern = " ".join(values)
        rows.append(f"    {pattern} (01){levels} : ? : {value};")
        rows.append(f"    {pattern} (0x){levels} : {value} : {value};")
        rows.append(f"    {pattern} (x1){levels} : {value} : {value};")
    wild = " ".join("?" * len(data))
    rows.append(f"    {wild} (?0){levels} : ? : -;")
    rows.append(f"    {wild} (1x){levels} : ? : -;")
    for index in range(len(data)):
        pattern = " ".join("*" if position == index else "?" for position in range(len(data)))
        rows.append(f"    {pattern} ?{levels} : ? : -;")
    text = "\n".join(rows) + "\n"
    if controls:
        both = state.get("clear_preset_var1", "X")
        any_levels = " ".join("?" * (len(data) + 1))
        text = CONTROL_ROWS.format(any=any_levels) + text
        if both in ("L", "H", "N"):
            text = f"    {any_levels} 1 1 : ? : {dict(L='0', H='1', N='-')[both]};\n" + text

    pins = list(data)
    if clock_names == [state["clocked_on"].strip()]:
        pins.append(clock_names[0])
    else:
        lines.append(f"  wire clock = {verilog_expression(state['clocked_on'])};")
        pins.append("clock")
    if controls:
        for control in ("clear", "preset"):
            value = verilog_expression(state[control]) if control in state else "1'b0"
            lines.append(f"  wire {control} = {value};")
        pins += ["clear", "preset"]
    inputs = [f"in{index}" for index in range(len(pins))]
    name = add_primitive(primitives, "asap7_sim_ff", inputs, text)
    return storage_output(cell, lines, f"{name} #1 storage", pins)


def storage_output(cell, lines, instance, pins):
    """Connect the primitive straight to an output pin that shows the state,
    to save an event per change. Returns the pins already driven."""
    var, complement = cell.state["var"], cell.state["complement"]
    outputs = [pin for pin in cell.pins if cell.direction[pin] == "output"]
    direct = [pin for pin in outputs if cell.function[pin].strip() == var][:1]
    others = [cell.function[pin] for pin in outputs if pin not in direct]
    target = direct[0] if direct else var
    if not direct or any(var in variables_of(function) for function in others):
        lines.append(f"  wire {var}" + (f" = {target};" if direct else ";"))
    if any(complement in variables_of(function) for function in others):
        lines.append(f"  wire {complement} = ~{var};")
    lines.append(f"  {instance} ({target}, {', '.join(pins)});")
    return set(direct)


def latch_model(cell, lines, primitives):
    state = cell.state
    controls = "clear" in state or "preset" in state
    rows = LATCH_ROWS.format(levels="0 0" if controls else "")
    pins = ["data", "enable"]
    lines.append(f"  wire data = {verilog_expression(state['data_in'])};")
    lines.append(f"  wire enable = {verilog_expression(state['enable'])};")
    if controls:
        rows = CONTROL_ROWS.format(any="? ?") + rows
        for control in ("clear", "preset"):
            value = verilog_expression(state[control]) if control in state else "1'b0"
            lines.append(f"  wire {control} = {value};")
        pins += ["clear", "preset"]
    name = add_primitive(primitives, "asap7_sim_latch", pins, rows)
    return storage_output(cell, lines, f"{name} #1 storage", pins)


def statetable_model(cell, lines, primitives):
    """Every combination of 0, 1 and x on the inputs gets its own row, so an
    unknown input is resolved exactly."""
    inputs, outputs, rows = cell.statetable
    if len(outputs) != 1:
        raise SystemExit(f"cells: {cell.name} statetable with {len(outputs)} outputs")
    var = outputs[0]
    table = []
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise SystemExit(f"cells: {cell.name} statetable row '{row}' not understood")
        table.append((fields[0], fields[2][0]))

    def results(values):
        found = set()
        for pattern, result in table:
            if all(p == "-" or v == "x" or (p == "L") == (v == "0") for p, v in zip(pattern, values)):
                found.add(result)
        return found

    body = []
    for values in combinations(len(inputs)):
        found = results(values)
        levels = " ".join(values)
        if found == {"L"}:
            body.append(f"    {levels} : ? : 0;")
        elif found == {"H"}:
            body.append(f"    {levels} : ? : 1;")
        elif found == {"N"}:
            body.append(f"    {levels} : ? : -;")
        elif found == {"N", "H"}:
            body.append(f"    {levels} : 1 : 1;")
        elif found == {"N", "L"}:
            body.append(f"    {levels} : 0 : 0;")
    rows_text = "\n".join(body) + "\n"
    name = add_primitive(primitives, "asap7_sim_table", [f"in{index}" for index in range(len(inputs))], rows_text)
    lines.append(f"  wire {var};")
    lines.append(f"  {name} storage ({var}, {', '.join(inputs)});")


def cell_model(cell, primitives):
    lines = [f"module {cell.name} ({', '.join(cell.pins)});"]
    for direction in ("input", "output", "inout"):
        pins = [pin for pin in cell.pins if cell.direction[pin] == direction]
        if pins:
            lines.append(f"  {direction} {', '.join(pins)};")
    driven = set()
    if cell.state and cell.state["kind"] == "ff":
        driven = flop_model(cell, lines, primitives)
    elif cell.state:
        driven = latch_model(cell, lines, primitives)
    elif cell.statetable:
        statetable_model(cell, lines, primitives)
    for pin in cell.pins:
        if cell.direction[pin] == "output" and pin not in driven:
            lines.append(f"  assign {pin} = {verilog_expression(cell.function[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


# Cell roles for tracing scan paths

def describe(cell):
    inputs = [pin for pin in cell.pins if cell.direction[pin] == "input"]
    outputs = [pin for pin in cell.pins if cell.direction[pin] == "output"]
    entry = {"inputs": inputs, "outputs": outputs, "role": "logic"}
    if cell.state and cell.state["kind"] == "ff" and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        var, complement = cell.state["var"], cell.state["complement"]
        names = variables_of(cell.state["next_state"])
        shifted = []
        for scan_in in (0, 1):
            minterm = sum(1 << index for index, name in enumerate(names)
                          if (name == "SE") or (name == "SI" and scan_in))
            shifted.append(truth_table(cell.state["next_state"], names) >> minterm & 1)
        function = cell.function[outputs[0]].strip()
        if shifted not in ([0, 1], [1, 0]) or function not in (var, complement):
            raise SystemExit(f"cells: {cell.name} does not shift SI with SE high")
        inverted = (shifted == [1, 0]) != (function == complement)
        clocks = variables_of(cell.state["clocked_on"])
        data = [pin for pin in inputs if pin not in ("SI", "SE") and pin not in clocks]
        entry.update(role="scan", output=outputs[0], inverting=inverted, data=data)
    elif cell.clock_gate:
        enables = [pin for pin in inputs if cell.attributes[pin].get("clock_gate_enable_pin") == "true"]
        if len(enables) != 1:
            raise SystemExit(f"cells: clock gate {cell.name} has {len(enables)} enable pins")
        entry.update(role="clock_gate", enable=enables[0])
    elif cell.state or cell.statetable:
        entry["role"] = "storage"
    elif len(inputs) == 1 and len(outputs) == 1:
        table = truth_table(cell.function[outputs[0]], inputs)
        if table == 0b10:
            entry["role"] = "buffer"
        elif table == 0b01:
            entry["role"] = "inverter"
    return entry


# Cells without a Liberty view: fillers, decaps and taps

def physical_cells(flow_home, names):
    found = {}
    for path in glob.glob(os.path.join(flow_home, KIT_LEF, "asap7sc7p5t_28_*_1x_*.lef")):
        text = open_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            if match.group(1) not in names:
                continue
            pins = set(re.findall(r"^\s*PIN (\S+)", match.group(2), re.M))
            found[match.group(1)] = pins - POWER_PINS
    return found


def used_cells(netlists, models):
    """Cells that the netlists instantiate, less the modules that they or the
    macro models define."""
    used = set()
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for path in netlists + models:
        if not os.path.isfile(path):
            raise SystemExit(f"cells: no file {path}")
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if path in netlists:
            used.update(name for name in instance.findall(text) if name != "module")
    return used - defined


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    wanted = used_cells(args.netlists, args.models)
    libraries = kit_libraries(args.flow_home)
    digest = hashlib.sha1()
    with open(__file__, "rb") as handle:
        digest.update(handle.read())
    for item in sorted(wanted) + [f"{path} {os.path.getmtime(path)}" for path in libraries]:
        digest.update(item.encode() + b"\n")
    stamp = f"// cells {digest.hexdigest()}\n"
    roles_path = os.path.splitext(args.out)[0] + ".json"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.isfile(args.out) and os.path.isfile(roles_path):
        with open(args.out) as handle:
            if handle.readline() == stamp:
                print(f"cells: {args.out} is up to date")
                return 0

    cells = {}
    for path in libraries:
        cells.update(parse_library(open_text(path), wanted))
    primitives = {}
    models = [cell_model(cells[name], primitives) for name in sorted(wanted & set(cells))]

    missing = wanted - set(cells)
    physical = physical_cells(args.flow_home, missing)
    for name in sorted(physical):
        if physical[name]:
            raise SystemExit(f"cells: {name} has signal pins but no Liberty function")
        models.append(f"module {name};\nendmodule")
    missing -= set(physical)
    if missing:
        raise SystemExit(f"cells: no model for {' '.join(sorted(missing))}")

    roles = {name: describe(cells[name]) for name in wanted & set(cells)}
    roles.update({name: {"inputs": [], "outputs": [], "role": "physical"} for name in physical})
    # Written aside and renamed, because two checks may run side by side.
    scratch = f".{os.getpid()}.tmp"
    with open(roles_path + scratch, "w") as handle:
        json.dump(roles, handle, indent=1, sort_keys=True)
    os.replace(roles_path + scratch, roles_path)
    with open(args.out + scratch, "w") as handle:
        handle.write(stamp + "`timescale 1ps/1ps\n\n")
        handle.write("\n\n".join([entry[2] for entry in primitives.values()] + models) + "\n")
    os.replace(args.out + scratch, args.out)
    print(f"cells: {len(models)} models in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
