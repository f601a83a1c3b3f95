#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
BIT = re.compile(r'^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$')
TIE = re.compile(r'^spare_[A-Za-z0-9]+_[0-9]+_conb_1_(hi|lo)$')
SPARE = re.compile(r'^spare_[A-Za-z0-9]+_[0-9]+_([a-z0-9]+_[0-9]+)$')


class ChangeError(Exception):
    pass


def read_changes(path):
    uses = []
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            where = f'{path}:{number}'
            if words[0] == 'use':
                if len(words) < 4:
                    raise ChangeError(f'{where}: a use line needs a spare, a role and its pins')
                pins = {}
                for pair in words[3:]:
                    match = re.match(r'^([A-Za-z0-9_]+)=(\S+)$', pair)
                    if not match:
                        raise ChangeError(f"{where}: '{pair}' is no PIN=net pair")
                    if match.group(1) in pins:
                        raise ChangeError(f'{where}: pin {match.group(1)} listed twice')
                    pins[match.group(1)] = match.group(2)
                uses.append((where, words[1], words[2], pins))
            elif words[0] == 'move':
                match = re.match(r'^(.+)/([A-Za-z0-9_]+)$', words[1]) if len(words) == 3 else None
                if not match:
                    raise ChangeError(f"{where}: a move line is 'move <instance>/<pin> <net>'")
                moves.append((where, match.group(1), match.group(2), words[2]))
            else:
                raise ChangeError(f"{where}: unknown statement '{words[0]}'")
    if not uses:
        raise ChangeError(f'{path}: no spare is used')
    return uses, moves


def read_directions(paths):
    """Signal pin directions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            depth = 1
            end = cell.end()
            while depth:
                end = re.compile(r'[{}]').search(text, end).end()
                depth += 1 if text[end - 1] == '{' else -1
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', text[cell.end():end]):
                found = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                if found:
                    pins[pin.group(1)] = found.group(1)
            cells.setdefault(cell.group(1), pins)
    return cells


def split_statements(text):
    """Statements of the netlist, each with its closing semicolon."""
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == '\\':
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == '/' and text.startswith('//', position):
            position = text.index('\n', position)
            continue
        if character == '/' and text.startswith('/*', position):
            position = text.index('*/', position) + 2
            continue
        if character == ';':
            statements.append(text[start:position + 1])
            start = position + 1
        elif text.startswith('endmodule', position) and text[start:position].strip() == '':
            statements.append(text[start:position + len('endmodule')])
            position += len('endmodule')
            start = position
            continue
        position += 1
    statements.append(text[start:])
    return statements


TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S')


def tokens(statement):
    statement = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', statement, flags=re.S)
    return [token[1:] if token.startswith('\\') else token for token in TOKEN.findall(statement)]


def parse_instance(statement):
    """Cell, instance and pin connections of an instance statement, or None."""
    words = tokens(statement)
    if len(words) < 4 or words[2] != '(' or words[0] in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
        return None
    pins = {}
    index = 3
    while words[index] != ')':
        if words[index] == ',':
            index += 1
            continue
        if words[index] != '.':
            raise ChangeError(f'unreadable instance {words[1]}')
        pin = words[index + 1]
        index += 3
        depth = 0
        parts = []
        while depth or words[index] != ')':
            if words[index] == '(':
                depth += 1
            elif words[index] == ')':
                depth -= 1
            parts.append(words[index])
            index += 1
        index += 1
        pins[pin] = join_net(parts)
    return words[0], words[1], pins


def join_net(parts):
    """A net name from its tokens: name, name [ bit ], or a concatenation kept as text."""
    if len(parts) == 1:
        return parts[0]
    if len(parts) == 4 and parts[1] == '[' and parts[3] == ']':
        return f'{parts[0]}[{parts[2]}]'
    return ' '.join(parts)


def escape(name):
    if IDENTIFIER.match(name):
        return name
    return f'\\{name} '


def write_net(name, ports):
    match = BIT.match(name)
    if match and match.group(1) in ports:
        return name
    if name.startswith('{'):
        return name
    return escape(name)


def write_instance(cell, name, pins, ports):
    connections = ',\n    '.join(f'.{pin}({write_net(net, ports)})' for pin, net in pins.items())
    return f'\n {cell} {escape(name)} ({connections});'


def read_declarations(statements):
    ports = {}
    nets = set()
    for statement in statements:
        words = tokens(statement)
        if not words or words[0] not in ('input', 'output', 'inout', 'wire'):
            continue
        kind = words[0]
        index = 1
        bits = None
        if words[index] == '[':
            high, low = int(words[index + 1]), int(words[index + 3])
            bits = range(min(high, low), max(high, low) + 1)
            index += 5
        for word in words[index:]:
            if word in (',', ';'):
                continue
            if kind != 'wire':
                ports[word] = kind
            if bits is None:
                nets.add(word)
            else:
                nets.update(f'{word}[{bit}]' for bit in bits)
    return ports, nets


def apply(netlist_path, changes_path, liberty_paths, output_path, drop_ports):
    uses, moves = read_changes(changes_path) if changes_path else ([], [])
    directions = read_directions(liberty_paths)
    text = open(netlist_path).read()
    statements = split_statements(text)
    ports, nets = read_declarations(statements)

    instances = {}
    for index, statement in enumerate(statements):
        parsed = parse_instance(statement)
        if parsed:
            instances[parsed[1]] = (index, parsed[0], parsed[2])

    def direction(cell, pin):
        if cell not in directions or pin not in directions[cell]:
            raise ChangeError(f'no pin {pin} on cell {cell} in the libraries')
        return directions[cell][pin]

    def check_net(where, net):
        if net.startswith('eco_'):
            if net in nets:
                raise ChangeError(f'{where}: new net {net} exists in the netlist')
            return
        if net not in nets:
            raise ChangeError(f'{where}: no net {net} in the netlist')

    # SPARES
    new_drivers = {}
    edited = {}
    for where, spare, role, pins in uses:
        match = SPARE.match(spare)
        if not match or match.group(1) == 'conb_1':
            raise ChangeError(f'{where}: {spare} is not a logic or register spare')
        if spare not in instances:
            raise ChangeError(f'{where}: no spare {spare} in the netlist')
        if spare in edited:
            raise ChangeError(f'{where}: {spare} is used twice')
        index, cell, old_pins = instances[spare]
        if cell != f'sky130_fd_sc_hd__{match.group(1)}':
            raise ChangeError(f'{where}: {spare} is a {cell}')
        signal_pins = sorted(pin for pin, kind in directions[cell].items() if kind in ('input', 'output'))
        if sorted(pins) != signal_pins:
            raise ChangeError(f'{where}: {spare} lists pins {sorted(pins)}, its cell has {signal_pins}')
        for pin, net in old_pins.items():
            if direction(cell, pin) == 'output':
                raise ChangeError(f'{where}: {spare}/{pin} already drives {net}')
            if not TIE.match(net):
                raise ChangeError(f'{where}: {spare}/{pin} is on {net}, not on a tie')
        new_pins = {}
        for pin, net in pins.items():
            check_net(where, net)
            if direction(cell, pin) == 'output':
                new_drivers.setdefault(net, []).append(f'{spare}/{pin}')
            new_pins[pin] = net
        edited[spare] = (index, cell, new_pins)

    # MOVED PINS
    for where, name, pin, net in moves:
        if name not in instances:
            raise ChangeError(f'{where}: no instance {name} in the netlist')
        if SPARE.match(name):
            raise ChangeError(f'{where}: {name} is a spare, which takes a use line')
        index, cell, old_pins = edited.get(name, instances[name])
        if pin not in old_pins:
            raise ChangeError(f'{where}: {name}/{pin} is on no net')
        if direction(cell, pin) != 'input':
            raise ChangeError(f'{where}: {name}/{pin} is not an input')
        if name in edited and edited[name][2][pin] != instances[name][2][pin]:
            raise ChangeError(f'{where}: {name}/{pin} is moved twice')
        check_net(where, net)
        new_pins = dict(old_pins)
        new_pins[pin] = net
        edited[name] = (index, cell, new_pins)

    # DRIVERS
    for net, found in new_drivers.items():
        if net.startswith('eco_'):
            if len(found) != 1:
                raise ChangeError(f'new net {net} has {len(found)} drivers: {found}')
        else:
            raise ChangeError(f'existing net {net} would get a second driver: {found}')
    read = {net for _, _, pins in edited.values() for net in pins.values()}
    for net in read:
        if net.startswith('eco_') and net not in new_drivers:
            raise ChangeError(f'new net {net} has no driver')

    # REWRITE
    for name, (index, cell, pins) in edited.items():
        statements[index] = write_instance(cell, name, pins, ports)
    new_nets = sorted(new_drivers)
    header = next(i for i, s in enumerate(statements) if tokens(s)[:1] == ['module'])

    # DROPPED PORTS
    # A dropped output stays in the netlist as a plain net, so that its
    # drivers keep their loads.
    for port in drop_ports:
        if port not in ports or ports[port] != 'output':
            raise ChangeError(f'no output port {port} to drop')
        words = statements[header]
        statements[header] = re.sub(r',\s*' + re.escape(port) + r'\b(?=\s*[,)])', '', words)
        statements[header] = re.sub(r'\(\s*' + re.escape(port) + r'\s*,\s*', '(', statements[header])
    for index, statement in enumerate(statements):
        words = tokens(statement)
        if words[:1] == ['output'] and any(port in words for port in drop_ports):
            statements[index] = re.sub(r'\boutput\b', 'wire', statement, count=1)

    declarations = ''.join(f'\n wire {net};' for net in new_nets)
    statements[header] = statements[header] + declarations

    with open(output_path, 'w') as handle:
        handle.write(f'// Generated by flow/eco/apply_changes.py from {netlist_path}'
                     f'{" and " + changes_path if changes_path else ""}.\n')
        handle.write(''.join(statements))
    return len(uses), len(moves), len(new_nets)


def main():
    parser = argparse.ArgumentParser(description='Applies a metal-only change list to a flat netlist.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--changes', help='change list; without it the netlist is only copied')
    parser.add_argument('--liberty', action='append', required=True, help='cell library, repeated')
    parser.add_argument('--drop-port', action='append', default=[], help='output port made an internal net')
    arguments = parser.parse_args()
    try:
        used, moved, created = apply(arguments.netlist, arguments.changes, arguments.liberty,
                                     arguments.output, arguments.drop_port)
    except ChangeError as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1
    print(f'{arguments.output}: {used} spares used, {moved} pins moved, {created} new nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
