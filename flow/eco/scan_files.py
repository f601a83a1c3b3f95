"""Scan chain files of a metal-only change, from those of its start and the change list."""
import argparse
import re
import sys

FLOP = re.compile(r'^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$')


def read_changes(path):
    """Pins of every used spare, and the moved pins as (instance, pin, net)."""
    uses = {}
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] == 'use':
            if len(words) < 4:
                sys.exit(f'{path}:{number}: a use line needs a spare, a role and its pins')
            uses[words[1]] = dict(pair.split('=', 1) for pair in words[3:])
        elif words[0] == 'move':
            match = re.match(r'^(.+)/([A-Za-z0-9_]+)$', words[1]) if len(words) == 3 else None
            if not match:
                sys.exit(f"{path}:{number}: a move line is 'move <instance>/<pin> <net>'")
            moves.append((match.group(1), match.group(2), words[2]))
        else:
            sys.exit(f'{path}:{number}: unknown statement {words[0]!r}')
    return uses, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--chains', required=True, help="the start's chain summary")
    parser.add_argument('--order', required=True, help="the start's order file")
    parser.add_argument('--changes', required=True, help='change list')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--order-out', required=True)
    arguments = parser.parse_args()

    uses, moves = read_changes(arguments.changes)
    flops = [name for name in uses if FLOP.match(name)]
    if not flops:
        sys.exit(f'{arguments.changes}: no spare flop is used')

    summary = [line.split() for line in open(arguments.chains) if line.strip()]
    order = [line.split() for line in open(arguments.order) if line.strip()]
    for fields in summary:
        if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit():
            sys.exit(f'{arguments.chains}: unreadable line {" ".join(fields)!r}')
    for fields in order:
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f'{arguments.order}: unreadable line {" ".join(fields)!r}')

    chains = {}
    for fields in order:
        chains.setdefault(fields[0], []).append(fields[2])
    lengths = {fields[0]: int(fields[4]) for fields in summary}
    for chain, members in chains.items():
        if lengths.get(chain) != len(members):
            sys.exit(f'chain {chain}: length {lengths.get(chain)} in {arguments.chains}, '
                     f'{len(members)} flops in {arguments.order}')
    chained = {name: chain for chain, members in chains.items() for name in members}
    for name in flops:
        if name in chained:
            sys.exit(f'{name} is already on a chain')

    # A new flop goes just before the flop whose scan input the list moves
    # onto its Q, or before the used spare flop whose SCD the list puts there.
    # The list writes plain brackets, the order file escapes them.
    follower = {}
    for instance, pin, net in moves:
        if pin == 'SCD':
            follower.setdefault(net, []).append(instance.replace('\\', ''))
    for name in flops:
        if 'SCD' in uses[name]:
            follower.setdefault(uses[name]['SCD'], []).append(name)
    plain = {name.replace('\\', ''): name for name in chained}
    placed = {}
    pending = list(flops)
    while pending:
        progress = False
        for name in list(pending):
            output = uses[name].get('Q')
            next_flops = follower.get(output, []) if output else []
            if len(next_flops) != 1:
                sys.exit(f'{name}: its Q ({output}) reaches {len(next_flops)} scan inputs in the list, one expected')
            next_flop = next_flops[0]
            target = placed.get(next_flop) or (plain.get(next_flop) and chained[plain[next_flop]])
            if not target:
                if next_flop in pending:
                    continue
                sys.exit(f'{name}: {next_flop}, whose scan input takes its Q, is on no chain')
            members = chains[target]
            position = members.index(next_flop if next_flop in placed else plain[next_flop])
            if position == 0:
                sys.exit(f'{name} would head chain {target}, whose scan input is fitted to its first flop')
            members.insert(position, name)
            placed[name] = target
            pending.remove(name)
            progress = True
        if not progress:
            sys.exit(f'spare flops {", ".join(pending)} form a loop of scan links')

    with open(arguments.chains_out, 'w') as output:
        for fields in summary:
            fields[4] = str(len(chains[fields[0]]))
            output.write(' '.join(fields) + '\n')
    with open(arguments.order_out, 'w') as output:
        for chain, members in chains.items():
            for position, name in enumerate(members):
                output.write(f'{chain} {position} {name}\n')

    for chain in sorted({placed[name] for name in flops}, key=int):
        added = [name for name in flops if placed[name] == chain]
        print(f'chain {chain}: {lengths[chain]} flops before the change, {len(chains[chain])} after '
              f'({", ".join(added)})')


if __name__ == '__main__':
    main()
