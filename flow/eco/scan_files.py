"""Scan chain files of a metal-only change, from release 1.3's and the change list."""
import argparse
import re
import sys

FLOP = re.compile(r'^spare_.+_[0-9]+_(sdfrtp_1|sdfstp_1)$')


def used_spares(path):
    used = []
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] == 'use':
            if len(words) < 4:
                sys.exit(f'{path}:{number}: a use line needs a spare, a role and its pins')
            used.append(words[1])
        elif words[0] != 'move':
            sys.exit(f'{path}:{number}: unknown statement {words[0]!r}')
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--chains', required=True, help="release 1.3's chain summary")
    parser.add_argument('--order', required=True, help="release 1.3's order file")
    parser.add_argument('--changes', required=True, help='change list')
    parser.add_argument('--chain', type=int, required=True, help='chain that the new flops join')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--order-out', required=True)
    arguments = parser.parse_args()

    flops = [name for name in used_spares(arguments.changes) if FLOP.match(name)]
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

    chain = str(arguments.chain)
    members = [fields[2] for fields in order if fields[0] == chain]
    lengths = {fields[0]: int(fields[4]) for fields in summary}
    if chain not in lengths or not members:
        sys.exit(f'chain {chain} is missing from {arguments.chains} or {arguments.order}')
    if lengths[chain] != len(members):
        sys.exit(f'chain {chain}: length {lengths[chain]} in {arguments.chains}, '
                 f'{len(members)} flops in {arguments.order}')
    chained = {fields[2] for fields in order}
    for name in flops:
        if name in chained:
            sys.exit(f'{name} is already on a chain')

    # The new flops follow the chain's first flop in the order of the list,
    # because the scan input's delay cells are fitted to that flop.
    members = members[:1] + flops + members[1:]
    with open(arguments.chains_out, 'w') as output:
        for fields in summary:
            if fields[0] == chain:
                fields[4] = str(len(members))
            output.write(' '.join(fields) + '\n')
    with open(arguments.order_out, 'w') as output:
        for fields in order:
            if fields[0] == chain and fields[1] == '0':
                for position, name in enumerate(members):
                    output.write(f'{chain} {position} {name}\n')
            elif fields[0] != chain:
                output.write(' '.join(fields) + '\n')

    print(f'chain {chain}: {lengths[chain]} flops before the change, {len(members)} after '
          f'({", ".join(flops)} after {members[0]})')


if __name__ == '__main__':
    main()
