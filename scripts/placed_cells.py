#!/usr/bin/env python3
"""Split the placed instances of a DEF by origin against the synthesized netlist."""
import re
import sys
from collections import Counter

def function(master):
    kind = re.sub(r'x[0-9p]+[a-z]*_ASAP7_75t_(L|R|SL)$', '', master)
    return 'INV' if kind == 'CKINVDC' else kind

def drive(master):
    return re.search(r'x[0-9p]+[a-z]*_', master).group(0)

def threshold(master):
    return master.rsplit('_', 1)[1]

def netlist_cells(path):
    text = open(path).read()
    return {name.lstrip('\\'): master
            for master, name in re.findall(r'^  (\S+) (\\\S+|\S+) +\($', text, re.M)}

def def_cells(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside and line.lstrip().startswith('- '):
            fields = line.split()
            cells[fields[1].replace('\\', '')] = fields[2]
    return cells

# name patterns of the cells that the layout stages add
added_kinds = [
    ('tap and end cells',      r'(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+',              r'TAPCELL'),
    ('hold buffers',           r'hold\d+',                                         r'BUF'),
    ('repair buffers',         r'(rebuffer|load_slew)\d+',                         r'(BUF|INV)'),
    ('repair logic',           r'remap\d+',                                       r'(?!DFF|SDF|ICG|TIE)'),
    ('clock tree',             r'clkbuf_(leaf_)?\d+_\w+|sram_clock_\w+|register_clock_delay\d+|useful_skew\d+', r'BUF'),
    ('port buffers',           r'(input|output)\d+|(test_mode|rst_n|apb_rst_n)_buffer\d*', r'BUF'),
    ('tie cells',              r'.+_\d+',                                          r'TIE(HI|LO)'),
]

synthesized = netlist_cells(sys.argv[1])
placed = def_cells(sys.argv[2])

counts = Counter()
unknown = []
for name, master in placed.items():
    if re.match(r'(FILLER|DECAP)', master):
        if not name.startswith('FILLER_'):
            unknown.append((name, master))
        counts['fill'] += 1
        continue
    if name in synthesized:
        before = synthesized[name]
        if before == master:
            counts['synthesized, unchanged'] += 1
        elif function(before) == 'DFFHQN' and function(master) == 'SDFH' and drive(before) == drive(master):
            counts['synthesized, scan swap'] += 1
        elif function(before) == function(master) and drive(before) == drive(master):
            counts['synthesized, Vt swap'] += 1
        elif function(before) == function(master):
            counts['synthesized, resized'] += 1
        else:
            unknown.append((name, f'{before} -> {master}'))
        continue
    for kind, name_pattern, master_pattern in added_kinds:
        if re.fullmatch(name_pattern, name) and re.match(master_pattern, function(master)):
            counts[kind] += 1
            break
    else:
        unknown.append((name, master))

removed = Counter(function(master) for name, master in synthesized.items() if name not in placed)

for kind in ['synthesized, unchanged', 'synthesized, Vt swap', 'synthesized, resized', 'synthesized, scan swap'] + \
            [kind for kind, _, _ in added_kinds] + ['fill']:
    print(f'{kind:26s} {counts[kind]:8d}')
kept = sum(counts[k] for k in counts if k.startswith('synthesized'))
cells = sum(counts.values()) - counts['fill'] - counts['tap and end cells']
print(f'{"synthesized, removed":26s} {sum(removed.values()):8d}  ' +
      ' '.join(f'{kind}:{n}' for kind, n in removed.most_common(8)))
print(f'{"synthesized":26s} {len(synthesized):8d} = {kept} kept + {sum(removed.values())} removed')
print(f'{"placed, fill and taps aside":26s} {cells:8d}')
print(f'{"placed, all":26s} {len(placed):8d}')
if unknown:
    for name, master in unknown[:20]:
        print(f'unclassified: {name} {master}')
    sys.exit(f'{len(unknown)} instances unclassified')
