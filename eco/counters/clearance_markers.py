import re
import sys

folder = sys.argv[1]
report = sys.argv[2] if len(sys.argv) > 2 else folder + '/clearance_drc.rpt'
width = {'INVx1': 0.162, 'BUFx2': 0.27, 'NAND2x1': 0.324, 'NOR2x1': 0.324, 'AND2x2': 0.27, 'XOR2x1': 0.54,
         'XNOR2x1': 0.54, 'AO21x1': 0.27, 'OAI21x1': 0.27, 'AOI22x1': 0.432, 'OA211x2': 0.378,
         'TIEHIx1': 0.162, 'TIELOx1': 0.162, 'AO222x2': 0.648}

probes = []
for line in open(folder + '/probes.txt'):
    match = re.match(r'(\S+) (\S+) (\S+) (\S+) (\d) (\{[^}]*\}|\S+) \{([\d.]+) ([\d.]+)\}', line)
    probes.append(match.groups())

# markers within 0.1 um of a probe cell, in its row
text = open(report).read()
markers = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n.*?bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - '
                     r'\(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)', text, re.S)
print(f'{len(markers)} markers in the window')
hits = {}
for kind, sources, x0, y0, x1, y1, layer in markers:
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    for name, master, orient, side, distance, other, x, y in probes:
        x, y = float(x), float(y)
        cell_width = width[master.split('_')[0]]
        if x1 >= x - 0.1 and x0 <= x + cell_width + 0.1 and y1 >= y and y0 <= y + 0.27:
            hits.setdefault(name, []).append(f'{kind} {sources.strip()} ({x0}, {y0}) - ({x1}, {y1}) {layer}')

table = {}
for name, master, orient, side, distance, other, x, y in probes:
    key = (side, int(distance))
    total, bad = table.get(key, (0, 0))
    table[key] = (total + 1, bad + (name in hits))
    if name in hits:
        print(name, master, orient, side, distance, len(hits[name]), '|', '; '.join(hits[name][:2]))
for key in sorted(table):
    print(f'side {key[0]:5s} distance {key[1]} sites: {table[key][1]} of {table[key][0]} probe cells with markers')
