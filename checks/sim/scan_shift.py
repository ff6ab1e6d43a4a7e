#!/usr/bin/env python3
"""Scan shift simulation of the partition and top-level netlists."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

LEVELS = ("wqu_bank", "wqu_refill", "wqu")
BANK_CHAINS = 12
REFILL_FIRST_PIN = 48
TOP_FIRST_PIN = 56
PERIOD_NS = 10
PATTERN_MARGIN = 32
FLUSH_MARGIN = 8
TOP_RUNS = 2

# Pins held during shift. Every other input is held low.
SHIFT_PINS = {"rst_n": "1'b1", "ring_rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}


class CheckError(Exception):
    pass


def shown(net):
    return net[1:] if net.startswith("\\") else net


# Chain records written by the flow

RECORD = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) \.\.\. (\S+)\s*$")


def read_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain record {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = RECORD.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, length, first, last = match.groups()
            chains[int(chain)] = {"clock": clock, "length": int(length),
                                  "first": tcl_name(first), "last": tcl_name(last)}
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def tcl_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Structural trace of each chain

class Design:
    """One flat netlist, with the chains of its macros already traced."""

    def __init__(self, netlist, roles, macros):
        self.roles = roles
        self.macros = macros
        self.instances = netlist.instances
        self.loads = {}
        for index, (cell, _, connections) in enumerate(self.instances):
            if cell in macros:
                inputs = {pin for pin, direction in macros[cell]["ports"].items() if direction == "input"}
            elif cell in roles:
                inputs = set(roles[cell]["inputs"])
            else:
                continue
            for pin, nets in connections.items():
                if pin in inputs:
                    for position, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((index, pin, position))
        self.assigned = {}
        for left, right in netlist.assigns:
            self.assigned.setdefault(right, []).append(left)
        self.outputs = set(netlist.port_bits("output"))

    def scan_loads(self, net):
        """Scan endpoints that a net reaches through buffers, inverters and assigns."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for left in self.assigned.get(current, []):
                pending.append((left, inverted))
            for index, pin, position in self.loads.get(current, []):
                cell, _, connections = self.instances[index]
                if cell in self.macros:
                    if pin == "scan_in":
                        found.append(("macro", (index, self.macros[cell]["bits"][position]), inverted))
                    continue
                role = self.roles[cell]
                if role["role"] == "scan" and pin == "SI":
                    found.append(("scan", index, inverted))
                elif role["role"] in ("buffer", "inverter"):
                    flip = role["role"] == "inverter"
                    for output in connections.get(role["outputs"][0], []):
                        pending.append((output, inverted != flip))
        return found

    def trace(self, start):
        net = start
        length = 0
        inverted = False
        first = last = None
        visited = set()
        while True:
            if net in visited:
                raise CheckError(f"loop at net {shown(net)}")
            visited.add(net)
            found = self.scan_loads(net)
            if not found:
                raise CheckError(f"net {shown(net)} reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(self.describe(item) for item in found[:3])
                raise CheckError(f"net {shown(net)} branches to {names}")
            kind, where, flip = found[0]
            inverted ^= flip
            if kind == "port":
                return {"length": length, "inverted": inverted, "end": where, "first": first, "last": last}

            if kind == "scan":
                cell, name, connections = self.instances[where]
                role = self.roles[cell]
                length += 1
                inverted ^= role["inverting"]
                first = first or name
                last = name
                nets = connections.get(role["output"], [])
                if len(nets) != 1:
                    raise CheckError(f"scan flop {name} has no output net")
                net = nets[0]
                continue

            index, bit = where
            cell, name, connections = self.instances[index]
            chain = self.macros[cell]["chains"].get(bit)
            if chain is None or "error" in chain:
                raise CheckError(f"{name} scan_in[{bit}]: " + (chain["error"] if chain else "no chain"))
            length += chain["length"]
            inverted ^= chain["inverted"]
            first = first or chain["first"]
            last = chain["last"]
            end = int(re.search(r"\[(\d+)\]$", chain["end"]).group(1))
            outputs = connections.get("scan_out", [])
            position = self.macros[cell]["bits"].index(end)
            if position >= len(outputs):
                raise CheckError(f"{name} scan_out[{end}] is not connected")
            net = outputs[position]

    def describe(self, item):
        kind, where, _ = item
        if kind == "port":
            return where
        if kind == "scan":
            return self.instances[where][1] + "/SI"
        index, bit = where
        return f"{self.instances[index][1]}/scan_in[{bit}]"

    def chains(self, pins):
        result = {}
        for pin in pins:
            try:
                result[pin] = self.trace(f"scan_in[{pin}]")
            except CheckError as error:
                result[pin] = {"error": str(error)}
        return result


def macro_view(netlist, chains, needed):
    msb, lsb = netlist.widths.get("scan_in", (0, 0))
    step = -1 if msb >= lsb else 1
    return {"ports": netlist.ports, "chains": chains, "needed": needed,
            "bits": list(range(msb, lsb + step, step))}


# Shift model

def model_ports(paths):
    """Port directions of the SRAM models."""
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            ports[module] = {name: direction for direction, name in re.findall(
                r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body)}
    return ports


def shift_model(netlist, roles, macros, models):
    """The logic that can reach a scan_out pin, with the data pins of the scan
    flops and the enables of the clock gates driven x.

    A flop or clock gate that does not see scan_en passes that x on, so its
    chain fails. Dropping the rest of the logic makes the simulation several
    times faster.
    """
    inputs_of = {}
    driver = {}
    for index, (cell, name, connections) in enumerate(netlist.instances):
        if cell in macros:
            outputs = [pin for pin, direction in macros[cell]["ports"].items() if direction == "output"]
            inputs_of[index] = set(macros[cell]["needed"])
        elif cell in roles:
            role = roles[cell]
            outputs = role["outputs"]
            inputs_of[index] = set(role["inputs"]) - set(cut_pins(role))
        elif cell in models:
            outputs = [pin for pin, direction in models[cell].items() if direction == "output"]
            inputs_of[index] = {pin for pin, direction in models[cell].items() if direction == "input"}
        else:
            raise CheckError(f"{netlist.path}: no model for cell {cell} ({name})")
        for pin in outputs:
            for net in connections.get(pin, []):
                driver[net] = index
    assigned = {}
    for left, right in netlist.assigns:
        assigned.setdefault(left, []).append(right)

    inputs = set(netlist.port_bits("input"))
    pending = [net for net in netlist.port_bits("output") if net.startswith("scan_out[")]
    seen = set()
    kept = set()
    needed = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            needed.add(net.split("[")[0])
        pending.extend(assigned.get(net, []))
        index = driver.get(net)
        if index is None or index in kept:
            continue
        kept.add(index)
        connections = netlist.instances[index][2]
        for pin in inputs_of[index]:
            pending.extend(connections.get(pin, []))

    # A statement ends with a space before its semicolon, which an escaped name needs.
    lines = [netlist.header]
    lines.extend(f" {statement} ;" for statement in netlist.declarations)
    for index in sorted(kept):
        cell = netlist.instances[index][0]
        text = netlist.instance_text[index]
        for pin in cut_pins(roles.get(cell, {})):
            text = re.sub(r"(\.%s\s*\()\s*(?:\\\S+\s*|[^()]*?)\)" % pin, r"\g<1>1'bx)", text)
        lines.append(f" {text} ;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", needed, len(kept)


def cut_pins(role):
    if role.get("role") == "scan":
        return role["data"]
    if role.get("role") == "clock_gate":
        return [role["enable"]]
    return []


# Patterns

def chain_pattern(seed, length):
    """Alternating bits, a walking one, a walking zero, then random bits."""
    bits = [1, 0] * 16
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    generator = random.Random(seed)
    while len(bits) < length:
        bits.append(generator.randint(0, 1))
    return bits[:length]


# Simulation

def testbench(netlist, width, cycles):
    connections = []
    for port, direction in netlist.ports.items():
        if direction == "output":
            if port == "scan_out":
                connections.append(".scan_out(scan_out)")
        elif port in ("clk", "ring_clk", "scan_in"):
            connections.append(f".{port}({port})")
        elif port in SHIFT_PINS:
            connections.append(f".{port}({SHIFT_PINS[port]})")
        else:
            connections.append(f".{port}({len(netlist.bits(port))}'d0)")
    hookup = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {netlist.module} dut (
    {hookup}
  );

  always #{PERIOD_NS // 2} clk = ~clk;
  always #{PERIOD_NS // 2} ring_clk = ~ring_clk;

  initial begin
    $readmemb("patterns.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(log);
    $display("shift done: %0d cycles", {cycles});
    $finish;
  end
endmodule
"""


def read_outputs(path, width, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CheckError(f"{path}: {len(lines)} samples, expected {cycles} of {width} bits")
    # Verilog prints the most significant bit first.
    return ["".join(line[width - 1 - pin] for line in lines) for pin in range(width)]


def measure(stream, pattern):
    """Shift count and inversion at which the whole pattern appears at scan_out."""
    span = len(pattern)
    true = "".join(str(bit) for bit in pattern)
    inverse = "".join(str(1 - bit) for bit in pattern)
    for latency in range(len(stream) - span + 1):
        window = stream[latency:latency + span]
        if window == true:
            return latency, False
        if window == inverse:
            return latency, True
    return None


def diagnose(stream, expected, pattern, others):
    window = stream[expected:expected + len(pattern)]
    if set(window) <= {"x", "z"}:
        return "unknown (x) at scan_out"
    if len(set(window)) == 1:
        return f"stuck at {window[0]}"
    for chain, other in others:
        found = measure(stream, other)
        if found:
            return f"shows the pattern of chain {chain} after {found[0]} shifts"
    return "pattern not seen at scan_out"


# Runs

def plan_runs(args, roles):
    wanted = set(args.runs)
    levels = list(LEVELS) if "wqu" in wanted else [level for level in LEVELS if level in wanted]
    inputs = {"wqu_bank": (args.bank, args.bank_chains), "wqu_refill": (args.refill, args.refill_chains),
              "wqu": (args.top, args.top_chains)}
    netlists = {}
    records = {}
    for level in levels:
        path, record = inputs[level]
        if path is None or record is None:
            raise CheckError(f"{level} needs its netlist and chain record")
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        netlists[level] = Netlist(path)
        if netlists[level].module != level:
            raise CheckError(f"{path}: module {netlists[level].module}, expected {level}")
        records[level] = read_record(record)

    # Partitions first, so that the top sees their chains and the inputs that
    # their shift models keep
    models = model_ports(args.models)
    os.makedirs(args.work, exist_ok=True)
    traced = {}
    shift = {}
    macros = {}
    for level in levels:
        if level == "wqu":
            for partition in ("wqu_bank", "wqu_refill"):
                macros[partition] = macro_view(netlists[partition], traced[partition],
                                               shift[partition]["needed"])
            pins = range(len(netlists[level].bits("scan_in")))
        else:
            pins = sorted(records[level])
        traced[level] = Design(netlists[level], roles, macros).chains(pins)
        text, needed, kept = shift_model(netlists[level], roles, macros, models)
        path = os.path.join(args.work, f"{level}.v")
        with open(path, "w") as handle:
            handle.write(text)
        shift[level] = {"path": path, "needed": needed, "kept": kept, "cells": len(netlists[level].instances)}

    runs = []
    for level in ("wqu_bank", "wqu_refill"):
        if level in wanted:
            runs.append({"level": level, "netlist": netlists[level], "netlist_paths": [inputs[level][0]],
                         "sources": [shift[level]["path"]], "shift": [shift[level]], "parts": 1,
                         "chains": expectations(records[level], traced[level])})
    if "wqu" in wanted:
        extra = set(records["wqu"]) - set(range(TOP_FIRST_PIN, len(traced["wqu"])))
        if extra:
            raise CheckError(f"{args.top_chains}: chains {sorted(extra)} have no top-level scan pin")
        expected = {}
        for pin in traced["wqu"]:
            if pin < REFILL_FIRST_PIN:
                expected[pin] = records["wqu_bank"].get(pin % BANK_CHAINS)
            elif pin < TOP_FIRST_PIN:
                expected[pin] = records["wqu_refill"].get(pin - REFILL_FIRST_PIN)
            else:
                expected[pin] = records["wqu"].get(pin)
        runs.append({"level": "wqu", "netlist": netlists["wqu"],
                     "netlist_paths": [inputs[level][0] for level in ("wqu", "wqu_bank", "wqu_refill")],
                     "sources": [shift[level]["path"] for level in levels],
                     "shift": [shift[level] for level in levels], "parts": TOP_RUNS,
                     "chains": expectations(expected, traced["wqu"])})
    return runs


def expectations(records, traced):
    """Length from the record and inversion from the trace, with any
    disagreement between the two already noted as a problem."""
    chains = []
    for pin in sorted(traced):
        record = records.get(pin)
        trace = traced[pin]
        entry = {"pin": pin, "record": record, "problems": [], "shifted": None}
        entry["length"] = record["length"] if record else trace.get("length", 0)
        if record is None:
            entry["problems"].append("no chain in the record")
        if "error" in trace:
            entry["problems"].append("trace: " + trace["error"])
            entry["inverted"] = entry["length"] % 2 == 1
        else:
            entry["inverted"] = trace["inverted"]
            if trace["end"] != f"scan_out[{pin}]":
                entry["problems"].append(f"ends at {trace['end']}")
            if record is not None and trace["length"] != record["length"]:
                entry["problems"].append(f"{trace['length']} flops in the netlist, {record['length']} in the record")
            if record is not None and (trace["first"], trace["last"]) != (record["first"], record["last"]):
                entry["problems"].append(f"runs {trace['first']} ... {trace['last']}, the record says "
                                         f"{record['first']} ... {record['last']}")
        chains.append(entry)
    return chains


def split(chains, parts):
    """Contiguous groups of chains with about the same number of flops each."""
    total = sum(entry["length"] for entry in chains)
    groups = [[]]
    done = 0
    for entry in chains:
        if done >= total * len(groups) / parts and len(groups) < parts:
            groups.append([])
        groups[-1].append(entry)
        done += entry["length"]
    return [group for group in groups if group]


def prepare(run, work_root):
    """One simulation for each group of chains. A chain outside the group
    shifts zeros, so its flops settle and cost little."""
    simulations = []
    width = len(run["netlist"].bits("scan_in"))
    groups = split(run["chains"], run["parts"])
    for number, chains in enumerate(groups, 1):
        name = run["level"] + (f"_{number}" if len(groups) > 1 else "")
        work = os.path.join(work_root, "run_" + name)
        os.makedirs(work, exist_ok=True)
        for stale in ("scan_out.txt", "sim.vvp"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))

        longest = max(entry["length"] for entry in chains)
        span = longest + PATTERN_MARGIN
        cycles = span + longest + FLUSH_MARGIN
        patterns = {entry["pin"]: chain_pattern(f"{run['level']}:{entry['pin']}", span) for entry in chains}
        with open(os.path.join(work, "patterns.mem"), "w") as handle:
            for cycle in range(cycles):
                word = ["0"] * width
                if cycle < span:
                    for pin, bits in patterns.items():
                        word[width - 1 - pin] = str(bits[cycle])
                handle.write("".join(word) + "\n")
        with open(os.path.join(work, "tb.v"), "w") as handle:
            handle.write(testbench(run["netlist"], width, cycles))
        simulations.append({"name": name, "work": work, "width": width, "cycles": cycles,
                            "patterns": patterns, "chains": chains, "sources": run["sources"]})
    run["simulations"] = simulations
    return simulations


def simulate(simulation, sources, timeout):
    try:
        simulation["seconds"] = icarus.run(simulation["work"], "scan_shift_tb", sources, timeout, "shift done")
    except icarus.SimulationError as error:
        return str(error)
    return None


def judge(simulation, error):
    if error is None:
        try:
            streams = read_outputs(os.path.join(simulation["work"], "scan_out.txt"),
                                   simulation["width"], simulation["cycles"])
        except CheckError as problem:
            error = str(problem)
    patterns = simulation["patterns"]
    for entry in simulation["chains"]:
        if error is not None:
            entry["problems"].append(error)
            continue
        pattern = patterns[entry["pin"]]
        found = measure(streams[entry["pin"]], pattern)
        if found is None:
            others = [(pin, bits) for pin, bits in patterns.items() if pin != entry["pin"]]
            entry["problems"].append(diagnose(streams[entry["pin"]], entry["length"], pattern, others))
            continue
        latency, inverted = found
        entry["shifted"] = latency
        if latency != entry["length"]:
            entry["problems"].append(f"pattern out after {latency} shifts, expected {entry['length']}")
        if inverted != entry["inverted"]:
            entry["problems"].append("pattern out " + ("inverted" if inverted else "true") + ", the netlist has "
                                     + ("an inverting" if entry["inverted"] else "a non-inverting") + " path")


def report(runs, out):
    lines = []
    total = failed = 0
    for run in runs:
        simulations = run["simulations"]
        cycles = " and ".join(str(simulation["cycles"]) for simulation in simulations)
        seconds = [simulation["seconds"] for simulation in simulations if "seconds" in simulation]
        timing = f", {max(seconds):.0f} s" if len(seconds) == len(simulations) else ""
        parts = f" in {len(simulations)} runs" if len(simulations) > 1 else ""
        lines.append(f"{run['level']}: {', '.join(run['netlist_paths'])} ({cycles} shift cycles{parts}{timing})")
        kept = sum(model["kept"] for model in run["shift"])
        cells = sum(model["cells"] for model in run["shift"])
        lines.append(f"  shift model: {kept} of {cells} cells reach a scan_out pin")
        lines.append(f"  {'chain':>5} {'clock':<8} {'length':>6} {'shifted':>7} {'output':<8} result")
        for entry in run["chains"]:
            clock = entry["record"]["clock"] if entry["record"] else "-"
            shifted = "-" if entry["shifted"] is None else str(entry["shifted"])
            polarity = "inverted" if entry["inverted"] else "true"
            result = "FAIL " + "; ".join(entry["problems"]) if entry["problems"] else "pass"
            lines.append(f"  {entry['pin']:>5} {clock:<8} {entry['length']:>6} {shifted:>7} {polarity:<8} {result}")
            total += 1
            failed += bool(entry["problems"])
        lines.append("")
    if failed:
        lines.append(f"scan shift: {failed} of {total} chains failed")
    else:
        lines.append(f"scan shift: passed, {total} chains")
    text = "\n".join(lines)
    print(text)
    with open(out, "w") as handle:
        handle.write(text + "\n")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank", help="bank netlist")
    parser.add_argument("--refill", help="refill netlist")
    parser.add_argument("--top", help="top-level netlist")
    parser.add_argument("--bank-chains", help="bank chain record")
    parser.add_argument("--refill-chains", help="refill chain record")
    parser.add_argument("--top-chains", help="top-level chain record")
    parser.add_argument("--cells", required=True, help="cell models, with their roles in the .json beside them")
    parser.add_argument("--models", nargs="+", default=[], help="SRAM models")
    parser.add_argument("--runs", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    try:
        with open(os.path.splitext(args.cells)[0] + ".json") as handle:
            roles = json.load(handle)
        runs = plan_runs(args, roles)
        simulations = []
        for run in runs:
            simulations.extend(prepare(run, args.work))
    except (CheckError, NetlistError, OSError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # Longest first, so that the short runs fill in beside them
    simulations.sort(key=lambda simulation: -simulation["cycles"] * len(simulation["sources"]))
    sources = [os.path.abspath(path) for path in [args.cells] + args.models]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for simulation in simulations:
            files = sources + [os.path.abspath(path) for path in simulation["sources"]]
            futures.append(pool.submit(simulate, simulation, files, args.timeout))
        for simulation, future in zip(simulations, futures):
            judge(simulation, future.result())

    passed = report(runs, os.path.join(args.work, "report.txt"))
    print(f"scan shift: {time.time() - started:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
