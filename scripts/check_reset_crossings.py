#!/usr/bin/env python3
"""Reset-domain crossings of the RTL: storage that loads from flops a reset clears between clock edges"""

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

GATES = {'$_AND_': 'AB', '$_OR_': 'AB', '$_XOR_': 'AB', '$_MUX_': 'ABS', '$_NOT_': 'A'}
PLAIN_FLOPS = re.compile(r'^\$_(DFF_[NP]|DFFE_[NP][NP])_$')
RESET_FLOPS = re.compile(r'^\$_(ALDFFE?_[NP][NP]|ALDFFE_[NP][NP][NP]|DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP])_$')


def read_design(root, replace, libraries, work):
    with open(os.path.join(root, 'design.json')) as handle:
        design = json.load(handle)
    files = []
    for name in design['files']:
        files.append(replace.get(name, name))
    script = [f'read_liberty -lib {library}' for library in libraries]
    includes = ' '.join(f'-I {folder}' for folder in design.get('inc', []))
    script += [f'read_slang --top {design["top"]} {includes} {" ".join(files)}',
               f'hierarchy -check -top {design["top"]}',
               'proc', 'flatten', 'opt_clean', 'memory', 'opt_clean', 'techmap', 'opt_clean',
               f'write_json {work}/netlist.json']
    with open(f'{work}/read.ys', 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', f'{work}/yosys.log', '-s', f'{work}/read.ys'],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f'yosys failed (see {work}/yosys.log)')
    with open(f'{work}/netlist.json') as handle:
        netlist = json.load(handle)
    return design, netlist['modules'][design['top']]


class Netlist:
    def __init__(self, module, clocks, memories, cells_kept):
        self.cells = module['cells']
        self.names = {}
        for name, net in sorted(module['netnames'].items(), key=lambda item: (item[0].startswith('$'), item[0])):
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net['bits']) == 1 else f'{name}[{index}]'
        self.driver = {}
        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for bit in port['bits']:
                    if isinstance(bit, int):
                        self.driver[bit] = ('port', name)
        unknown = set()
        for name, cell in self.cells.items():
            kind = cell['type']
            known = (kind in GATES or PLAIN_FLOPS.match(kind) or RESET_FLOPS.match(kind)
                     or any(fnmatch.fnmatch(kind, pattern) for pattern in memories + cells_kept))
            if not known:
                unknown.add(kind)
            for pin, direction in cell['port_directions'].items():
                if direction == 'output':
                    for bit in cell['connections'][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = ('cell', name, pin)
        if unknown:
            sys.exit('cells of unknown function: ' + ', '.join(sorted(unknown)))
        self.clocks = clocks
        self.memo_cone = {}

    def name(self, bit):
        return self.names.get(bit, f'net {bit}')

    def roots(self, bit, clock_gates):
        """Ports reached backwards from a net, through gates and clock gates"""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == 'port':
                found.add(source[1])
                continue
            cell = self.cells[source[1]]
            if cell['type'] in GATES:
                stack += [cell['connections'][pin][0] for pin in GATES[cell['type']]]
            elif any(fnmatch.fnmatch(cell['type'], pattern) for pattern in clock_gates):
                stack.append(cell['connections']['CLK'][0])
        return found

    def cone(self, bit):
        """Flops and ports in the combinational fan-in of a net"""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo_cone:
            return self.memo_cone[bit]
        result = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current != bit and current in self.memo_cone:
                result |= self.memo_cone[current]
                continue
            source = self.driver.get(current)
            if source is None:
                continue
            if source[0] == 'port':
                result.add(('port', source[1]))
                continue
            cell = self.cells[source[1]]
            if cell['type'] in GATES:
                stack += [cell['connections'][pin][0] for pin in GATES[cell['type']]]
            elif PLAIN_FLOPS.match(cell['type']) or RESET_FLOPS.match(cell['type']):
                result.add(('flop', current))
        self.memo_cone[bit] = frozenset(result)
        return self.memo_cone[bit]


def evaluator(netlist, cleared, constants):
    """Three-valued value of a net while a reset is asserted: cleared flops hold their reset value,
    the constant ports hold theirs, and everything else is unknown (None)"""
    memo = {}

    def value(bit):
        if bit in ('0', '1'):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        result = None
        source = netlist.driver.get(bit)
        if source is None:
            result = None
        elif source[0] == 'port':
            result = constants.get(source[1])
        else:
            cell = netlist.cells[source[1]]
            pins = cell['connections']
            kind = cell['type']
            if bit in cleared:
                result = cleared[bit]
            elif kind == '$_NOT_':
                a = value(pins['A'][0])
                result = None if a is None else 1 - a
            elif kind == '$_AND_':
                a, b = value(pins['A'][0]), value(pins['B'][0])
                result = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            elif kind == '$_OR_':
                a, b = value(pins['A'][0]), value(pins['B'][0])
                result = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            elif kind == '$_XOR_':
                a, b = value(pins['A'][0]), value(pins['B'][0])
                result = None if None in (a, b) else a ^ b
            elif kind == '$_MUX_':
                select = value(pins['S'][0])
                a, b = value(pins['A'][0]), value(pins['B'][0])
                result = a if select == 0 else b if select == 1 else (a if a == b else None)
            elif kind.startswith('sg13g2_tiehi'):
                result = 1
            elif kind.startswith('sg13g2_tielo'):
                result = 0
        memo[bit] = result
        return result

    return value


def group(name):
    return re.sub(r'\[\d+\]$', '', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--root', default='.', help='folder of design.json, whose paths count from here')
    parser.add_argument('--replace', action='append', default=[], metavar='FILE=OTHER',
                        help='read OTHER in place of the source FILE')
    parser.add_argument('--liberty', action='append', default=[], help='Liberty of cells and macros')
    parser.add_argument('--memory', action='append', default=[], help='cell pattern of the SRAMs')
    parser.add_argument('--memory-control', default='A_MEN,A_WEN,A_REN',
                        help='SRAM inputs that a reset may clear')
    parser.add_argument('--memory-clock', default='A_CLK')
    parser.add_argument('--clock-gate', action='append', default=[], help='cell pattern of clock gates')
    parser.add_argument('--kept-cell', action='append', default=[], help='other cell patterns (tie cells)')
    parser.add_argument('--constant', action='append', default=[], metavar='PORT=VALUE',
                        help='port held in functional mode')
    parser.add_argument('--allowed', required=True, help='table of registers reloaded before use')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    replace = dict(item.split('=', 1) for item in args.replace)
    design, module = read_design(args.root, replace, args.liberty, args.out)
    clocks = [clock['port'] for clock in design['clocks']]
    resets = [design['reset']] + design.get('more_resets', [])
    constants = {name: int(value) for name, value in (item.split('=') for item in args.constant)}
    netlist = Netlist(module, clocks, args.memory, args.clock_gate + args.kept_cell)

    allowed = []
    with open(args.allowed) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or not all(field.strip() for field in fields):
                sys.exit(f'{args.allowed}:{number}: expected reset, register pattern and reason')
            # Only * is a wildcard, because register names hold brackets.
            regex = re.compile('.*'.join(re.escape(part) for part in fields[1].split('*')))
            allowed.append({'reset': fields[0], 'pattern': fields[1], 'regex': regex, 'reason': fields[2], 'used': 0})

    # Flops, their clock and their asynchronous reset
    flops = {}
    for name, cell in netlist.cells.items():
        kind = cell['type']
        if PLAIN_FLOPS.match(kind) or RESET_FLOPS.match(kind):
            q = cell['connections']['Q'][0]
            clock = sorted(netlist.roots(cell['connections']['C'][0], args.clock_gate) & set(clocks))
            if len(clock) != 1:
                sys.exit(f'{netlist.name(q)}: clock roots {clock or "none"}')
            reset = None
            value = None
            if kind.startswith('$_ALDFF'):
                pin = cell['connections']['L'][0]
                load = cell['connections']['AD'][0]
                value = int(load) if load in ('0', '1') else None
            elif RESET_FLOPS.match(kind):
                pin = cell['connections']['R'][0]
                value = int(kind.split('_')[2][2])
            else:
                pin = None
            # A reset input tied inactive, as on the synchronizers, is no reset.
            if pin in ('0', '1'):
                pin = None
            if pin is not None:
                reached = netlist.roots(pin, []) & {item['port'] for item in resets}
                if len(reached) != 1 or value is None:
                    sys.exit(f'{netlist.name(q)}: asynchronous reset from {sorted(reached) or "no reset pin"}, '
                             f'reset value {value}')
                reset = reached.pop()
            flops[q] = {'cell': name, 'clock': clock[0], 'reset': reset, 'value': value}

    # An SRAM's address or data input on such a path fails, because the SRAM keeps its contents. Its
    # enable and write inputs may be cleared by the reset, which then only idles it.
    memories = [(name, cell) for name, cell in netlist.cells.items()
                if any(fnmatch.fnmatch(cell['type'], pattern) for pattern in args.memory)]
    controls = set(args.memory_control.split(','))

    lines = []
    failures = 0
    counts = collections.Counter()
    for reset in resets:
        port = reset['port']
        asserted = 0 if reset['active'] == 'low' else 1
        cleared = {q: flop['value'] for q, flop in flops.items() if flop['reset'] == port}
        value = evaluator(netlist, cleared, dict(constants, **{port: asserted}))

        endpoints = []
        for q, flop in flops.items():
            if flop['reset'] is None:
                pins = netlist.cells[flop['cell']]['connections']
                enable = pins['E'][0] if 'E' in pins else '1'
                if netlist.cells[flop['cell']]['type'].startswith('$_DFFE_') and netlist.cells[flop['cell']]['type'][-2] == 'N':
                    enable = ('not', enable)
                endpoints.append(('flop', netlist.name(q), flop['clock'], (pins['D'][0], enable)))
        for name, cell in memories:
            clock = sorted(netlist.roots(cell['connections'][args.memory_clock][0], args.clock_gate) & set(clocks))
            for pin, direction in cell['port_directions'].items():
                if direction != 'input' or pin == args.memory_clock:
                    continue
                for index, bit in enumerate(cell['connections'][pin]):
                    kind = 'control' if pin in controls else 'memory'
                    endpoints.append((kind, f'{name}.{pin}[{index}]', clock[0] if clock else None, bit))

        found = collections.defaultdict(lambda: collections.defaultdict(set))
        for kind, name, clock, bit in endpoints:
            counts[port, kind] += 1
            # A flop whose data is a constant while the reset is asserted is cleared at the next edge.
            inputs = [bit]
            if kind == 'flop':
                data, enable = bit
                inverted = isinstance(enable, tuple)
                enable = enable[1] if inverted else enable
                loads = value(enable)
                if loads is not None and inverted:
                    loads = 1 - loads
                if loads == 1 and value(data) is not None:
                    counts[port, 'cleared'] += 1
                    continue
                inputs = [data, enable]
            sources = set()
            for item in inputs:
                sources |= netlist.cone(item)
            for source_kind, source in sources:
                if source_kind == 'flop' and flops[source]['reset'] == port and flops[source]['clock'] == clock:
                    found[kind, group(name)][group(netlist.name(source))].add(name)

        for (kind, name), sources in sorted(found.items()):
            width = max(len(bits) for bits in sources.values())
            via = ', '.join(sorted(sources))
            if len(via) > 160:
                via = via[:157] + '...'
            if kind == 'memory':
                failures += 1
                lines.append(f'FAIL {port} {name} ({width} bits): SRAM input from {via}')
            elif kind == 'control':
                lines.append(f'NOTE {port} {name}: SRAM enable cleared by the reset, from {via}')
            else:
                rows = [row for row in allowed if row['reset'] == port and row['regex'].fullmatch(name)]
                if rows:
                    rows[0]['used'] += 1
                    lines.append(f'ALLOWED {port} {name} ({width} bits): {rows[0]["reason"]}')
                else:
                    failures += 1
                    lines.append(f'FAIL {port} {name} ({width} bits): loaded from {via}')

    for row in allowed:
        if row['used'] == 0:
            failures += 1
            lines.append(f'FAIL {row["reset"]} {row["pattern"]}: a row of {args.allowed} matches no crossing')

    for port in [reset['port'] for reset in resets]:
        lines.append(f'{port}: {counts[port, "flop"]} flops without asynchronous reset, {counts[port, "cleared"]} of '
                     f'them cleared at a clock edge, {counts[port, "memory"] + counts[port, "control"]} SRAM inputs')
    lines.append(f'reset crossings: {"FAIL" if failures else "PASS"}, {failures} failures')
    with open(os.path.join(args.out, 'report.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if not line.startswith('ALLOWED')))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
