#!/usr/bin/env python3
"""Functional patch from the routed a0 bank to the b0 netlist, for flow/eco_b0.tcl."""
# Registers are matched by name. ABC's fraig then proves nets of the two
# netlists equal over the leaves that both share (register outputs, input
# ports, SRAM outputs). A register, SRAM pin or output port whose input
# differs gets the b0 cone behind it, copied gate by gate down to the first
# nets that the layout already has. Where that cone is large, we look for a
# b0 net n such that one two-input gate of n and the old input gives the new
# one, which is how a small RTL change usually shows. Gates that nothing
# reads any more are removed.

import argparse
import collections
import fnmatch
import gzip
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

FLOP = re.compile(r'^(DFF|SDF)')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
LEFT_OVER = 8
FANOUT = 12
OUTPUT_PINS = ('Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK')
# fraig alone misses nets that the two syntheses built from other adders;
# two rounds of choices (dch) between fraig runs prove most of them.
PROOF = 'fraig -C 1000; dch; fraig -C 1000; dch; fraig -C 5000'

# Two-input patches of the old function a and a b0 net n: truth table over
# (a, n) as rows 00 01 10 11 (a the low bit), and the cells that make it.
PATCH_GATES = {
    0b1000: [('AND2x2_ASAP7_75t_L', 'a', 'n')],
    0b1110: [('OR2x2_ASAP7_75t_L', 'a', 'n')],
    0b0110: [('XOR2x2_ASAP7_75t_L', 'a', 'n')],
    0b1001: [('XNOR2x2_ASAP7_75t_L', 'a', 'n')],
    0b0010: [('INVx1_ASAP7_75t_L', 'n', None), ('AND2x2_ASAP7_75t_L', 'a', '~n')],
    0b0100: [('INVx1_ASAP7_75t_L', 'a', None), ('AND2x2_ASAP7_75t_L', '~a', 'n')],
    0b1011: [('INVx1_ASAP7_75t_L', 'n', None), ('OR2x2_ASAP7_75t_L', 'a', '~n')],
    0b1101: [('INVx1_ASAP7_75t_L', 'a', None), ('OR2x2_ASAP7_75t_L', '~a', 'n')],
    0b0111: [('NAND2x1_ASAP7_75t_L', 'a', 'n')],
    0b0001: [('NOR2x1_ASAP7_75t_L', 'a', 'n')],
}


class Netlist:
    def __init__(self, path, tag):
        self.tag = tag
        self.masters = {}
        self.places = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.net_types = {}
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'I':
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (int(fields[3]), int(fields[4]))
                elif fields[0] == 'P':
                    self.pins[fields[1]][fields[2]] = (fields[3], fields[4])
                elif fields[0] == 'B':
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == 'N':
                    self.net_types[fields[1]] = fields[2]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if direction == 'INPUT':
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        self.all_nets = sorted(set(self.driver) | set(self.loads))


def register_name(inst):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', inst)


def hierarchy(name):
    return name.rsplit('/', 1)[0] + '/' if '/' in name else ''


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_functions(libraries):
    """Output functions of the kit's combinational cells, as truth tables."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as library:
            text = library.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            cell = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('timing')[0])
                if direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == 'output' and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs and cell not in functions:
                functions[cell] = {pin: truth_table(expression, inputs) for pin, expression in outputs.items()}
    return functions


def truth_table(expression, inputs):
    rows = 1 << len(inputs)
    values = {}
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    code = compile(python, expression, 'eval')
    table = eval(code, {'__builtins__': {}}, values) & ((1 << rows) - 1)
    return inputs, table, code


class Network:
    """Both netlists as one BLIF network for ABC, over shared leaves."""

    def __init__(self, routed, b0, functions, pairs, aliases):
        self.routed = routed
        self.b0 = b0
        self.functions = functions
        self.pairs = pairs
        self.aliases = aliases
        self.lines = []
        self.outputs = []
        self.signal = {}
        self.leaves = {}
        for netlist in (routed, b0):
            for net in netlist.all_nets:
                self.signal[(netlist.tag, net)] = '%s%d' % (netlist.tag, len(self.signal))
        for netlist in (routed, b0):
            for net in netlist.all_nets:
                self.define(netlist, net)

    def kind(self, master):
        return cell_kind(master, self.functions)

    def state(self, netlist, inst):
        """The leaf of a register: a routed one, or the b0 one that stands for it."""
        if netlist is self.b0:
            return self.pairs.get(inst, 'b0:' + inst)
        if netlist is not self.routed:
            if not hasattr(self, 'routed_by_name'):
                self.routed_by_name = {register_name(i): i for i, m in self.routed.masters.items()
                                       if self.kind(m) == 'flop'}
            inst = self.routed_by_name.get(register_name(inst), netlist.tag + ':' + inst)
        if inst in self.aliases:
            return self.state(self.b0, self.aliases[inst])
        return inst

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = 'l%d' % len(self.leaves)
        return self.leaves[key]

    def define(self, netlist, net):
        name = self.signal[(netlist.tag, net)]
        self.outputs.append(name)
        driver = netlist.driver.get(net)
        if driver is None:
            self.lines.append('.names %s' % name)
            return
        inst, pin = driver
        if inst is None:
            self.buffer(self.leaf(('port', pin)), name, False)
            return
        master = netlist.masters[inst]
        kind = self.kind(master)
        if kind == 'flop':
            self.buffer(self.leaf(('state', self.state(netlist, inst))), name, pin.startswith('QN'))
        elif kind == 'tie':
            self.lines.append('.names %s' % name)
            if master.startswith('TIEHI'):
                self.lines.append('1')
        elif kind == 'gate':
            inputs, table, _ = self.functions[master][pin]
            signals = []
            for input_pin in inputs:
                if input_pin not in netlist.pins[inst]:
                    raise SystemExit('eco_b0_patch: %s pin %s is unconnected' % (inst, input_pin))
                signals.append(self.signal[(netlist.tag, netlist.pins[inst][input_pin][1])])
            self.lines.append('.names %s %s' % (' '.join(signals), name))
            for row in range(1 << len(inputs)):
                if table >> row & 1:
                    self.lines.append(''.join(str(row >> k & 1) for k in range(len(inputs))) + ' 1')
        else:
            key = ('clock', netlist.tag, inst, pin) if kind == 'icg' else ('macro', inst, pin)
            self.buffer(self.leaf(key), name, False)

    def buffer(self, source, name, invert):
        self.lines.append('.names %s %s' % (source, name))
        self.lines.append('0 1' if invert else '1 1')

    def prove(self, work, abc):
        """Literal of every net in the fraiged AIG: equal literals are proved equal."""
        path = os.path.join(work, 'eco.blif')
        self.write(path, self.outputs, [])
        aig = os.path.join(work, 'eco.aig')
        if os.path.exists(aig):
            os.remove(aig)
        log = self.abc(abc, work, 'read_blif %s; strash; %s; print_stats; write_aiger %s' % (path, PROOF, aig))
        if log.returncode or not os.path.isfile(aig):
            raise SystemExit('eco_b0_patch: ABC failed, see %s/abc.log' % work)
        with open(aig, 'rb') as data:
            header = data.readline().split()
            if header[0] != b'aig' or int(header[3]) != 0 or int(header[4]) != len(self.outputs):
                raise SystemExit('eco_b0_patch: unexpected AIGER header %s' % header)
            literals = [int(data.readline()) for _ in self.outputs]
        by_signal = dict(zip(self.outputs, literals))
        return {key: by_signal[signal] for key, signal in self.signal.items()}

    def equal(self, work, abc, first, second, lines=()):
        """A proof that two signals are equal, on a miter of their own: True
        only when ABC finds the miter unsatisfiable."""
        path = os.path.join(work, 'miter.blif')
        self.write(path, ['miter'], list(lines) + ['.names %s %s miter' % (first, second), '10 1', '01 1'])
        log = self.abc(abc, work, 'read_blif %s; strash; iprove' % path)
        return log.returncode == 0 and re.search(r'^UNSATISFIABLE', log.stdout, re.M) is not None

    def write(self, path, outputs, lines):
        with open(path, 'w') as out:
            out.write('.model eco\n.inputs %s\n.outputs %s\n' % (' '.join(sorted(self.leaves.values())), ' '.join(outputs)))
            out.write('\n'.join(self.lines + lines))
            out.write('\n.end\n')

    def abc(self, abc, work, script):
        log = subprocess.run([abc, '-c', script], capture_output=True, text=True)
        with open(os.path.join(work, 'abc.log'), 'a') as out:
            out.write(log.stdout + log.stderr)
        return log


def cell_kind(master, functions):
    if FLOP.match(master):
        return 'flop'
    if master.startswith('ICG'):
        return 'icg'
    if master.startswith('TIE'):
        return 'tie'
    if PHYSICAL.match(master):
        return 'physical'
    if master in functions:
        return 'gate'
    return 'macro'


def pair_registers(routed, b0, kind):
    """b0 register -> routed register, by name; leftovers in one module in name order."""
    flops = lambda netlist: sorted(i for i, m in netlist.masters.items() if kind(m) == 'flop')
    routed_flops = flops(routed)
    b0_flops = flops(b0)
    routed_by_name = {register_name(inst): inst for inst in routed_flops}
    pairs = {inst: routed_by_name[register_name(inst)] for inst in b0_flops if register_name(inst) in routed_by_name}
    # Registers that synthesis names by a running number (memory bits), and
    # equal registers merged under one name, take another name in another
    # run. Leftovers pair in order within a module, and only a proof of equal
    # next states keeps a pair.
    taken = set(pairs.values())
    left = collections.defaultdict(lambda: ([], []))
    for inst in routed_flops:
        if inst not in taken:
            left[hierarchy(inst)][0].append(inst)
    for inst in b0_flops:
        if inst not in pairs:
            left[hierarchy(inst)][1].append(inst)
    stem = lambda name: re.sub(r'\d+', '#', register_name(name))
    guessed = {}
    for routed_side, b0_side in left.values():
        if len(routed_side) <= LEFT_OVER and len(b0_side) <= LEFT_OVER:
            for b, a in zip(b0_side, routed_side):
                if stem(b) == stem(a):
                    guessed[b] = a
    return pairs, guessed


def fanout(netlist, kind, inst, name_of):
    """Names of the registers, SRAM pins and ports that a register reaches
    through logic alone."""
    found = set()
    nets = [net for direction, net in netlist.pins[inst].values() if direction == 'OUTPUT']
    seen = set(nets)
    while nets:
        net = nets.pop()
        for load, pin in netlist.loads[net]:
            if load is None:
                found.add(('port', pin))
                continue
            load_kind = kind(netlist.masters[load])
            if load_kind == 'flop' and pin == 'D':
                found.add(('register', name_of(load)))
            elif load_kind == 'macro':
                found.add(('macro', load, pin))
            elif load_kind == 'gate':
                for direction, out in netlist.pins[load].values():
                    if direction == 'OUTPUT' and out not in seen:
                        seen.add(out)
                        nets.append(out)
    return found


def by_rtl_name(netlist, kind, name):
    """The register whose true output a net of this RTL name carries."""
    for net in (name, name.rsplit('/', 1)[-1]):
        inverted = False
        for _ in range(16):
            inst, pin = netlist.driver.get(net, (None, None))
            if inst is None:
                break
            master = netlist.masters[inst]
            if kind(master) == 'flop':
                if inverted == pin.startswith('QN'):
                    return inst
                break
            if not master.startswith(('BUF', 'INV', 'HB')):
                break
            inverted ^= master.startswith('INV')
            net = netlist.pins[inst]['A'][1]
    return None


def alias_registers(routed, b0, kind, pairs):
    """Routed registers with no b0 register of their name: synthesis merges
    registers that the new RTL makes equal (g3_count[5:0] into g3_sums[7:0],
    say), so such a register is taken as a copy of the b0 register in its
    module whose loads are closest to its own loads together with that
    register's own a0 loads. Loads alone picked g3_code[0], which reaches
    nearly everything, for all six (run r19)."""
    b0_of = {a: b for b, a in pairs.items()}
    routed_name = lambda inst: register_name(inst)
    b0_name = lambda inst: register_name(pairs[inst]) if inst in pairs else register_name(inst)
    flops = lambda netlist: [i for i, m in netlist.masters.items() if kind(m) == 'flop']
    aliases = {}
    b0_fanout = {}
    routed_fanout = {}
    for inst in sorted(flops(routed)):
        if inst in b0_of:
            continue
        # The RTL name of the merged register usually stays on the b0 net
        # that carries its value, at its module's port: follow that net back
        # through buffers and inverters to the register that drives it.
        named = by_rtl_name(b0, kind, register_name(inst))
        if named:
            aliases[inst] = named
            continue
        reached = fanout(routed, kind, inst, routed_name)
        if not reached:
            continue
        best = None
        for candidate in flops(b0):
            if hierarchy(candidate) != hierarchy(inst):
                continue
            if candidate not in b0_fanout:
                b0_fanout[candidate] = fanout(b0, kind, candidate, b0_name)
            partner = pairs.get(candidate)
            if partner is not None and partner not in routed_fanout:
                routed_fanout[partner] = fanout(routed, kind, partner, routed_name)
            expected = reached | routed_fanout.get(partner, set())
            found = b0_fanout[candidate]
            if len(reached & found) < len(reached) / 2:
                continue
            score = len(expected & found) / len(expected | found)
            if score >= 0.8 and (best is None or score > best[0]):
                best = (score, candidate)
        if best:
            aliases[inst] = best[1]
    return aliases


def clock_of(netlist, kind, literal, net):
    """('port', name), or ('gate', enable literal, the gate's own clock, gate)."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return ('none',)
        inst, pin = driver
        if inst is None:
            return ('port', pin)
        master = netlist.masters[inst]
        if kind(master) == 'icg':
            enable = literal[(netlist.tag, netlist.pins[inst]['ENA'][1])]
            return ('gate', enable, clock_of(netlist, kind, literal, netlist.pins[inst]['CLK'][1]), inst)
        if master.startswith('BUF'):
            net = netlist.pins[inst]['A'][1]
            continue
        return ('cell', inst)
    return ('deep',)


def same_clock(a, b):
    if a[0] != b[0]:
        return False
    if a[0] == 'gate':
        return a[1] == b[1] and same_clock(a[2], b[2])
    return a == b


class Simulation:
    """Random simulation of both netlists over the shared leaves, to pick
    which patch candidates go to the proof. Leaves are drawn with several
    densities of ones, so that conditions such as a count near zero occur.
    A second run adds, for each seed pattern of a first run (one where an
    old and a new input differ), patterns with a few leaf bits flipped, since
    such a difference is often too rare for plain random patterns to show
    more than once."""

    WIDTH = 4096
    NEIGHBOURS = 512

    def __init__(self, network, parent=None, seeds=()):
        import random
        self.network = network
        self.random = random.Random(len(seeds) + 1)
        self.parent = parent
        self.seeds = list(seeds)
        self.mask = (1 << (self.WIDTH + self.NEIGHBOURS * len(self.seeds))) - 1
        self.leaf_values = {}
        self.values = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            value = 0
            quarter = self.WIDTH // 4
            for part, density in enumerate((0.5, 1 / 8, 1 / 32, 7 / 8)):
                bits = 0
                for bit in range(quarter):
                    if self.random.random() < density:
                        bits |= 1 << bit
                value |= bits << (part * quarter)
            for index, seed in enumerate(self.seeds):
                base = self.parent.leaf(key) >> seed & 1
                bits = 0
                for bit in range(self.NEIGHBOURS):
                    if base ^ (self.random.random() < 1 / 32):
                        bits |= 1 << bit
                value |= bits << (self.WIDTH + index * self.NEIGHBOURS)
            self.leaf_values[key] = value
        return self.leaf_values[key]

    def value(self, netlist, net):
        key = (netlist.tag, net)
        if key in self.values:
            return self.values[key]
        network = self.network
        driver = netlist.driver.get(net)
        result = 0
        if driver is not None:
            inst, pin = driver
            if inst is None:
                result = self.leaf(('port', pin))
            else:
                master = netlist.masters[inst]
                kind = network.kind(master)
                if kind == 'flop':
                    result = self.leaf(('state', network.state(netlist, inst)))
                    if pin.startswith('QN'):
                        result ^= self.mask
                elif kind == 'tie':
                    result = self.mask if master.startswith('TIEHI') else 0
                elif kind == 'gate':
                    inputs, _, code = network.functions[master][pin]
                    values = {p: self.value(netlist, netlist.pins[inst][p][1]) for p in inputs}
                    result = eval(code, {'__builtins__': {}}, values) & self.mask
                elif kind == 'icg':
                    result = self.leaf(('clock', netlist.tag, inst, pin))
                else:
                    result = self.leaf(('macro', inst, pin))
        self.values[key] = result
        return result


class Patch:
    def __init__(self, routed, b0, kind, literal):
        self.routed = routed
        self.b0 = b0
        self.kind = kind
        self.literal = literal
        self.cells = {}
        self.connections = collections.defaultdict(dict)
        self.nets = set()
        self.flops = {}
        self.pending = []
        self.memo = {}
        self.count = 0
        self.by_literal = collections.defaultdict(list)
        for net in routed.all_nets:
            if self.reusable(net):
                self.by_literal[literal[('a', net)]].append(net)

    def reusable(self, net):
        """A routed net that new gates may read: logic, a register or an SRAM output."""
        routed = self.routed
        if routed.net_types.get(net) != 'SIGNAL':
            return False
        inst, _ = routed.driver.get(net, (None, None))
        if inst is None or any(load is None for load, _ in routed.loads[net]):
            return False
        return self.kind(routed.masters[inst]) in ('gate', 'flop', 'macro')

    def near(self, nets, target):
        """Of equal routed nets, one with no hold buffer behind it, nearest
        the target: the inverted slot flags behind two HB4 cells cost the loop
        240 ps (run r19 first attempt)."""
        return min(nets, key=lambda net: (self.hold_depth(net), distance(self.routed.places[self.routed.driver[net][0]], target)))

    def hold_depth(self, net):
        routed = self.routed
        depth = 0
        for _ in range(16):
            inst, _ = routed.driver.get(net, (None, None))
            if inst is None:
                break
            master = routed.masters[inst]
            if not master.startswith(('HB', 'BUF', 'INV')):
                break
            depth += master.startswith('HB')
            net = routed.pins[inst]['A'][1]
        return depth

    def fresh(self, prefix, what):
        self.count += 1
        return '%seco_b0_%s%d' % (prefix, what, self.count)

    def new_net(self, prefix):
        net = self.fresh(prefix, 'net')
        self.nets.add(net)
        return net

    def add_cell(self, prefix, master, connections):
        name = self.fresh(prefix, 'cell')
        self.cells[name] = master
        self.connections[name].update(connections)
        return name

    def cost(self, net, seen):
        """Cells that realize would add for a b0 net, beyond those in seen."""
        if net in seen:
            return 0
        seen.add(net)
        literal = self.literal[('b', net)]
        if literal in (0, 1) or self.by_literal.get(literal ^ 1) and not self.by_literal.get(literal):
            return 1
        if self.by_literal.get(literal):
            return 0
        inst, _ = self.b0.driver.get(net, (None, None))
        if inst is None or self.kind(self.b0.masters[inst]) != 'gate':
            return 1
        return 1 + sum(self.cost(n, seen) for p, (d, n) in self.b0.pins[inst].items() if d != 'OUTPUT')

    def cone(self, net, found):
        """b0 nets that realize would visit for a b0 net."""
        if net in found:
            return
        found.add(net)
        literal = self.literal[('b', net)]
        if literal in (0, 1) or self.by_literal.get(literal) or self.by_literal.get(literal ^ 1):
            return
        inst, _ = self.b0.driver.get(net, (None, None))
        if inst is not None and self.kind(self.b0.masters[inst]) == 'gate':
            for pin, (direction, input_net) in self.b0.pins[inst].items():
                if direction != 'OUTPUT':
                    self.cone(input_net, found)

    def realize(self, net, target):
        """A routed or new net equal to the b0 net."""
        if net in self.memo:
            return self.memo[net]
        literal = self.literal[('b', net)]
        prefix = hierarchy(net)
        if literal in (0, 1):
            found = self.new_net(prefix)
            if literal:
                self.add_cell(prefix, 'TIEHIx1_ASAP7_75t_L', {'H': found})
            else:
                self.add_cell(prefix, 'TIELOx1_ASAP7_75t_L', {'L': found})
        elif self.by_literal.get(literal):
            found = self.near(self.by_literal[literal], target)
        elif self.by_literal.get(literal ^ 1):
            found = self.new_net(prefix)
            self.add_cell(prefix, 'INVx1_ASAP7_75t_L', {'A': self.near(self.by_literal[literal ^ 1], target), 'Y': found})
        else:
            inst, pin = self.b0.driver.get(net, (None, None))
            if inst is None:
                raise SystemExit('eco_b0_patch: b0 net %s has no match and no gate to copy' % net)
            master = self.b0.masters[inst]
            kind = self.kind(master)
            if kind == 'flop':
                if inst not in self.flops:
                    self.flops[inst] = {'output': self.new_net(prefix), 'pin': pin, 'target': target}
                    self.pending.append(inst)
                if self.flops[inst]['pin'] != pin:
                    raise SystemExit('eco_b0_patch: new register %s is read on two pins' % inst)
                found = self.flops[inst]['output']
            elif kind == 'gate':
                prefix = hierarchy(inst)
                found = self.new_net(prefix)
                self.memo[net] = found
                connections = {pin: found}
                for input_pin, (direction, input_net) in sorted(self.b0.pins[inst].items()):
                    if direction != 'OUTPUT':
                        connections[input_pin] = self.realize(input_net, target)
                self.add_cell(prefix, master, connections)
            else:
                raise SystemExit('eco_b0_patch: b0 net %s from %s (%s) has no match' % (net, inst, master))
        self.memo[net] = found
        return found

    def two_input(self, table, old_net, net, target, prefix):
        """The old net and a b0 net through one of PATCH_GATES."""
        signals = {'a': old_net, 'n': self.realize(net, target)}
        output = None
        for master, first, second in PATCH_GATES[table]:
            output = self.new_net(prefix)
            if second is None:
                self.add_cell(prefix, master, {'A': signals[first], 'Y': output})
                signals['~' + first] = output
            else:
                self.add_cell(prefix, master, {'A': signals[first], 'B': signals[second], 'Y': output})
        return output

    def multiplexer(self, select, sense, net, old_net, target, prefix):
        """The b0 net where select is at sense, the old net elsewhere."""
        select_net = self.realize(select, target)
        new_net = self.realize(net, target)
        inverse = self.new_net(prefix)
        self.add_cell(prefix, 'INVx1_ASAP7_75t_L', {'A': select_net, 'Y': inverse})
        if not sense:
            select_net, inverse = inverse, select_net
        output = self.new_net(prefix)
        self.add_cell(prefix, 'AO22x1_ASAP7_75t_L', {'A1': select_net, 'A2': new_net, 'B1': inverse, 'B2': old_net, 'Y': output})
        return output


class Substitution:
    """The routed cone of an old input copied with the signals that the RTL
    changed put in: the b0 net of the same RTL name takes the place of each
    routed net of that name whose function differs, and of the buffers that
    carry it. Only gates between those nets and the sink are copied, so a
    change of a select (the grant, say) costs the multiplexers behind it
    rather than all the arithmetic in front of them."""

    def __init__(self, patch, changed):
        self.patch = patch
        routed = patch.routed
        self.root = {}
        for name, (routed_nets, b0_net) in changed.items():
            nets = list(routed_nets)
            while nets:
                net = nets.pop()
                if net in self.root:
                    continue
                self.root[net] = b0_net
                for load, pin in routed.loads[net]:
                    if load is not None and routed.masters[load].startswith(('BUF', 'HB')):
                        nets.append(routed.pins[load]['Y'][1])
        self.depends = {}
        self.copies = {}

    def refine(self, changed, simulation, network):
        """A changed signal whose own old cone, with the deeper changed
        signals put in, gives its b0 function for fewer cells than its b0 cone
        is copied through instead, so that only the signals where the change
        starts stay roots."""
        routed = self.patch.routed
        level = {}

        def depth(net):
            if net not in level:
                level[net] = 0
                inst, _ = routed.driver.get(net, (None, None))
                if inst is not None and self.patch.kind(routed.masters[inst]) == 'gate':
                    level[net] = 1 + max([depth(n) for d, n in routed.pins[inst].values() if d != 'OUTPUT'] or [0])
            return level[net]

        through = 0
        for name in sorted(changed, key=lambda n: min(depth(r) for r in changed[n][0])):
            routed_nets, b0_net = changed[name]
            routed_net = min(routed_nets, key=depth)
            held = {net: b0 for net, b0 in self.root.items() if b0 == b0_net}
            for net in held:
                del self.root[net]
            self.depends = {}
            keep = self.reaches(routed_net) and self.cost(routed_net) < self.patch.cost(b0_net, set()) \
                and self.simulate(routed_net, simulation, network, {}) == simulation.value(network.b0, b0_net)
            if keep:
                through += 1
            else:
                self.root.update(held)
        self.depends = {}
        return through

    def reaches(self, net):
        """Whether a routed net's cone holds a changed signal."""
        if net in self.root:
            return True
        if net in self.depends:
            return self.depends[net]
        self.depends[net] = False
        routed = self.patch.routed
        inst, _ = routed.driver.get(net, (None, None))
        found = False
        if inst is not None and self.patch.kind(routed.masters[inst]) == 'gate':
            found = any(self.reaches(n) for d, n in routed.pins[inst].values() if d != 'OUTPUT')
        self.depends[net] = found
        return found

    def gates(self, net, found):
        """Routed gates that the copy of a net needs."""
        if net in self.root or not self.reaches(net):
            return
        routed = self.patch.routed
        inst, _ = routed.driver[net]
        if inst in found:
            return
        found.add(inst)
        for direction, input_net in routed.pins[inst].values():
            if direction != 'OUTPUT':
                self.gates(input_net, found)

    def cost(self, net):
        found = set()
        self.gates(net, found)
        routed = self.patch.routed
        copied = sum(1 for inst in found if not routed.masters[inst].startswith(('BUF', 'HB')))
        seen = set()
        roots = set()
        for inst in found:
            for direction, input_net in routed.pins[inst].values():
                if direction != 'OUTPUT' and input_net in self.root:
                    roots.add(self.root[input_net])
        return copied + sum(self.patch.cost(root, seen) for root in sorted(roots))

    def simulate(self, net, simulation, network, cache):
        if net in self.root:
            return simulation.value(network.b0, self.root[net])
        if not self.reaches(net):
            return simulation.value(network.routed, net)
        if net not in cache:
            routed = self.patch.routed
            inst, pin = routed.driver[net]
            inputs, _, code = network.functions[routed.masters[inst]][pin]
            values = {p: self.simulate(routed.pins[inst][p][1], simulation, network, cache) for p in inputs}
            cache[net] = eval(code, {'__builtins__': {}}, values) & simulation.mask
        return cache[net]

    def blif(self, net, network, lines, names):
        """BLIF of the copy; returns the signal of the net."""
        if net in self.root:
            return network.signal[('b', self.root[net])]
        if not self.reaches(net):
            return network.signal[('a', net)]
        if net not in names:
            routed = self.patch.routed
            inst, pin = routed.driver[net]
            inputs, table, _ = network.functions[routed.masters[inst]][pin]
            signals = [self.blif(routed.pins[inst][p][1], network, lines, names) for p in inputs]
            names[net] = 's%d' % len(names)
            lines.append('.names %s %s' % (' '.join(signals), names[net]))
            for row in range(1 << len(inputs)):
                if table >> row & 1:
                    lines.append(''.join(str(row >> k & 1) for k in range(len(inputs))) + ' 1')
        return names[net]

    def realize(self, net, target):
        """The copy of a routed net, built in the layout."""
        patch = self.patch
        if net in self.root:
            return patch.realize(self.root[net], target)
        if not self.reaches(net):
            return net
        if net in self.copies:
            return self.copies[net]
        routed = patch.routed
        inst, pin = routed.driver[net]
        master = routed.masters[inst]
        if master.startswith(('BUF', 'HB')):
            found = self.realize(routed.pins[inst]['A'][1], target)
        else:
            prefix = hierarchy(inst)
            found = patch.new_net(prefix)
            connections = {pin: found}
            for input_pin, (direction, input_net) in sorted(routed.pins[inst].items()):
                if direction != 'OUTPUT':
                    connections[input_pin] = self.realize(input_net, target)
            patch.add_cell(prefix, master, connections)
        self.copies[net] = found
        return found


def routed_clock(routed, kind, literal, wanted):
    """The routed clock source that a b0 register's clock calls for."""
    if wanted[0] == 'port':
        return 'port:' + wanted[1]
    if wanted[0] == 'gate':
        for inst in sorted(routed.masters):
            if kind(routed.masters[inst]) == 'icg':
                if same_clock(clock_of(routed, kind, literal, routed.pins[inst]['GCLK'][1]), wanted):
                    return 'gate:' + inst
        raise SystemExit('eco_b0_patch: no routed clock gate has the enable that a b0 register needs')
    raise SystemExit('eco_b0_patch: unexpected clock %s' % (wanted,))


def scan_path_loads(routed, kind, net):
    """Loads of a register's output that only carry the scan chain on."""
    def scan_only(inst, pin):
        if inst is None:
            return True
        master = routed.masters[inst]
        if kind(master) == 'flop':
            return pin == 'SI'
        if master.startswith(('BUF', 'HB')):
            return all(scan_only(i, p) for i, p in routed.loads[routed.pins[inst]['Y'][1]])
        return False
    return [(inst, pin) for inst, pin in routed.loads[net] if inst is not None and scan_only(inst, pin)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='dump of the routed a0 database')
    parser.add_argument('--b0', required=True, help='dump of the b0 netlist')
    parser.add_argument('--a0', required=True, help='dump of the a0 netlist')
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
    a0 = Netlist(args.a0, 's')
    for netlist in (routed, b0):
        for inst, master in netlist.masters.items():
            if kind(master) == 'macro' and not master.startswith('fake'):
                raise SystemExit('eco_b0_patch: no function for %s (%s)' % (inst, master))

    # Registers; a guessed pair stays only with equal next states
    pairs, guessed = pair_registers(routed, b0, kind)
    aliases = alias_registers(routed, b0, kind, {**pairs, **guessed})
    while True:
        network = Network(routed, b0, functions, {**pairs, **guessed}, aliases)
        literal = network.prove(args.work, args.abc)
        wrong = [b for b, a in guessed.items()
                 if literal[('b', b0.pins[b]['D'][1])] != literal[('a', routed.pins[a]['D'][1])]]
        if not wrong:
            break
        for b in wrong:
            del guessed[b]
    by_name = len(pairs)
    pairs.update(guessed)
    b0_of = {a: b for b, a in pairs.items()}
    patch = Patch(routed, b0, kind, literal)

    # Sinks whose input differs: (instance, pin, b0 net, old routed net)
    report = []
    sinks = []
    reclocked = []
    for b, a in sorted(list(pairs.items()) + [(b, a) for a, b in aliases.items()]):
        if literal[('b', b0.pins[b]['D'][1])] != literal[('a', routed.pins[a]['D'][1])]:
            sinks.append((a, 'D', b0.pins[b]['D'][1], routed.pins[a]['D'][1]))
        clock_b = clock_of(b0, kind, literal, b0.pins[b]['CLK'][1])
        if not same_clock(clock_b, clock_of(routed, kind, literal, routed.pins[a]['CLK'][1])):
            reclocked.append((a, clock_b))
    changed_registers = len(sinks)
    for inst, pins in sorted(b0.pins.items()):
        if kind(b0.masters[inst]) != 'macro':
            continue
        for pin, (direction, net) in sorted(pins.items()):
            if direction == 'OUTPUT' or b0.net_types.get(net) == 'CLOCK':
                continue
            if pin not in routed.pins.get(inst, {}):
                raise SystemExit('eco_b0_patch: SRAM pin %s/%s is not connected in the layout' % (inst, pin))
            routed_net = routed.pins[inst][pin][1]
            if routed.net_types.get(routed_net) != 'CLOCK' and literal[('b', net)] != literal[('a', routed_net)]:
                sinks.append((inst, pin, net, routed_net))
    for port, (direction, net) in sorted(b0.ports.items()):
        if direction != 'OUTPUT' or any(fnmatch.fnmatch(port, p) for p in args.inserted_ports):
            continue
        routed_net = routed.ports[port][1]
        if literal[('b', net)] == literal[('a', routed_net)]:
            continue
        inst, _ = routed.driver[routed_net]
        if inst is None or not routed.masters[inst].startswith('BUF'):
            raise SystemExit('eco_b0_patch: output %s has no port buffer' % port)
        sinks.append((inst, 'A', net, routed.pins[inst]['A'][1]))

    # fraig can leave two equal inputs apart; a miter of their own settles it
    sinks = [sink for sink in sinks if not network.equal(
        args.work, args.abc, network.signal[('b', sink[2])], network.signal[('a', sink[3])])]
    changed_registers = sum(1 for sink in sinks if sink[1] == 'D' and kind(routed.masters[sink[0]]) == 'flop')

    # The hold buffers in front of a sink stay: the new input joins the chain
    # at its first buffer (an SRAM input needs about 50 ps of hold at every
    # corner, and the flow put up to five buffers there).
    def chain_start(inst, pin):
        while True:
            driver = routed.driver.get(routed.pins[inst][pin][1], (None, None))[0]
            if driver is None or not routed.masters[driver].startswith(('HB', 'BUF')):
                return inst, pin
            if len(routed.loads[routed.pins[driver]['Y'][1]]) != 1:
                return inst, pin
            inst, pin = driver, 'A'
    sinks = [chain_start(inst, pin) + (net, routed.pins[chain_start(inst, pin)[0]][chain_start(inst, pin)[1]][1])
             for inst, pin, net, old in sinks]

    # Patches on the old input: for each large cone, a b0 net n with one
    # gate of PATCH_GATES on the old function, or a multiplexer that picks a
    # b0 net n where a b0 net s (or its complement) is high and keeps the old
    # function elsewhere. The candidates come from the cones of every changed
    # input and of the new registers' inputs, since a condition that the RTL
    # adds often stands as a net of its own only where a new register stores
    # it. Simulation picks the candidates, and the proof keeps them.
    direct = {(inst, pin): patch.cost(net, set()) for inst, pin, net, old in sinks}
    pool = set()
    for inst, pin, net, old in sinks:
        patch.cone(net, pool)
    for inst in b0.masters:
        if kind(b0.masters[inst]) == 'flop' and inst not in pairs:
            patch.cone(b0.pins[inst]['D'][1], pool)
    pool = sorted(pool, key=lambda n: (patch.cost(n, set()), n))
    pool_cost = {n: patch.cost(n, set()) for n in pool}
    first = Simulation(network)
    seeds = []
    for inst, pin, net, old in sinks:
        differ = first.value(b0, net) ^ first.value(routed, old)
        if direct[(inst, pin)] > 2 and differ and len(seeds) < 24:
            lowest = (differ & -differ).bit_length() - 1
            if lowest not in seeds:
                seeds.append(lowest)
    simulation = Simulation(network, first, seeds)
    mask = simulation.mask
    candidates = collections.defaultdict(list)

    def candidate(sink, cost, lines, what):
        candidates[sink].append((cost, len(candidates[sink]), lines, what))

    for inst, pin, net, old in sinks:
        budget = direct[(inst, pin)]
        if budget <= 2:
            continue
        new_value = simulation.value(b0, net)
        old_value = simulation.value(routed, old)
        differ = new_value ^ old_value
        old_signal = network.signal[('a', old)]
        found = 0
        for n in pool:
            if n == net or pool_cost[n] + 1 >= budget or found >= 40:
                continue
            value = simulation.value(b0, n)
            for table, gates in PATCH_GATES.items():
                result = 0
                for row in range(4):
                    if table >> row & 1:
                        result |= (old_value if row & 1 else ~old_value) & (value if row & 2 else ~value)
                if result & mask == new_value and pool_cost[n] + len(gates) < budget:
                    lines = ['.names %s %s @' % (old_signal, network.signal[('b', n)])]
                    lines += ['%d%d 1' % (row & 1, row >> 1 & 1) for row in range(4) if table >> row & 1]
                    candidate((inst, pin), pool_cost[n] + len(gates), lines, ('gate', n, table))
                    found += 1
        selects = []
        for s_net in pool:
            if s_net != net and pool_cost[s_net] + 3 < budget:
                value = simulation.value(b0, s_net)
                for sense, select in ((1, value), (0, ~value & mask)):
                    if differ & ~select & mask == 0 and select != mask:
                        selects.append((s_net, sense, select))
            if len(selects) >= 12:
                break
        for s_net, sense, select in selects:
            for n in pool:
                if n in (net, s_net) or pool_cost[s_net] + pool_cost[n] + 2 >= budget:
                    continue
                if (simulation.value(b0, n) ^ new_value) & select == 0:
                    lines = ['.names %s %s %s @' % (network.signal[('b', s_net)], network.signal[('b', n)], old_signal),
                             '%d1- 1' % sense, '%d-1 1' % (1 - sense)]
                    candidate((inst, pin), pool_cost[s_net] + pool_cost[n] + 2, lines, ('mux', s_net, sense, n))
                    break
    # Copies of the old cones with the changed RTL signals put in. A signal
    # is found by its RTL name in the two syntheses, and in the layout by its
    # a0 function, since repair renamed many nets there (the grant's became
    # net417 and net431); the proof of each copy stands behind that guess.
    named = re.compile(r'^(.*/)?(_\d+_|net\d+)$')
    by_value = collections.defaultdict(list)
    for net in routed.all_nets:
        if routed.net_types.get(net) == 'SIGNAL' and routed.driver.get(net, (None,))[0] is not None:
            by_value[simulation.value(routed, net)].append(net)
    changed = {}
    for net in b0.all_nets:
        if named.match(net) or net not in a0.driver or b0.driver.get(net, (None,))[0] is None:
            continue
        if kind(b0.masters[b0.driver[net][0]]) != 'gate' or a0.driver[net][0] is None:
            continue
        old_value = simulation.value(a0, net)
        if old_value in (0, mask) or old_value == simulation.value(b0, net):
            continue
        if by_value.get(old_value):
            changed[net] = (by_value[old_value], net)
    substitution = Substitution(patch, changed)
    through = substitution.refine(changed, simulation, network)
    report.append('changed RTL signals: %d, of them %d copied through from their old cones'
                  % (len(changed), through))
    for inst, pin, net, old in sinks:
        budget = direct[(inst, pin)]
        if budget <= 2 or not substitution.reaches(old):
            continue
        cost = substitution.cost(old)
        if cost >= budget:
            continue
        if substitution.simulate(old, simulation, network, {}) != simulation.value(b0, net):
            continue
        lines = []
        signal = substitution.blif(old, network, lines, {})
        lines += ['.names %s @' % signal, '1 1']
        candidate((inst, pin), cost, lines, ('copy', old))

    choice = {}
    for inst, pin, net, old in sinks:
        for cost, _, lines, what in sorted(candidates[(inst, pin)])[:12]:
            if network.equal(args.work, args.abc, 'patch', network.signal[('b', net)],
                             [line.replace('@', 'patch') for line in lines]):
                choice[(inst, pin)] = (cost, what)
                break

    rewired = []
    for inst, pin, net, old in sinks:
        target = routed.places[inst]
        before = len(patch.cells)
        if (inst, pin) in choice:
            what = choice[(inst, pin)][1]
            if what[0] == 'gate':
                rewired.append((inst, pin, patch.two_input(what[2], old, what[1], target, hierarchy(net))))
                how = 'old input through a gate'
            elif what[0] == 'copy':
                rewired.append((inst, pin, substitution.realize(old, target)))
                how = 'old cone with the changed signals'
            else:
                rewired.append((inst, pin, patch.multiplexer(what[1], what[2], what[3], old, target, hierarchy(net))))
                how = 'old input behind a multiplexer'
        else:
            rewired.append((inst, pin, patch.realize(net, target)))
            how = 'b0 cone'
        report.append('%s/%s: %d cells (%s, %d as a copied cone)' % (inst, pin, len(patch.cells) - before, how, direct[(inst, pin)]))

    # New registers, and what they read in turn
    while patch.pending:
        inst = patch.pending.pop()
        flop = patch.flops[inst]
        flop['d'] = patch.realize(b0.pins[inst]['D'][1], flop['target'])
    clocks = {inst: routed_clock(routed, kind, literal, clock_of(b0, kind, literal, b0.pins[inst]['CLK'][1]))
              for inst in patch.flops}
    clocks.update({a: routed_clock(routed, kind, literal, wanted) for a, wanted in reclocked})

    # Removed registers: the scan chain is bridged over them
    removed_flops = sorted(a for a, m in routed.masters.items()
                           if kind(m) == 'flop' and a not in b0_of and a not in aliases)
    bridges = []
    for a in removed_flops:
        source = routed.pins[a]['SI'][1]
        while routed.driver.get(source, (None,))[0] in removed_flops:
            source = routed.pins[routed.driver[source][0]]['SI'][1]
        for inst, pin in scan_path_loads(routed, kind, routed.pins[a]['QN'][1]):
            if inst not in removed_flops:
                bridges.append((inst, pin, source))

    # Dead gates
    loads = {net: set(items) for net, items in routed.loads.items()}
    for inst, pin, net in rewired + bridges:
        loads[routed.pins[inst][pin][1]].discard((inst, pin))
        loads.setdefault(net, set()).add((inst, pin))
    for cell, connections in patch.connections.items():
        for pin, net in connections.items():
            loads.setdefault(net, set()).add((cell, pin))
    for inst, flop in patch.flops.items():
        loads.setdefault(flop['d'], set()).add((inst, 'D'))
    removed = set(removed_flops)
    work = list(removed_flops)
    for inst, pin, net in rewired + bridges:
        source = routed.driver.get(routed.pins[inst][pin][1])
        if source and source[0] is not None:
            work.append(source[0])
    while work:
        inst = work.pop()
        if inst not in routed.masters:
            continue
        if inst not in removed:
            outputs = [net for direction, net in routed.pins[inst].values() if direction == 'OUTPUT']
            if kind(routed.masters[inst]) not in ('gate', 'tie'):
                continue
            if any(routed.net_types.get(net) == 'CLOCK' or loads.get(net) for net in outputs):
                continue
            removed.add(inst)
        for pin, (direction, net) in routed.pins[inst].items():
            if direction != 'OUTPUT' and (inst, pin) in loads.get(net, ()):
                loads[net].discard((inst, pin))
                source = routed.driver.get(net)
                if source and source[0] is not None and not loads[net]:
                    work.append(source[0])
    for inst in removed:
        for direction, net in routed.pins[inst].values():
            if direction == 'OUTPUT' and any(i not in removed for i, _ in loads.get(net, ())):
                raise SystemExit('eco_b0_patch: %s is removed but %s still has loads' % (inst, net))

    # Places: each new cell at the mean of the routed pins that it meets (the
    # drivers of its inputs, the loads of its output), a few rounds for cells
    # that meet only other new cells
    members = dict(patch.connections)
    for inst, flop in patch.flops.items():
        members[inst] = {'D': flop['d'], flop['pin']: flop['output']}

    def pulls(cell, pin, net):
        if pin == 'D' and cell in patch.flops or pin not in OUTPUT_PINS:
            driver = routed.driver.get(net, (None, None))[0]
            return [driver] if driver in routed.places and driver not in removed else []
        return [i for i, _ in loads.get(net, ()) if i in routed.places and i not in removed]

    def place_all():
        cells_on = collections.defaultdict(list)
        for cell, connections in members.items():
            for net in connections.values():
                cells_on[net].append(cell)
        fixed = {cell: [routed.places[i] for pin, net in connections.items() for i in pulls(cell, pin, net)]
                 for cell, connections in members.items()}
        places = {}
        for _ in range(30):
            for cell, connections in members.items():
                points = list(fixed[cell])
                for net in connections.values():
                    points += [places[c] for c in cells_on[net] if c != cell and c in places]
                if points:
                    places[cell] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        return places

    places = place_all()

    # A routed net that the patch gives many new loads drives them through
    # buffers of their own, a dozen loads each, so that the old loads keep
    # their timing.
    new_loads = collections.defaultdict(list)
    for cell, connections in members.items():
        for pin, net in connections.items():
            if net in routed.driver and pin not in OUTPUT_PINS and not (cell in patch.flops and pin != 'D'):
                new_loads[net].append((cell, pin))
    buffered = 0
    for net, users in sorted(new_loads.items()):
        if len(users) <= FANOUT:
            continue
        users.sort(key=lambda user: places.get(user[0], (0, 0)))
        for start in range(0, len(users), FANOUT):
            prefix = hierarchy(users[start][0])
            output = patch.new_net(prefix)
            buffer = patch.add_cell(prefix, 'BUFx4f_ASAP7_75t_L', {'A': net, 'Y': output})
            members[buffer] = patch.connections[buffer]
            for cell, pin in users[start:start + FANOUT]:
                members[cell][pin] = output
                if cell in patch.flops:
                    patch.flops[cell]['d'] = output
            buffered += 1
    if buffered:
        places = place_all()

    # The plan
    lines = ['net\t%s' % net for net in sorted(patch.nets)]
    for cell, master in sorted(patch.cells.items()):
        lines.append('cell\t%s\t%s\t%d\t%d' % ((cell, master) + places.get(cell, (0, 0))))
    for inst, flop in sorted(patch.flops.items()):
        match = re.match(r'^DFFHQNx(\d)_ASAP7_75t_(L|SL)$', b0.masters[inst])
        if not match or flop['pin'] != 'QN':
            raise SystemExit('eco_b0_patch: new register %s (%s) has no scan twin' % (inst, b0.masters[inst]))
        lines.append('flop\t%s\tSDFHx%s_ASAP7_75t_%s\t%d\t%d\t%s' % ((inst, match.group(1), match.group(2)) + places[inst] + (clocks[inst],)))
        lines.append('connect\t%s\tD\t%s' % (inst, flop['d']))
        lines.append('connect\t%s\tQN\t%s' % (inst, flop['output']))
    for cell, connections in sorted(patch.connections.items()):
        for pin, net in sorted(connections.items()):
            lines.append('connect\t%s\t%s\t%s' % (cell, pin, net))
    for inst, pin, net in rewired + bridges:
        lines.append('connect\t%s\t%s\t%s' % (inst, pin, net))
    for a, _ in reclocked:
        lines.append('reclock\t%s\t%s' % (a, clocks[a]))
    for inst in sorted(removed):
        lines.append('remove\t%s' % inst)
    with open(args.plan, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    summary = [
        'registers: %d paired by name, %d by a proof of equal next states, %d kept as copies of a merged b0 register,'
        ' %d with a new next state, %d reclocked' % (by_name, len(guessed), len(aliases), changed_registers, len(reclocked)),
        'new registers: %d %s' % (len(patch.flops), ' '.join(sorted(patch.flops))),
        'removed registers: %d %s' % (len(removed_flops), ' '.join(removed_flops)),
        'pins rewired: %d (register inputs %d, SRAM pins and output buffers %d)'
        % (len(rewired), changed_registers, len(rewired) - changed_registers),
        'new cells: %d (%d of them buffers for new loads on routed nets), new registers %d, cells removed %d'
        % (len(patch.cells), buffered, len(patch.flops), len(removed)),
    ]
    with open(args.report, 'w') as out:
        out.write('\n'.join(summary + report) + '\n')
    print('\n'.join(summary))


if __name__ == '__main__':
    main()
