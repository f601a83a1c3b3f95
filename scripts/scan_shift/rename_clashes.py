import re
import sys

# A net that carries the name of a cell instance in the same module is not
# legal Verilog, and Verilator refuses it. The copy gives such nets a suffix.
source, target = sys.argv[1:3]
text = open(source).read()

instance_pattern = re.compile(r'^\s*(sky130_\w+|column_module)\s+([A-Za-z_]\w*)\s*\(', re.M)
wire_pattern = re.compile(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;', re.M)

instances = {match.group(2) for match in instance_pattern.finditer(text)}
clashes = sorted(instances & {match.group(1) for match in wire_pattern.finditer(text)})

if clashes:
    names = re.compile(r'(?<![\w\\$])(' + '|'.join(map(re.escape, clashes)) + r')(?![\w$])')
    lines = []
    for line in text.split('\n'):
        header = instance_pattern.match(line)
        if header:
            start = header.end()
            line = line[:start] + names.sub(r'\1_net', line[start:])
        else:
            line = names.sub(r'\1_net', line)
        lines.append(line)
    text = '\n'.join(lines)

open(target, 'w').write(text)
print(f'{len(clashes)} nets renamed')
