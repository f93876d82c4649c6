#!/usr/bin/env python3
"""Fan-in cones of the changed registers and outputs in the resynthesised netlist.

usage: ECO_CHANGE=CHANGE.tcl cones.py NETLIST OUTPUT.tcl REPORT.txt

Writes a Tcl file that eco/netlist.tcl sources: the cells to copy, the nets that
start the cones (register outputs and input ports) and the pins that the cones end
on. Cones stop at flops, ports, macros and tie cells. The registers and outputs come
from the change description, a Tcl file of set statements that tclsh reads.
"""

import os
import re
import subprocess
import sys

FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
MACRO = re.compile(r'^fakeregfile')
TIE = re.compile(r'^TIE(HI|LO)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def parse(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'cones: no module in {path}')
    body = module.group(3)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit(f'cones: {path} has assign statements, which this reader does not follow')
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in [n.strip() for n in names.split(',')]:
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == 'input' else outputs).update(bits)
    cells = {}
    for master, name, pins in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*([^)]*?)\s*\)', pins):
            connections[pin] = unescape(net)
        cells[unescape(name)] = (master, connections)
    return inputs, outputs, cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_change():
    if 'ECO_CHANGE' not in os.environ:
        sys.exit('cones: ECO_CHANGE names no change description')
    path = os.environ['ECO_CHANGE']
    script = (
        'source $env(ECO_CHANGE)\n'
        'foreach name [dict keys $change_new_flops] { puts "new $name" }\n'
        'foreach name $change_registers { puts "register $name" }\n'
        'foreach name $change_outputs { puts "output $name" }\n')
    result = subprocess.run(['tclsh'], input=script, text=True, capture_output=True)
    if result.returncode:
        sys.exit(f'cones: {path}: {result.stderr.strip()}')
    change = {'new': [], 'register': [], 'output': []}
    for line in result.stdout.splitlines():
        kind, name = line.split(' ', 1)
        change[kind].append(name)
    return change


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, output, report = sys.argv[1:]
    change = read_change()
    new_flops = change['new']
    registers = new_flops + [r for r in change['register'] if r not in new_flops]
    inputs, outputs, cells = parse(netlist)

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    flops = {}
    for name, (master, connections) in cells.items():
        if FLOP.match(master):
            register = name.split('$')[0]
            flops[register] = name

    # end points
    targets = []
    for register in registers:
        if register not in flops:
            sys.exit(f'cones: register {register} not found in {netlist}')
        name = flops[register]
        targets.append(('register', name, 'D', cells[name][1]['D']))
    for port in change['output']:
        if port not in outputs:
            sys.exit(f'cones: output {port} not found in {netlist}')
        targets.append(('port', port, '', port))

    # walk back to flops, ports, macros and ties
    copied = []
    sources = {}
    seen = set()
    pending = [net for _, _, _, net in targets]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            sources[net] = ('port', net, '')
            continue
        if net not in drivers:
            sys.exit(f'cones: net {net} has no driver')
        name, pin = drivers[net]
        master, connections = cells[name]
        if FLOP.match(master) or MACRO.match(master):
            sources[net] = ('register', name, pin)
            continue
        if TIE.match(master):
            sources[net] = ('constant', master, pin)
            continue
        copied.append(name)
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                pending.append(input_net)

    copied.sort()
    new_registers = [flops[r] for r in new_flops]

    def tcl(text):
        return '{' + text + '}'

    with open(output, 'w') as handle:
        handle.write('# generated by eco/cones.py from %s; do not edit\n' % netlist)
        handle.write('set eco_new_registers [list %s]\n' % ' '.join(
            tcl(name) + ' ' + tcl(cells[name][0]) for name in new_registers))
        handle.write('set eco_cells [list \\\n')
        for name in copied:
            master, connections = cells[name]
            pins = ' '.join(f'{pin} {tcl(net)}' for pin, net in sorted(connections.items()))
            handle.write(f'    [list {tcl(name)} {master} [list {pins}]] \\\n')
        handle.write(']\n')
        handle.write('set eco_sources [list \\\n')
        for net, (kind, reference, pin) in sorted(sources.items()):
            handle.write(f'    [list {tcl(net)} {kind} {tcl(reference)} {tcl(pin)}] \\\n')
        handle.write(']\n')
        handle.write('set eco_targets [list \\\n')
        for kind, reference, pin, net in targets:
            handle.write(f'    [list {kind} {tcl(reference)} {tcl(pin)} {tcl(net)}] \\\n')
        handle.write(']\n')

    with open(report, 'w') as handle:
        handle.write(f'cones of {len(registers)} registers and {len(change["output"])} outputs in {netlist}\n')
        handle.write(f'cells copied {len(copied)}\n')
        masters = {}
        for name in copied:
            masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
        for master, count in sorted(masters.items()):
            handle.write(f'  {master} {count}\n')
        handle.write(f'cone inputs {len(sources)}\n')
        for net, (kind, reference, pin) in sorted(sources.items()):
            handle.write(f'  {kind} {reference} {pin}\n')
        handle.write(f'new registers {len(new_registers)}\n')
    print(open(report).read(), end='')


if __name__ == '__main__':
    main()
