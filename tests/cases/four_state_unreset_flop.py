#!/usr/bin/env python3
# The flop behind gpc3_rsp_valid loses its reset: its D pin is fed back from
# its own output, so it holds whatever it powered up with.
# Expected: gpc3_rsp_valid
# Usage: four_state_unreset_flop.py NETLIST OUT

import os
import re
import sys

OUTPUT = "gpc3_rsp_valid"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

netlist, out = sys.argv[1:3]
if not os.path.isfile(netlist):
    sys.exit(f"no file {netlist}")
with open(netlist) as handle:
    text = handle.read()

instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
driver = {}
for instance in instances:
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", instance.group(3)):
        if pin in ("Y", "QN", "Q"):
            driver[net] = (instance, pin)

net = OUTPUT
while True:
    if net not in driver:
        sys.exit(f"no cell drives {net} in {netlist}")
    instance, pin = driver[net]
    cell = instance.group(1)
    if PASS_THROUGH.match(cell):
        net = re.search(r"\.A\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", instance.group(3)).group(1)
        continue
    if not cell.startswith(("SDF", "DFF")):
        sys.exit(f"{OUTPUT} comes from {cell}, not a flop")
    break

body = instance.group(3)
output = re.search(r"\.(?:QN|Q)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", body).group(1)
spacer = " " if output.startswith("\\") else ""
if pin == "QN":
    feedback = "unreset_hold"
    extra = (f" INVx1_ASAP7_75t_L unreset_hold_inverter (.A({output}{spacer}),\n"
             f"    .Y(unreset_hold));\n")
else:
    feedback = output + spacer
    extra = ""
held, count = re.subn(r"\.D\s*\(\s*(?:\\\S+\s*|[^()]*?)\)", f".D({feedback})", body)
if count != 1:
    sys.exit(f"flop {instance.group(2)} has no D pin")
edited = text[:instance.start(3)] + held + text[instance.end(3):]
header = edited.index(";", edited.index("module")) + 1
end = edited.rindex("endmodule")
with open(out, "w") as handle:
    handle.write(edited[:header] + "\n wire unreset_hold;" + edited[header:end] + extra + edited[end:])
print(f"{OUTPUT}: {instance.group(2).strip().lstrip(chr(92))} holds its power-up value")
