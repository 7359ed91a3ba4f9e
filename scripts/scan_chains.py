#!/usr/bin/env python3
# Scan chain tracer and shift bench writer

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r'sg13g2_sdf')
BUFFER = re.compile(r'sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'sg13g2_inv_')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}(),.;=\[\]:]|\S")


def log(message):
    print('scan_chains: ' + message, flush=True)


def fail(message):
    log(message)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def clean(name):
    return name[1:] if name.startswith('\\') else name


def parse(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    modules = {}
    for body in re.finditer(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
        module = Module(clean(body.group(1)))
        module.ports = [clean(port.strip()) for port in body.group(2).split(',') if port.strip()]
        for statement in body.group(3).split(';'):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ('input', 'output', 'inout', 'wire'):
                width = 1
                rest = tokens[1:]
                if rest and rest[0] == '[':
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name != ',':
                        module.widths[clean(name)] = width
                        if head != 'wire':
                            module.directions[clean(name)] = head
            elif head == 'assign':
                equal = tokens.index('=')
                module.aliases.append((expand(module, tokens[1:equal]), expand(module, tokens[equal + 1:])))
            elif len(tokens) > 2 and tokens[2] == '(':
                pins = {}
                index = 3
                while index < len(tokens) and tokens[index] == '.':
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        if tokens[end] == '(':
                            depth += 1
                        elif tokens[end] == ')':
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = tokens[start:end]
                    index = end + 1
                    if index < len(tokens) and tokens[index] == ',':
                        index += 1
                module.instances.append((clean(head), clean(tokens[1]), pins))
        modules[module.name] = module
    return modules


def expand(module, tokens):
    # Return the bits of an expression, least significant first
    tokens = [token for token in tokens if token != ',']
    if tokens and tokens[0] == '{':
        bits = []
        for token in reversed(tokens[1:-1]):
            bits.extend(expand(module, [token]))
        return bits
    if not tokens:
        return []
    if len(tokens) == 1:
        token = tokens[0]
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            return ['const' + bit for bit in reversed(constant.group(2).replace('_', ''))]
        name = clean(token)
        width = module.widths.get(name, 1)
        if width > 1 and not token.startswith('\\') and '[' not in token:
            return ['%s[%d]' % (name, bit) for bit in range(width)]
        return [name]
    if len(tokens) == 4 and tokens[1] == '[':
        return ['%s[%s]' % (clean(tokens[0]), tokens[2])]
    if len(tokens) == 6 and tokens[1] == '[':
        high, low = int(tokens[2]), int(tokens[4])
        return ['%s[%d]' % (clean(tokens[0]), bit) for bit in range(low, high + 1)]
    fail('cannot read the expression %s in %s' % (' '.join(tokens), module.name))


class Netlist:
    # Connectivity of one module, with assigned nets merged
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            connections = {pin: expand(module, tokens) for pin, tokens in pins.items()}
            self.cells[name] = (cell, connections)
            for pin, bits in connections.items():
                for bit, net in enumerate(bits):
                    self.loads.setdefault(self.find(net), []).append((name, pin, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, name, pin, bit=0):
        return self.find(self.cells[name][1][pin][bit])

    def next_stops(self, net, ports):
        # Follow a net through buffers and inverters to scan inputs and ports
        stops = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                stops.append(('port', ports[net], None, parity))
            for name, pin, bit in self.loads.get(net, []):
                cell = self.cells[name][0]
                if SCAN_FLOP.match(cell) and pin == 'SCD':
                    stops.append(('flop', name, None, parity))
                elif BUFFER.match(cell) and pin == 'A':
                    pending.append((self.net(name, 'X'), parity))
                elif INVERTER.match(cell) and pin == 'A':
                    pending.append((self.net(name, 'Y'), parity ^ 1))
                elif cell in HARD and pin == 'scan_in':
                    stops.append(('block', name, bit, parity))
        return stops


HARD = {}


def trace(netlist, chains, level):
    module = netlist.module
    width = module.widths.get('scan_in', 0)
    if width == 0 or 'scan_out' not in module.widths:
        fail('%s has no scan_in or scan_out port' % module.name)
    outputs = {netlist.find('scan_out[%d]' % bit): bit for bit in range(module.widths['scan_out'])}
    flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain = [name for name, (cell, _) in netlist.cells.items() if re.match(r'sg13g2_(df|dlh|dll)', cell)]
    found = {}
    problems = []
    used = set()
    for chain in chains:
        members = []
        parity = 0
        net = netlist.find('scan_in[%d]' % chain)
        blocks = []
        while True:
            stops = netlist.next_stops(net, outputs)
            ends = [stop for stop in stops if stop[0] == 'port']
            steps = [stop for stop in stops if stop[0] != 'port']
            if len(steps) > 1:
                problems.append('chain %d forks after %d flops into %s' % (
                    chain, len(members), ', '.join(stop[1] for stop in steps[:4])))
                break
            if not steps:
                if not ends:
                    problems.append('chain %d stops after %d flops at a net that reaches no scan input or scan_out' % (
                        chain, len(members)))
                elif ends[0][1] != chain:
                    problems.append('chain %d ends on scan_out[%d]' % (chain, ends[0][1]))
                else:
                    parity ^= ends[0][3]
                break
            kind, name, bit, step_parity = steps[0]
            parity ^= step_parity
            if kind == 'flop':
                if name in used:
                    problems.append('chain %d loops back to %s after %d flops' % (chain, name, len(members)))
                    break
                used.add(name)
                members.append(name)
                net = netlist.net(name, 'Q')
            else:
                cell = netlist.cells[name][0]
                inner = HARD[cell][bit]
                members.extend('%s/%s' % (name, member) for member in inner['members'])
                parity ^= inner['parity']
                blocks.append('%s chain %d' % (name, bit))
                net = netlist.net(name, 'scan_out', bit)
        found[chain] = {'length': len(members), 'parity': parity, 'members': members, 'blocks': blocks}
        log('%s chain %d: %d flops%s%s' % (level, chain, len(members),
                                            ', inverting' if parity else '',
                                            (' through ' + ', '.join(blocks)) if blocks else ''))
    orphans = sorted(flops - used)
    if orphans:
        problems.append('%d scan flops on no chain, first %s' % (len(orphans), ', '.join(orphans[:3])))
    if plain:
        problems.append('%d flops or latches without scan, first %s' % (len(plain), ', '.join(plain[:3])))
    return found, problems


def balance(found, groups, level):
    problems = []
    for clock, chains in groups.items():
        lengths = [found[chain]['length'] for chain in chains if chain in found]
        if len(lengths) < 2:
            continue
        spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
        log('%s %s chains %s: %d to %d flops, spread %.1f%%' % (
            level, clock, ','.join(str(chain) for chain in chains), min(lengths), max(lengths), 100 * spread))
        if spread > 0.10:
            problems.append('%s chains %s differ by %.1f%% (limit 10%%)' % (
                clock, ','.join(str(chain) for chain in chains), 100 * spread))
    return problems


def write_bench(module, found, path, extra):
    longest = max(chain['length'] for chain in found.values())
    cycles = longest + extra
    width = module.widths['scan_in']
    lines = ['// Scan shift bench, generated by scripts/scan_chains.py', '',
             '`timescale 1ns/10ps', '', 'module scan_shift_tb;', '',
             '  reg shift_clk = 1\'b0;',
             '  reg [%d:0] scan_in = 0;' % (width - 1),
             '  wire [%d:0] scan_out;' % (width - 1),
             '  reg [30:0] lfsr [0:%d];' % (width - 1),
             '  reg sent [0:%d][0:%d];' % (width - 1, cycles),
             '  integer cycle;', '  integer chain;', '  integer errors = 0;',
             '  integer length [0:%d];' % (width - 1),
             '  reg parity [0:%d];' % (width - 1),
             '  reg active [0:%d];' % (width - 1),
             '  integer hits [0:%d];' % (width - 1), '']
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ('scan_in', 'scan_out'):
            connections.append('.%s(%s)' % (port, port))
        elif direction == 'output':
            connections.append('.%s()' % port)
        elif port in ('clk', 'met_clk'):
            connections.append('.%s(shift_clk)' % port)
        elif port in ('rst_n', 'met_rst_n', 'test_mode', 'scan_en'):
            connections.append(".%s(1'b1)" % port)
        else:
            connections.append(".%s(%d'd0)" % (port, module.widths.get(port, 1)))
    lines.append('  %s dut (\n    %s\n  );' % (module.name, ',\n    '.join(connections)))
    lines += ['', '  always #25 shift_clk = !shift_clk;', '', '  initial begin']
    for chain in range(width):
        info = found.get(chain)
        lines.append('    length[%d] = %d; parity[%d] = 1\'b%d; active[%d] = 1\'b%d; hits[%d] = 0;' % (
            chain, info['length'] if info else 0, chain, info['parity'] if info else 0,
            chain, 1 if info else 0, chain))
        lines.append("    lfsr[%d] = 31'h%07x;" % (chain, (0x1234567 * (chain + 3)) & 0x7fffffff or 1))
    lines += [
        '    for (cycle = 0; cycle <= %d; cycle = cycle + 1) begin' % cycles,
        '      @(negedge shift_clk);',
        '      for (chain = 0; chain < %d; chain = chain + 1) begin' % width,
        '        if (active[chain] && cycle >= length[chain]) begin',
        '          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin',
        '            errors = errors + 1;',
        '            if (errors <= 10)',
        '              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,',
        '                       scan_out[chain], sent[chain][cycle - length[chain]] ^ parity[chain]);',
        '          end else begin',
        '            hits[chain] = hits[chain] + 1;',
        '          end',
        '        end',
        '        sent[chain][cycle] = lfsr[chain][0];',
        '        scan_in[chain] = lfsr[chain][0];',
        '        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};',
        '      end',
        '    end',
        '    for (chain = 0; chain < %d; chain = chain + 1)' % width,
        '      if (active[chain])',
        '        $display("scan_shift: chain %0d shifted %0d bits through %0d flops, %0d matched", chain,',
        '                 %d - length[chain] + 1, length[chain], hits[chain]);' % cycles,
        '    if (errors == 0)',
        '      $display("SHIFT PASS");',
        '    else',
        '      $display("SHIFT FAIL %0d mismatches", errors);',
        '    $finish;',
        '  end', '', 'endmodule', '']
    open(path, 'w').write('\n'.join(lines))
    log('bench %s shifts %d cycles' % (path, cycles))


def break_chain(path, output, modules, top, chain):
    # Swap the scan inputs of two flops of one chain, ten flops apart
    netlist = Netlist(modules[top])
    found, _ = trace(netlist, [chain], 'unbroken')
    members = found[chain]['members']
    if len(members) < 20:
        fail('chain %d too short to break' % chain)
    first, second = members[5], members[15]
    text = open(path).read()
    spans = []
    for name in (first, second):
        escaped = ('\\' + name + ' ') if re.search(r'[^\w]', name) else name + ' '
        start = text.find(' ' + escaped)
        end = text.find(';', start)
        match = re.search(r'\.SCD\(([^()]*)\)', text[start:end])
        if start < 0 or not match:
            fail('cannot find the scan input of %s' % name)
        spans.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    open(output, 'w').write(text)
    log('broken netlist %s: scan inputs of %s and %s swapped' % (output, first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', required=True, help='JSON: {clock: [chain, ...]} of the top')
    parser.add_argument('--block', help='netlist of a hardened block used by the top')
    parser.add_argument('--block-chains', help='JSON: {clock: [chain, ...]} of the block')
    parser.add_argument('--bench')
    parser.add_argument('--result')
    parser.add_argument('--break-into')
    parser.add_argument('--extra', type=int, default=200)
    args = parser.parse_args()

    modules = parse(args.netlist)
    if args.top not in modules:
        fail('no module %s in %s' % (args.top, args.netlist))
    if args.break_into:
        chain = min(chain for members in json.loads(args.chains).values() for chain in members)
        break_chain(args.netlist, args.break_into, modules, args.top, chain)
        return

    problems = []
    summary = {}
    if args.block:
        block_modules = parse(args.block)
        block_groups = json.loads(args.block_chains)
        for name, module in block_modules.items():
            block_chains = sorted(chain for chains in block_groups.values() for chain in chains)
            found, block_problems = trace(Netlist(module), block_chains, name)
            problems += ['%s: %s' % (name, problem) for problem in block_problems]
            problems += ['%s: %s' % (name, problem) for problem in balance(found, block_groups, name)]
            HARD[name] = [found.get(chain, {'members': [], 'parity': 0}) for chain in range(max(block_chains) + 1)]
            summary[name] = {chain: info['length'] for chain, info in found.items()}

    groups = json.loads(args.chains)
    chains = sorted(chain for members in groups.values() for chain in members)
    module = modules[args.top]
    found, top_problems = trace(Netlist(module), chains, args.top)
    problems += top_problems + balance(found, groups, args.top)
    summary[args.top] = {chain: info['length'] for chain, info in found.items()}
    for problem in problems:
        log('problem: ' + problem)
    if args.bench:
        write_bench(module, found, args.bench, args.extra)
    if args.result:
        json.dump({'lengths': summary, 'problems': problems}, open(args.result, 'w'), indent=1)
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
