#!/usr/bin/env python3
"""Power of a sign-off run's power/instances.tsv by group and cause, in mW."""
import re
import sys
from collections import defaultdict

MACRO_ADDED_MW = 5.0

GROUPS = [
    ('Macros, Liberty power', lambda inst, cell: cell.startswith('sky130_sram')),
    ('Macro port clock gates', lambda inst, cell: 'lclkp' in cell and re.search(r'(write|read)_gate', inst)),
    ('Clock gates, window-buffer entries', lambda inst, cell: 'lclkp' in cell and 'buffer/entry' in inst),
    ('Clock gates, others', lambda inst, cell: 'lclkp' in cell),
    ('Clock buffers and delay cells', lambda inst, cell: re.search(r'__(clkbuf|clkdlybuf|clkinv)', cell)
        and not re.search(r'(^|/)(place|hold|eco_|wire|load_slew|address_driver|read_buffer|input|output)\d|(^|/)(address_driver|read_buffer|eco_)', inst)),
    ('Clock tree dummy loads', lambda inst, cell: re.search(r'(^|/)clkload', inst)),
    ('Enable flops (sedfxtp), lanes', lambda inst, cell: 'sedfxtp' in cell and 'lane_unit' in inst),
    ('Enable flops (sedfxtp), others', lambda inst, cell: 'sedfxtp' in cell),
    ('Flops, window-buffer entries', lambda inst, cell: re.search(r'__sdf', cell) and 'buffer/entry' in inst),
    ('Flops with reset (sdfrtp)', lambda inst, cell: 'sdfrtp' in cell),
    ('Flops, others', lambda inst, cell: re.search(r'__(sdf|df|sedf|edf)', cell)),
    ('Buffers, placement repair', lambda inst, cell: re.search(r'(^|/)place\d', inst)),
    ('Buffers, macro address drivers', lambda inst, cell: re.search(r'(^|/)address_driver', inst)),
    ('Buffers, macro read pins', lambda inst, cell: re.search(r'(^|/)read_buffer', inst)),
    ('Buffers, ports', lambda inst, cell: re.search(r'^(input|output)\d', inst)),
    ('Buffers, hold repair', lambda inst, cell: re.search(r'(^|/)hold\d', inst)),
    ('Buffers, ECO', lambda inst, cell: re.search(r'(^|/)eco_', inst)),
    ('Buffers and inverters, others', lambda inst, cell: re.search(r'__(buf|inv|bufinv|dlygate|dlymetal|clkbuf|clkdlybuf)', cell)),
    ('Diodes, taps, fill', lambda inst, cell: re.search(r'__(diode|tapvpwrvgnd|fill|decap)', cell)),
    ('Other logic', lambda inst, cell: True),
]


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: power_groups.py build/signoff/NAME/power/instances.tsv')
    cells = defaultdict(int)
    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('power_groups: unexpected header %s' % header)
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('power_groups: line %d has %d fields' % (number, len(fields)))
            inst, cell = fields[0], fields[1]
            internal, switching, _, total = (float(value) * 1000 for value in fields[2:])
            for name, test in GROUPS:
                if test(inst, cell):
                    cells[name] += 1
                    power[name][0] += internal
                    power[name][1] += switching
                    power[name][2] += total
                    break
    macros = cells['Macros, Liberty power']
    print('%-40s %7s %9s %9s %9s' % ('Group', 'Cells', 'Internal', 'Switching', 'Total'))
    print('%-40s %7d %9s %9s %9.2f' % ('Macros, added by the specification', macros, '', '', macros * MACRO_ADDED_MW))
    grand = macros * MACRO_ADDED_MW
    for name, _ in GROUPS:
        if cells[name]:
            internal, switching, total = power[name]
            print('%-40s %7d %9.2f %9.2f %9.2f' % (name, cells[name], internal, switching, total))
            grand += total
    print('%-40s %7d %9s %9s %9.2f' % ('Total', sum(cells.values()), '', '', grand))


if __name__ == '__main__':
    main()
