#!/usr/bin/env python3
# Opens scan chain 5 of a bank netlist: the scan input of the chain's last
# flop is tied low, so scan_out[5] stops following the chain.
# Expected: ^ +5 +clk .*FAIL.*stuck at
# Usage: scan_shift_open_chain.py NETLIST CHAIN_RECORD OUT

import os
import re
import sys

CHAIN = 5

netlist, record, out = sys.argv[1:4]
for path in (netlist, record):
    if not os.path.isfile(path):
        sys.exit(f"no file {path}")
last = None
with open(record) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 7 and fields[0] == "chain" and int(fields[1]) == CHAIN:
            last = fields[-1].replace("\\[", "[").replace("\\]", "]")
if last is None:
    sys.exit(f"no chain {CHAIN} in {record}")

with open(netlist) as handle:
    text = handle.read()
name = re.escape("\\" + last + " ") if re.search(r"[^\w]", last) else re.escape(last) + r"\s"
flop = re.search(r"^\s*\S+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
if flop is None:
    sys.exit(f"no flop {last} in {netlist}")
body = flop.group(1)
opened, count = re.subn(r"\.SI\s*\(\s*(?:\\\S+\s*|[^()]*?)\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"flop {last} has no SI pin")
with open(out, "w") as handle:
    handle.write(text[:flop.start(1)] + opened + text[flop.end(1):])
print(f"chain {CHAIN}: SI of {last} tied low")
