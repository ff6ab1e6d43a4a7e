#!/usr/bin/env python3
"""Static IR drop over the top's own cells, from signoff's ir report.

signoff's ir check reads the voltage of every instance terminal from
OpenROAD's solver into ir/NET.voltage.csv. A hardened partition there is one
terminal, whose current the solver draws at the centre of each of its supply
pin shapes; this check leaves those terminals out (named by --block) and
judges the rest, the top's own cells, against the limit.

    top_cells.py --supply 0.7 --limit-pct 2.0 --block u_bank0 ... \
        VDD=build/signoff/wqu/ir/VDD.voltage.csv VSS=...

A net named VSS (or any net given as NAME:ground) is a ground: its drop is
the voltage itself. Every line must parse, every named block must be found
once, and each file must hold at least one other terminal; otherwise the
check fails.
"""
import argparse
import csv
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_net(path, supply, ground, blocks):
    worst = None
    found = {name: 0 for name in blocks}
    count = 0
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            name = row[0].replace("\\", "")
            if name in found:
                found[name] += 1
                continue
            drop = volts if ground else supply - volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
    for name, seen in found.items():
        if seen != 1:
            fail(f"{path}: block {name} found {seen} times")
    if worst is None:
        fail(f"{path}: no cell terminal")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block's instance")
    parser.add_argument("nets", nargs="+", help="NET[:ground]=voltage.csv")
    args = parser.parse_args()
    failed = False
    for item in args.nets:
        if "=" not in item:
            fail(f"argument {item} is not NET=FILE")
        net, path = item.split("=", 1)
        ground = net.endswith(":ground") or net == "VSS"
        net = net.split(":")[0]
        (drop, name, x, y), count = read_net(path, args.supply, ground, args.block)
        pct = 100.0 * drop / args.supply
        verdict = "ok" if pct <= args.limit_pct else "over"
        print(f"{net}: worst drop {drop * 1000:.1f} mV ({pct:.2f}%) at {name} "
              f"({x:.1f}, {y:.1f}) um over {count} cell terminals, "
              f"limit {args.limit_pct}%: {verdict}")
        failed |= pct > args.limit_pct
    if failed:
        print("FAIL: the top's own cells drop more than the limit")
        sys.exit(1)
    print("PASS: the top's own cells drop within the limit")


if __name__ == "__main__":
    main()
