#!/usr/bin/env python3
"""Ring register map for the hand-off: offsets from the ring node's RTL, access and fields from the
interface specification's register table. Fails when the two disagree on the registers."""
import csv
import re
import sys

rtl_path, spec_path, out_path = sys.argv[1:4]
stages = 2

rtl = open(rtl_path).read()
offsets = {name: int(value, 16) for name, value in
           re.findall(r"localparam logic \[7:0\] (\w+) = 8'h([0-9a-fA-F]+);", rtl)}
stride = offsets.pop('STAGE_STRIDE')
per_stage = [name for name, offset in offsets.items() if offset >= stride]

text = open(spec_path).read()
section = text[text.index('Registers\n~~~~~~~~~'):]
rows = re.findall(r'   \* - (0x[0-9A-F]+(?: \+ 0x[0-9A-F]+·n)?)\n     - (\w+)\n     - ([^\n]+)\n'
                  r'     - (.*?)(?=\n   \* - |\n\n)', section, re.S)
spec = {name: (access.strip(), ' '.join(fields.split())) for offset, name, access, fields in rows}

missing = sorted(set(offsets) - set(spec))
extra = sorted(set(spec) - set(offsets))
if missing or extra or not rows:
    sys.exit(f'register map: in the RTL and not the specification {missing}, '
             f'in the specification and not the RTL {extra}, {len(rows)} table rows read')

with open(out_path, 'w', newline='') as out:
    table = csv.writer(out)
    table.writerow(['offset', 'register', 'access', 'fields'])
    entries = []
    for name, offset in offsets.items():
        if name in per_stage:
            for n in range(stages):
                entries.append((offset + n * stride, f'{name}{n}', *spec[name]))
        else:
            entries.append((offset, name, *spec[name]))
    for offset, name, access, fields in sorted(entries):
        table.writerow([f'0x{offset:02X}', name, access, fields])
print(f'register map: {len(entries)} registers written to {out_path}')
