#!/usr/bin/env python3
"""Registers that an ECO carries: those of the new synthesis that the old one lacks, and the
existing ones whose logic the patch changes, named by pattern in the ECO's register list."""
import fnmatch
import re
import sys

REGISTER = re.compile(r'^\s+((?:DFF|SDF|DHL|DLL)\w+)\s+(\S+)\s+\(', re.M)


def registers(path):
    names = {}
    for match in REGISTER.finditer(open(path).read()):
        names[match.group(2).lstrip('\\')] = match.group(1)
    return names


def main():
    old_netlist, new_netlist, pattern_file, out_file = sys.argv[1:5]
    old = registers(old_netlist)
    new = registers(new_netlist)
    patterns = []
    for line in open(pattern_file):
        line = line.split('#')[0].strip()
        if line:
            patterns.append(line)

    lost = sorted(set(old) - set(new))
    if lost:
        sys.exit(f'eco targets: {len(lost)} registers of the old netlist are missing, such as {lost[0]}')
    added = sorted(set(new) - set(old))
    changed = []
    for pattern in patterns:
        matched = [name for name in old if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            sys.exit(f'eco targets: pattern {pattern} matches no register')
        changed.extend(matched)
    changed = sorted(set(changed))

    with open(out_file, 'w') as out:
        for name in added:
            out.write(f'new {name}\n')
        for name in changed:
            out.write(f'changed {name}\n')
    print(f'eco targets: {len(added)} new and {len(changed)} changed registers')


if __name__ == '__main__':
    main()
