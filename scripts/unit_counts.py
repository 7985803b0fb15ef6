#!/usr/bin/env python3
"""Cells, registers, clock gates and SRAMs of each unit, from a netlist that keeps the hierarchy."""
import re, sys, collections
text = open(sys.argv[1]).read()
modules = {}
for m in re.finditer(r'^module (\S+?)\((.*?)^endmodule', text, re.S | re.M):
    name, body = m.group(1), m.group(2)
    insts = re.findall(r'^  (\S+) (\\\S+|\S+) +\($', body, re.M)
    modules[name] = insts
def count(mod, memo={}):
    if mod in memo: return memo[mod]
    c = collections.Counter()
    for master, inst in modules[mod]:
        if master in modules:
            c += count(master)
        else:
            c['cells'] += 1
            if re.match(r'(DFF|SDF|DHL|DLL)', master): c['registers'] += 1
            if master.startswith('ICG'): c['icg'] += 1
            if master.startswith('fakeram'): c['sram'] += 1
    memo[mod] = c
    return c
top = sys.argv[2] if len(sys.argv) > 2 else 'pnt'
total = count(top)
own = collections.Counter()
rows = []
for master, inst in modules[top]:
    if master in modules:
        rows.append((inst.lstrip('\\'), master, count(master)))
    else:
        own['cells'] += 1
        if re.match(r'(DFF|SDF|DHL|DLL)', master): own['registers'] += 1
for inst, master, c in sorted(rows):
    print(f"{inst:20s} {master:22s} {c['cells']:8d} {c['registers']:7d} {c['icg']:6d} {c['sram']:4d}")
print(f"{'top glue':20s} {'':22s} {own['cells']:8d} {own['registers']:7d}")
print(f"{'total':20s} {'':22s} {total['cells']:8d} {total['registers']:7d} {total['icg']:6d} {total['sram']:4d}")
