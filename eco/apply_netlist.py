#!/usr/bin/env python3
"""Apply the ECO's logic list to a flat netlist in Verilog, with new cells in place of spares.

Used to prove the list against the patched RTL before it is mapped onto the layout's spare cells.
"""
import argparse
import re
import sys

KINDS = {
    'INV': 'INVx1_ASAP7_75t_L', 'BUF': 'BUFx2_ASAP7_75t_L', 'AND2': 'AND2x2_ASAP7_75t_L',
    'OR2': 'OR2x2_ASAP7_75t_L', 'NAND2': 'NAND2x1_ASAP7_75t_L', 'NOR2': 'NOR2x1_ASAP7_75t_L',
    'NOR3': 'NOR3x1_ASAP7_75t_L', 'AND3': 'AND3x1_ASAP7_75t_L', 'AND4': 'AND4x1_ASAP7_75t_L',
    'OR4': 'OR4x1_ASAP7_75t_L', 'AO21': 'AO21x1_ASAP7_75t_L', 'AO22': 'AO22x1_ASAP7_75t_L',
    'AOI22': 'AOI22x1_ASAP7_75t_L', 'XOR2': 'XOR2x2_ASAP7_75t_L',
}
INSTANCE = re.compile(r'^(\s*)([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def read_list(path):
    nets, connects = [], []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'connect':
            if len(words) != 4:
                sys.exit(f'{path}:{number}: connect needs an instance, a pin and a source')
            connects.append((words[1], words[2], words[3]))
        elif words[0] == 'loads':
            if len(words) != 3:
                sys.exit(f'{path}:{number}: loads needs a register and a source')
            connects.append((words[1], '*', words[2]))
        elif len(words) >= 3 and words[1] == '=':
            kind = words[2]
            if kind == 'FLOP':
                clock, register, pins = words[3], words[4], words[5:]
            else:
                if kind not in KINDS:
                    sys.exit(f'{path}:{number}: unknown kind {kind}')
                clock, register, pins = None, None, words[3:]
            pin_map = {}
            for item in pins:
                pin, _, source = item.partition('=')
                if not source:
                    sys.exit(f'{path}:{number}: pin without a source: {item}')
                pin_map[pin] = source
            nets.append((words[0], kind, clock, register, pin_map))
        else:
            sys.exit(f'{path}:{number}: line not understood: {line}')
    return nets, connects


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('eco_list')
    parser.add_argument('output')
    parser.add_argument('--names-from', help='netlist whose register names the new flops take')
    args = parser.parse_args()
    text = open(args.netlist).read()
    nets, connects = read_list(args.eco_list)

    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).lstrip('\\').strip()
        cells[name] = (match.group(2), dict(PIN.findall(match.group(4))), match.span(4))

    register_names = {}
    if args.names_from:
        for match in INSTANCE.finditer(open(args.names_from).read()):
            name = match.group(3).lstrip('\\').strip()
            register_names.setdefault(name.split('$')[0], name)
    new_names = {net: 'eco_' + re.sub(r'\W', '_', net).strip('_') for net, *_ in nets}

    def source(value):
        if value in new_names:
            return new_names[value]
        prefix, _, name = value.partition(':')
        if prefix == 'n':
            if not re.search(r'\b' + re.escape(name) + r'\b', text):
                sys.exit(f'net {name} is not in the netlist')
            return name
        if prefix in ('q', 'd'):
            if name not in cells:
                sys.exit(f'register {name} is not in the netlist')
            pin = 'QN' if prefix == 'q' else 'D'
            if pin not in cells[name][1]:
                sys.exit(f'register {name} has no pin {pin}')
            return cells[name][1][pin].strip()
        sys.exit(f'source {value} not understood')

    # every functional load of a register's output, for a loads line
    outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN'}
    expanded = []
    for instance, pin, value in connects:
        if pin != '*':
            expanded.append((instance, pin, value))
            continue
        if instance not in cells:
            sys.exit(f'register {instance} is not in the netlist')
        net = cells[instance][1]['QN'].strip()
        moved = [(name, load_pin) for name, (kind, pins, span) in cells.items()
                 for load_pin, load_net in pins.items()
                 if load_net.strip() == net and load_pin not in outputs and load_pin != 'SI']
        if not moved or re.search(r'assign\s+\S+\s*=\s*' + re.escape(net) + r'\s*;', text):
            sys.exit(f'loads of {instance}: none, or a port reads the register')
        expanded += [(name, load_pin, value) for name, load_pin in moved]
    connects = expanded

    # rewire load pins, from the end of the text so that spans stay valid
    for instance, pin, value in connects:
        if instance not in cells:
            sys.exit(f'instance {instance} is not in the netlist')
        if pin not in cells[instance][1]:
            sys.exit(f'instance {instance} has no pin {pin}')
    merged = {}
    for instance, pin, value in connects:
        span = cells[instance][2]
        body = merged.get(span, text[span[0]:span[1]])
        merged[span] = re.sub(r'\.' + pin + r'\s*\(\s*[^()]*?\s*\)', f'.{pin}({source(value)})', body)
    for (start, end), body in sorted(merged.items(), reverse=True):
        text = text[:start] + body + text[end:]

    # new nets ahead of the first declaration, new cells before the end of the module
    first_wire = re.search(r'^\s*wire\b', text, re.M).start()
    text = text[:first_wire] + ''.join(f'  wire {name};\n' for name in new_names.values()) + text[first_wire:]
    lines = []
    for number, (net, kind, clock, register, pins) in enumerate(nets):
        connections = [f'.{pin}({source(value)})' for pin, value in pins.items()]
        if kind == 'FLOP':
            instance = verilog_name(register_names.get(register, register + '$_DFF_P_'))
            connections += [f'.CLK({clock})', f'.QN({new_names[net]})']
            lines.append(f'  DFFHQNx1_ASAP7_75t_L {instance} ({", ".join(connections)});')
        else:
            connections.append(f'.Y({new_names[net]})')
            lines.append(f'  {KINDS[kind]} eco_cell_{number} ({", ".join(connections)});')
    end = text.rindex('endmodule')
    text = text[:end] + '\n'.join(lines) + '\n' + text[end:]
    open(args.output, 'w').write(text)
    print(f'{len(nets)} cells added, {len(connects)} pins rewired')


if __name__ == '__main__':
    main()
