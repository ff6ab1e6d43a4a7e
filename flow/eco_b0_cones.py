#!/usr/bin/env python3
"""Patch of the routed a0 bank from the hand-mapped b0 cones (eco/b0/cones.v), for flow/eco_b0.tcl."""
# A cone module stands for one a0 instance of the bank, and its ports name
# a0 registers:
#
#   input  REG_n           the register's QN net
#   input  REG             a net with the register's true value
#   input  REG_d           the net at the register's D pin
#   input  NAME_net        the a0 net of that RTL name, for a signal that no
#                          register holds (a compare), where making it again
#                          from registers would cost gates
#   output REG_d           the register's D pin (a new register if the name is new)
#   output REG_net         the a0 net at the register's D pin, in front of any
#                          buffers, driven by the cone in place of its a0 driver
#   output REG_to_WORD     the a0 pins that read the register, through buffers and
#   output REG_n_to_WORD   inverters, and reach only registers with WORD in their
#                          name; _n for the pins that read it inverted
#
# Gates that nothing reads any more are removed, except those that read a
# register: its output keeps its load, and its scan path its hold margin.
# The patched netlist must then equal the b0 netlist at every register, SRAM
# pin and output port, which ABC proves over the registers that both share.

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_b0_patch import (Netlist, Network, alias_registers, cell_kind, hierarchy,  # noqa: E402
                          pair_registers, read_functions, register_name)

INSTANCES = {'wqu_bank_cursor': 'u_cursor/', 'wqu_bank_result': 'u_result/'}
OUTPUT_PINS = ('Y', 'QN', 'Q', 'SN', 'CON', 'H', 'L')
NEW_FLOP = 'SDFHx1_ASAP7_75t_L'


class Cones:
    """The structural subset of Verilog that cones.v is written in."""

    def __init__(self, path):
        text = re.sub(r'//[^\n]*', '', open(path).read())
        self.modules = {}
        for name, body in re.findall(r'\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b', text, re.S):
            self.modules[name] = self.module(name, body)

    def module(self, name, body):
        header, _, rest = body.partition(');')
        widths = {}
        directions = {}
        for direction, vector, names in re.findall(r'\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)', header):
            directions[names] = direction
            widths[names] = self.range(vector)
        wires = {}
        instances = []
        assigns = []
        for statement in [s.strip() for s in rest.split(';') if s.strip()]:
            match = re.match(r'^wire\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)$', statement)
            if match:
                wires[match.group(2)] = self.range(match.group(1))
                continue
            match = re.match(r'^assign\s+(.+?)\s*=\s*(.+)$', statement)
            if match:
                assigns.append((match.group(1), match.group(2)))
                continue
            match = re.match(r'^(\w+)\s+(\w+)\s*\((.*)\)$', statement, re.S)
            if not match:
                raise SystemExit('eco_b0_cones: %s: cannot read "%s"' % (name, statement))
            pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)))
            instances.append((match.group(2), match.group(1), pins))
        signals = dict(widths)
        signals.update(wires)
        return {'directions': directions, 'signals': signals, 'instances': instances, 'assigns': assigns}

    @staticmethod
    def range(vector):
        if not vector:
            return None
        high, low = [int(v) for v in re.findall(r'\d+', vector)]
        return list(range(min(high, low), max(high, low) + 1))

    @staticmethod
    def bits(module, reference):
        """Bit keys (name, index) of a signal reference."""
        match = re.match(r'^(\w+)\s*(?:\[\s*(\d+)\s*\])?$', reference)
        if not match or match.group(1) not in module['signals']:
            raise SystemExit('eco_b0_cones: unknown signal "%s"' % reference)
        name, index = match.group(1), match.group(2)
        indices = module['signals'][name]
        if index is not None:
            if indices is None or int(index) not in indices:
                raise SystemExit('eco_b0_cones: %s out of range' % reference)
            return [(name, int(index))]
        return [(name, None)] if indices is None else [(name, i) for i in indices]


class Sets:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def bit_name(name, index):
    return name if index is None else '%s[%d]' % (name, index)


def flat_name(name, index):
    return name if index is None else '%s_%d' % (name, index)


class Layout:
    """The routed a0 netlist with its registers by RTL name."""

    def __init__(self, routed, kind):
        self.routed = routed
        self.kind = kind
        self.registers = {}
        for inst, master in routed.masters.items():
            if kind(master) == 'flop':
                self.registers[register_name(inst).replace('\\', '')] = inst

    def register(self, prefix, name):
        if prefix + name in self.registers:
            return self.registers[prefix + name]
        found = [inst for rtl, inst in self.registers.items() if rtl.endswith('/' + name) or rtl == name]
        if len(found) > 1:
            raise SystemExit('eco_b0_cones: register %s is ambiguous: %s' % (name, ' '.join(found)))
        return found[0] if found else None

    def follow(self, net, inverted):
        """Nets that carry a register's output through buffers and inverters:
        (net, inverted, hold buffers passed, depth)."""
        routed = self.routed
        found = []
        work = [(net, inverted, 0, 0)]
        while work:
            item = work.pop()
            found.append(item)
            net, inverted, holds, depth = item
            for inst, pin in routed.loads.get(net, ()):
                if inst is None or pin != 'A':
                    continue
                master = routed.masters[inst]
                if master.startswith(('BUF', 'HB', 'INV')) and 'Y' in routed.pins[inst]:
                    work.append((routed.pins[inst]['Y'][1], inverted ^ master.startswith('INV'),
                                 holds + master.startswith('HB'), depth + 1))
        return found

    def true_net(self, inst):
        """The register's true value, on the net with the fewest hold buffers
        and buffers in front of it."""
        nets = [item for item in self.follow(self.routed.pins[inst]['QN'][1], True) if not item[1]]
        if not nets:
            raise SystemExit('eco_b0_cones: no net carries the true output of %s' % inst)
        return min(nets, key=lambda item: (item[2], item[3], item[0]))[0]

    def reading_pins(self, inst, word):
        """(instance, pin, inverted) of the gates that read the register and
        reach registers with word in their name only."""
        routed = self.routed
        pins = []
        for net, inverted, _, _ in self.follow(routed.pins[inst]['QN'][1], True):
            for load, pin in routed.loads.get(net, ()):
                if load is None or self.kind(routed.masters[load]) != 'gate':
                    continue
                if routed.masters[load].startswith(('BUF', 'HB', 'INV')):
                    continue
                reached = self.reach(load)
                if reached and all(word in register_name(r) for r in reached):
                    pins.append((load, pin, inverted))
        return pins

    def reach(self, inst):
        routed = self.routed
        found = set()
        work = [inst]
        seen = set()
        while work:
            cell = work.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for direction, net in routed.pins[cell].values():
                if direction != 'OUTPUT':
                    continue
                for load, pin in routed.loads.get(net, ()):
                    if load is None:
                        found.add('port ' + pin)
                    elif self.kind(routed.masters[load]) == 'gate':
                        work.append(load)
                    else:
                        found.add(load)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cones', required=True, help='hand-mapped cones (eco/b0/cones.v)')
    parser.add_argument('--routed', required=True, help='dump of the routed a0 database')
    parser.add_argument('--b0', required=True, help='dump of the b0 netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--abc', default='yosys-abc')
    parser.add_argument('--work', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--inserted-ports', nargs='*', default=['scan_out*'],
                        help='outputs that the layout drives and the netlist ties')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    open(os.path.join(args.work, 'abc.log'), 'w').close()

    functions = read_functions(args.liberty)
    kind = lambda master: cell_kind(master, functions)
    routed = Netlist(args.routed, 'a')
    b0 = Netlist(args.b0, 'b')
    layout = Layout(routed, kind)
    b0_registers = {register_name(inst).replace('\\', ''): inst
                    for inst, master in b0.masters.items() if kind(master) == 'flop'}
    cones = Cones(args.cones)

    # Cone nets: every bit joined by assign statements is one net
    sets = Sets()
    prefix_of = {}
    for module_name, module in cones.modules.items():
        rtl = re.sub(r'_b0_cones$', '', module_name)
        if rtl not in INSTANCES:
            raise SystemExit('eco_b0_cones: module %s stands for no instance of the bank' % module_name)
        prefix_of[module_name] = INSTANCES[rtl]
        for left, right in module['assigns']:
            left_bits, right_bits = Cones.bits(module, left), Cones.bits(module, right)
            if len(left_bits) != len(right_bits):
                raise SystemExit('eco_b0_cones: %s: widths differ in assign %s = %s' % (module_name, left, right))
            for a, b in zip(left_bits, right_bits):
                sets.join((module_name,) + a, (module_name,) + b)

    # Bits that no instance or assign statement meets are not part of the patch
    used = set()
    for module_name, module in cones.modules.items():
        for name, master, pins in module['instances']:
            for reference in pins.values():
                used.update((module_name,) + bit for bit in Cones.bits(module, reference))
        for left, right in module['assigns']:
            used.update((module_name,) + bit for bit in Cones.bits(module, left) + Cones.bits(module, right))

    # What each class of bits is tied to: an a0 net, a new net, and pins
    a0_net = {}
    taken_over = {}
    pins_of = collections.defaultdict(list)
    new_flops = {}
    a0_removed = set()
    report = []

    def tie(key, net, why):
        root = sets.find(key)
        if root in a0_net and a0_net[root] != net:
            raise SystemExit('eco_b0_cones: %s is tied to both %s and %s' % (why, a0_net[root], net))
        a0_net[root] = net

    for module_name, module in cones.modules.items():
        prefix = prefix_of[module_name]
        for port, direction in module['directions'].items():
            for name, index in Cones.bits(module, port):
                key = (module_name, name, index)
                if key not in used:
                    continue
                match = re.match(r'^(\w+?)(_n)?_to_(\w+)$', name)
                if direction == 'input' and name.endswith('_net'):
                    net = prefix + name[:-4] + ('' if index is None else '\\[%d\\]' % index)
                    if net not in routed.driver or routed.driver[net][0] is None:
                        raise SystemExit('eco_b0_cones: no a0 net %s for input %s' % (net, bit_name(name, index)))
                    tie(key, net, bit_name(name, index))
                    continue
                if direction == 'input':
                    base = re.sub(r'_(n|d)$', '', name)
                    inst = layout.register(prefix, bit_name(base, index))
                    if inst is None and name.endswith('_n'):
                        new_flops.setdefault(bit_name(base, index), {})['QN'] = key
                        continue
                    if inst is None:
                        raise SystemExit('eco_b0_cones: no a0 register %s for input %s' % (bit_name(base, index), bit_name(name, index)))
                    if name.endswith('_n'):
                        tie(key, routed.pins[inst]['QN'][1], bit_name(name, index))
                    elif name.endswith('_d'):
                        tie(key, routed.pins[inst]['D'][1], bit_name(name, index))
                    else:
                        tie(key, layout.true_net(inst), bit_name(name, index))
                elif name.endswith('_d'):
                    base = name[:-2]
                    inst = layout.register(prefix, bit_name(base, index))
                    if inst is None:
                        new_flops.setdefault(bit_name(base, index), {})['D'] = key
                    else:
                        pins_of[sets.find(key)].append((inst, 'D'))
                elif name.endswith('_net'):
                    inst = layout.register(prefix, bit_name(name[:-4], index))
                    if inst is None:
                        raise SystemExit('eco_b0_cones: no a0 register for output %s' % bit_name(name, index))
                    # The cone drives the net in front of any repair buffers
                    # at the D pin, which the register's other readers share
                    net = routed.pins[inst]['D'][1]
                    driver = routed.driver.get(net, (None, None))[0]
                    while driver is not None and routed.masters[driver].startswith(('BUF', 'HB')):
                        net = routed.pins[driver]['A'][1]
                        driver = routed.driver.get(net, (None, None))[0]
                    outputs = [n for d, n in routed.pins.get(driver, {}).values() if d == 'OUTPUT']
                    if driver is None or kind(routed.masters[driver]) != 'gate' or outputs != [net]:
                        raise SystemExit('eco_b0_cones: the net of %s has no gate of its own to replace' % bit_name(name, index))
                    tie(key, net, bit_name(name, index))
                    taken_over[net] = driver
                    a0_removed.add(driver)
                elif match:
                    base, inverted, word = match.group(1), bool(match.group(2)), match.group(3)
                    inst = layout.register(prefix, bit_name(base, index))
                    if inst is None:
                        raise SystemExit('eco_b0_cones: no a0 register for output %s' % bit_name(name, index))
                    found = [(load, pin) for load, pin, polarity in layout.reading_pins(inst, word) if polarity == inverted]
                    other = [(load, pin) for load, pin, polarity in layout.reading_pins(inst, word) if polarity != inverted]
                    if not found:
                        raise SystemExit('eco_b0_cones: %s meets no a0 pin' % bit_name(name, index))
                    pins_of[sets.find(key)].extend(found)
                    report.append('%s: %s%s' % (bit_name(name, index), ' '.join('%s/%s' % p for p in found),
                                                ' (%d of the other polarity left)' % len(other) if other else ''))
                else:
                    raise SystemExit('eco_b0_cones: output %s has no target' % bit_name(name, index))

    # New registers take the b0 netlist's names, since sign-off pairs by name
    for rtl, flop in sorted(new_flops.items()):
        if 'D' not in flop:
            raise SystemExit('eco_b0_cones: new register %s has no D input' % rtl)
        b0_name = [inst for name, inst in b0_registers.items() if name.endswith('/' + rtl)]
        if len(b0_name) != 1:
            raise SystemExit('eco_b0_cones: the b0 netlist has no single register %s' % rtl)
        flop['name'] = b0_name[0]

    # Cells and nets
    cells = {}
    connections = {}
    nets = set()
    drivers = {}

    def net_of(module_name, key):
        root = sets.find(key)
        if root not in a0_net:
            prefix = prefix_of[module_name]
            a0_net[root] = '%seco_b0_net_%s' % (prefix, flat_name(root[1], root[2]))
            nets.add(a0_net[root])
        return a0_net[root]

    for module_name, module in cones.modules.items():
        prefix = prefix_of[module_name]
        for name, master, pins in module['instances']:
            if master not in functions:
                raise SystemExit('eco_b0_cones: %s is no cell of the kit' % master)
            cell = '%seco_b0_%s' % (prefix, name)
            cells[cell] = master
            connections[cell] = {}
            for pin, reference in pins.items():
                (bit,) = Cones.bits(module, reference)
                key = (module_name,) + bit
                net = net_of(module_name, key)
                connections[cell][pin] = net
                if pin in OUTPUT_PINS:
                    if sets.find(key) in drivers or (net in routed.driver and net not in taken_over):
                        raise SystemExit('eco_b0_cones: net %s has two drivers' % net)
                    drivers[sets.find(key)] = cell
            missing = set(functions[master][next(iter(functions[master]))][0]) - set(pins)
            if missing:
                raise SystemExit('eco_b0_cones: %s leaves input %s open' % (cell, ' '.join(sorted(missing))))
    for rtl, flop in new_flops.items():
        module_name = flop['D'][0]
        flop['d'] = net_of(module_name, flop['D'])
        if 'QN' in flop:
            flop['qn'] = net_of(flop['QN'][0], flop['QN'])
        else:
            flop['qn'] = '%seco_b0_net_%s_n' % (prefix_of[module_name], re.sub(r'\W+', '_', rtl).strip('_'))
            nets.add(flop['qn'])
    # A net may not share its name with a cell: Yosys refuses such a netlist
    clashes = sorted(nets & (set(cells) | set(routed.masters) | {flop['name'] for flop in new_flops.values()}))
    if clashes:
        raise SystemExit('eco_b0_cones: nets named like cells: %s' % ' '.join(clashes[:10]))
    rewired = []
    for root, pins in pins_of.items():
        net = a0_net[root]
        for inst, pin in pins:
            if routed.pins[inst][pin][1] != net:
                rewired.append((inst, pin, net))

    # Dead gates: the old drivers of rewired pins, and what only they read
    loads = {net: set(items) for net, items in routed.loads.items()}
    for inst, pin, net in rewired:
        loads[routed.pins[inst][pin][1]].discard((inst, pin))
        loads.setdefault(net, set()).add((inst, pin))
    for cell, pins in connections.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add((cell, pin))
    for flop in new_flops.values():
        loads.setdefault(flop['d'], set()).add((flop['name'], 'D'))

    def reads_register(net):
        source = routed.driver.get(net, (None, None))[0]
        return source is not None and kind(routed.masters[source]) == 'flop'

    removed = set()
    work = list(a0_removed)
    for inst, pin, net in rewired:
        source = routed.driver.get(routed.pins[inst][pin][1])
        if source and source[0] is not None:
            work.append(source[0])
    while work:
        inst = work.pop()
        if inst in removed or inst not in routed.masters:
            continue
        outputs = [net for direction, net in routed.pins[inst].values() if direction == 'OUTPUT']
        if inst not in a0_removed:
            if kind(routed.masters[inst]) != 'gate':
                continue
            if any(routed.net_types.get(net) == 'CLOCK' or loads.get(net) for net in outputs):
                continue
            if any(reads_register(net) for direction, net in routed.pins[inst].values() if direction != 'OUTPUT'):
                continue
        removed.add(inst)
        for pin, (direction, net) in routed.pins[inst].items():
            if direction != 'OUTPUT' and (inst, pin) in loads.get(net, ()):
                loads[net].discard((inst, pin))
                source = routed.driver.get(net)
                if source and source[0] is not None and not loads[net]:
                    work.append(source[0])

    # The patched netlist, for the proof
    patched = Netlist.__new__(Netlist)
    patched.tag = 'a'
    patched.masters = {inst: master for inst, master in routed.masters.items() if inst not in removed}
    patched.places = dict(routed.places)
    patched.pins = collections.defaultdict(dict)
    for inst, pins in routed.pins.items():
        if inst not in removed:
            patched.pins[inst] = dict(pins)
    patched.ports = dict(routed.ports)
    patched.net_types = dict(routed.net_types)
    for inst, pin, net in rewired:
        patched.pins[inst][pin] = (patched.pins[inst][pin][0], net)
    for cell, master in cells.items():
        patched.masters[cell] = master
        for pin, net in connections[cell].items():
            patched.pins[cell][pin] = ('OUTPUT' if pin in OUTPUT_PINS else 'INPUT', net)
    for flop in new_flops.values():
        patched.masters[flop['name']] = NEW_FLOP
        patched.pins[flop['name']]['D'] = ('INPUT', flop['d'])
        patched.pins[flop['name']]['QN'] = ('OUTPUT', flop['qn'])
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for inst, pins in patched.pins.items():
        for pin, (direction, net) in pins.items():
            if direction == 'OUTPUT':
                if net in patched.driver:
                    raise SystemExit('eco_b0_cones: net %s has two drivers after the patch' % net)
                patched.driver[net] = (inst, pin)
            else:
                patched.loads[net].append((inst, pin))
    for port, (direction, net) in patched.ports.items():
        if direction == 'INPUT':
            patched.driver[net] = (None, port)
        else:
            patched.loads[net].append((None, port))
    patched.all_nets = sorted(set(patched.driver) | set(patched.loads))
    for net in patched.loads:
        if net not in patched.driver and patched.net_types.get(net) != 'POWER':
            if any(inst is None or kind(patched.masters[inst]) in ('gate', 'flop') for inst, _ in patched.loads[net]):
                raise SystemExit('eco_b0_cones: net %s has loads and no driver after the patch' % net)

    # Proof against the b0 netlist
    pairs, guessed = pair_registers(patched, b0, kind)
    aliases = alias_registers(patched, b0, kind, {**pairs, **guessed})
    network = Network(patched, b0, functions, {**pairs, **guessed}, aliases)
    literal = network.prove(args.work, args.abc)
    checked = []
    for b, a in sorted(list(pairs.items()) + list(guessed.items()) + [(b, a) for a, b in aliases.items()]):
        checked.append(('register %s' % a, b0.pins[b]['D'][1], patched.pins[a]['D'][1]))
    # Synthesis names a merged pair of registers after either one, so a b0
    # register may stand under the other name in a0. Its alias pairs it, and
    # its next state is checked as well.
    aliased = set(aliases.values())
    unpaired = sorted(b for b, m in b0.masters.items()
                      if kind(m) == 'flop' and b not in pairs and b not in guessed and b not in aliased)
    for inst, pins in sorted(b0.pins.items()):
        if kind(b0.masters[inst]) != 'macro':
            continue
        for pin, (direction, net) in sorted(pins.items()):
            if direction != 'OUTPUT' and b0.net_types.get(net) != 'CLOCK':
                if pin not in patched.pins.get(inst, {}):
                    raise SystemExit('eco_b0_cones: SRAM pin %s/%s is not connected in the layout' % (inst, pin))
                if patched.net_types.get(patched.pins[inst][pin][1]) != 'CLOCK':
                    checked.append(('SRAM pin %s/%s' % (inst, pin), net, patched.pins[inst][pin][1]))
    for port, (direction, net) in sorted(b0.ports.items()):
        if direction == 'OUTPUT' and not any(fnmatch.fnmatch(port, p) for p in args.inserted_ports):
            checked.append(('output %s' % port, net, patched.ports[port][1]))
    differ = [item for item in checked if literal[('b', item[1])] != literal[('a', item[2])]]
    differ = [item for item in differ if not network.equal(
        args.work, args.abc, network.signal[('b', item[1])], network.signal[('a', item[2])])]
    proof = 'proof: %d registers, SRAM pins and outputs equal the b0 netlist, %d differ, %d b0 registers unpaired' % (
        len(checked) - len(differ), len(differ), len(unpaired))
    print(proof)
    if differ or unpaired:
        for what, _, _ in differ[:40]:
            print('  differs: %s' % what)
        for inst in unpaired[:40]:
            print('  unpaired: %s' % inst)
        raise SystemExit('eco_b0_cones: the patched bank does not equal the b0 netlist')

    # Places: each new cell at the mean of the routed pins that it meets,
    # a few rounds for cells that meet only other new cells
    members = dict(connections)
    for flop in new_flops.values():
        members[flop['name']] = {'D': flop['d'], 'QN': flop['qn']}

    def pulls(cell, pin, net):
        if pin not in OUTPUT_PINS:
            driver = routed.driver.get(net, (None, None))[0]
            return [driver] if driver in routed.places and driver not in removed else []
        return [i for i, _ in loads.get(net, ()) if i in routed.places and i not in removed]

    cells_on = collections.defaultdict(list)
    for cell, pins in members.items():
        for net in pins.values():
            cells_on[net].append(cell)
    fixed = {cell: [routed.places[i] for pin, net in pins.items() for i in pulls(cell, pin, net)]
             for cell, pins in members.items()}
    places = {}
    for _ in range(30):
        for cell, pins in members.items():
            points = list(fixed[cell])
            for net in pins.values():
                points += [places[c] for c in cells_on[net] if c != cell and c in places]
            if points:
                places[cell] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = sorted(set(members) - set(places))
    if unplaced:
        raise SystemExit('eco_b0_cones: no place for %s' % ' '.join(unplaced))

    # The plan
    lines = ['net\t%s' % net for net in sorted(nets)]
    for cell, master in sorted(cells.items()):
        lines.append('cell\t%s\t%s\t%d\t%d' % ((cell, master) + places[cell]))
    for rtl, flop in sorted(new_flops.items()):
        lines.append('flop\t%s\t%s\t%d\t%d\tport:clk' % ((flop['name'], NEW_FLOP) + places[flop['name']]))
        lines.append('connect\t%s\tD\t%s' % (flop['name'], flop['d']))
        lines.append('connect\t%s\tQN\t%s' % (flop['name'], flop['qn']))
    for cell, pins in sorted(connections.items()):
        for pin, net in sorted(pins.items()):
            lines.append('connect\t%s\t%s\t%s' % (cell, pin, net))
    for inst, pin, net in rewired:
        lines.append('connect\t%s\t%s\t%s' % (inst, pin, net))
    for inst in sorted(removed):
        lines.append('remove\t%s' % inst)
    with open(args.plan, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    by_master = collections.Counter(cells.values())
    by_module = collections.Counter(hierarchy(cell) for cell in cells)
    removed_by = collections.Counter(hierarchy(inst) for inst in removed)
    summary = [
        'cones: %s' % args.cones,
        'new cells: %d (%s), new registers: %d (%s)' % (
            len(cells), ', '.join('%s %d' % item for item in sorted(by_module.items())),
            len(new_flops), ' '.join(sorted(flop['name'] for flop in new_flops.values()))),
        'cells removed: %d (%s)' % (len(removed), ', '.join('%s %d' % item for item in sorted(removed_by.items()))),
        'a0 pins rewired: %d, a0 nets given a new driver: %d' % (len(rewired), len(taken_over)),
        proof,
        'masters: %s' % ', '.join('%s %d' % item for item in sorted(by_master.items())),
    ]
    with open(args.report, 'w') as out:
        out.write('\n'.join(summary + report) + '\n')
    print('\n'.join(summary[1:4]))


if __name__ == '__main__':
    main()
