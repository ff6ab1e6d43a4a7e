#!/usr/bin/env python3
"""Four-state reset simulation of the top-level netlist with its partitions."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

# Control outputs, from Aracari-WQU interface (GPC ports, AXI4 read master,
# Register ring). Every other output is data and may stay unknown until its
# valid says otherwise. The AXI length, size and burst qualify the address
# like arvalid does, so they count as control even though they are constant.
CONTROL_OUTPUTS = (
    [(f"gpc{port}_req_ready", "clk") for port in range(8)]
    + [(f"gpc{port}_rsp_valid", "clk") for port in range(8)]
    + [("axi_arvalid", "clk"), ("axi_rready", "clk"),
       ("axi_arlen", "clk"), ("axi_arsize", "clk"), ("axi_arburst", "clk")]
    + [("ring_out_valid", "ring_clk")]
)

# Minimum reset lengths from Aracari-WQU interface (Resets), in cycles of the
# reset's own clock
CORE_RESET_CYCLES = 16
RING_RESET_CYCLES = 4
CYCLES_AFTER_RESET = 400

CLOCK_HIGH_NS = 0.555
CLOCK_LOW_NS = 0.556
RING_HALF_NS = 5
RING_OFFSET_NS = 3.7


class CheckError(Exception):
    pass


def testbench(netlist):
    for name, _ in CONTROL_OUTPUTS:
        if netlist.ports.get(name) != "output":
            raise CheckError(f"{netlist.path}: no output {name}")
    domains = {"clk": [], "ring_clk": []}
    for name, clock in CONTROL_OUTPUTS:
        domains[clock].append(name)

    declarations = []
    connections = []
    for port, direction in netlist.ports.items():
        width = len(netlist.bits(port))
        if direction == "output":
            declarations.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
        elif port in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            raise CheckError(f"{netlist.path}: port {port} is {direction}")
    data_outputs = [port for port, direction in netlist.ports.items()
                    if direction == "output" and port not in dict(CONTROL_OUTPUTS)]

    def sample(label, names):
        values = ", ".join(names)
        formats = " ".join("%b" for _ in names)
        return f'$fdisplay(log, "{label} %0t {formats}", $realtime, {values});'

    everything = [name for name, _ in CONTROL_OUTPUTS]
    hookup = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module four_state_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg core_out_of_reset = 1'b0;
  reg ring_out_of_reset = 1'b0;
  integer log;
{chr(10).join(declarations)}

  {netlist.module} dut (
    {hookup}
  );

  always begin
    #{CLOCK_LOW_NS} clk = 1'b1;
    #{CLOCK_HIGH_NS} clk = 1'b0;
  end

  initial begin
    #{RING_OFFSET_NS};
    forever begin
      ring_clk = 1'b1;
      #{RING_HALF_NS} ring_clk = 1'b0;
      #{RING_HALF_NS};
    end
  end

  always @(negedge clk) if (core_out_of_reset) begin
    {sample("clk", domains["clk"])}
  end

  always @(negedge ring_clk) if (ring_out_of_reset) begin
    {sample("ring_clk", domains["ring_clk"])}
  end

  initial begin
    #0.1 rst_n = 1'b0;
    repeat ({CORE_RESET_CYCLES}) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    #0.1 ring_rst_n = 1'b0;
    repeat ({RING_RESET_CYCLES}) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_out_of_reset = 1'b1;
  end

  initial begin
    log = $fopen("outputs.txt", "w");
    #0.05;
    {sample("start", everything)}
    wait (core_out_of_reset);
    repeat ({CYCLES_AFTER_RESET}) @(posedge clk);
    @(negedge clk);
    {sample("end", data_outputs)}
    $fclose(log);
    $display("four-state done");
    $finish;
  end
endmodule
""", domains, data_outputs


def judge(path, domains, data_outputs):
    findings = {}
    samples = {"clk": 0, "ring_clk": 0}
    unknown_at_start = []
    unknown_data = []
    ready_from = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            label, stamp, values = fields[0], fields[1], fields[2:]
            names = {"start": [name for name, _ in CONTROL_OUTPUTS], "end": data_outputs}.get(label) \
                or domains.get(label)
            if names is None or len(values) != len(names):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if label == "start":
                unknown_at_start = [name for name, value in zip(names, values) if re.search("[xz]", value)]
                continue
            if label == "end":
                unknown_data = [(name, len(re.findall("[xz]", value)), len(value))
                                for name, value in zip(names, values) if re.search("[xz]", value)]
                continue
            samples[label] += 1
            for name, value in zip(names, values):
                if re.search("[xz]", value):
                    finding = findings.setdefault(name, {"first": int(stamp), "count": 0, "value": value})
                    finding["count"] += 1
            if label == "clk" and ready_from is None:
                ready = [value for name, value in zip(names, values) if name.endswith("_req_ready")]
                if ready and all(value == "1" for value in ready):
                    ready_from = samples["clk"]
    if not samples["clk"] or not samples["ring_clk"]:
        raise CheckError(f"{path}: no samples after reset")
    return findings, samples, unknown_at_start, unknown_data, ready_from


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--refill", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="+", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    started = time.time()
    lines = []
    try:
        for path in (args.top, args.bank, args.refill, args.cells):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        netlist = Netlist(args.top)
        if netlist.module != "wqu":
            raise CheckError(f"{args.top}: module {netlist.module}, expected wqu")
        os.makedirs(args.work, exist_ok=True)
        output = os.path.join(args.work, "outputs.txt")
        if os.path.exists(output):
            os.remove(output)
        text, domains, data_outputs = testbench(netlist)
        with open(os.path.join(args.work, "tb.v"), "w") as handle:
            handle.write(text)
        sources = [os.path.abspath(path) for path in [args.cells] + args.models + [args.top, args.bank, args.refill]]
        seconds = icarus.run(args.work, "four_state_tb", sources, args.timeout, "four-state done")
        findings, samples, unknown_at_start, unknown_data, ready_from = judge(output, domains, data_outputs)
    except (CheckError, NetlistError, icarus.SimulationError, OSError) as error:
        print(f"four-state: FAIL, {error}")
        return 1

    lines.append(f"wqu: {args.top}, {args.bank}, {args.refill} ({seconds:.0f} s)")
    lines.append(f"  resets: rst_n low for {CORE_RESET_CYCLES} clk cycles, ring_rst_n low for "
                 f"{RING_RESET_CYCLES} ring_clk cycles, {CYCLES_AFTER_RESET} clk cycles after rst_n rises")
    lines.append(f"  samples after reset: {samples['clk']} on clk, {samples['ring_clk']} on ring_clk")
    lines.append(f"  control outputs unknown before reset: {len(unknown_at_start)} of {len(CONTROL_OUTPUTS)}")
    if ready_from is None:
        lines.append("  req_ready: not high on every port by the end")
    else:
        lines.append(f"  req_ready: high on every port from clk cycle {ready_from} after reset")
    lines.append(f"  data outputs with unknown bits at the end: "
                 + (", ".join(f"{name} ({count} of {width})" for name, count, width in unknown_data) or "none"))
    lines.append(f"  {'output':<18} {'clock':<9} result")
    for name, clock in CONTROL_OUTPUTS:
        finding = findings.get(name)
        if finding is None:
            result = "known"
        else:
            result = (f"FAIL unknown ({finding['value']}) in {finding['count']} samples, "
                      f"first at {finding['first'] / 1000:.3f} ns")
        lines.append(f"  {name:<18} {clock:<9} {result}")
    lines.append("")
    if findings:
        noun = "output" if len(findings) == 1 else "outputs"
        lines.append(f"four-state: {len(findings)} control {noun} unknown after reset: {', '.join(sorted(findings))}")
    else:
        lines.append(f"four-state: passed, {len(CONTROL_OUTPUTS)} control outputs known after reset")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    print(f"four-state: {time.time() - started:.0f} s in all")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
