#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to sign-off's extraction.

Reads the routed length by layer of every net (scripts/rc_lengths.py) and sign-off's
SPEF of the same database, and fits, by least squares over the nets of each kind
(signal, clock), the capacitance per um of Metal2 to Metal5 and the resistance per um
and per via. Prints the figures and the table for flow/common/rc_signoff.tcl.

usage: rc_fit.py LENGTHS.csv SIGNOFF.spef
"""
import csv
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
UNITS = {'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}


def read_spef(path):
    names, cap, res = {}, {}, {}
    cap_unit = res_unit = None
    net = section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                cap[net] = float(fields[2]) * cap_unit
                res[net] = 0.0
                section = None
            elif in_map and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*'):
                section = None
            elif section == 'res' and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not cap:
        sys.exit('rc_fit: %s has no units or no net' % path)
    return cap, res


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cap, res = read_spef(sys.argv[2])
    rows = {'SIGNAL': [], 'CLOCK': []}
    missing = 0
    with open(sys.argv[1]) as lengths:
        for row in csv.DictReader(lengths):
            name = row['net'].replace('\\', '')
            if name not in cap:
                missing += 1
                continue
            rows[row['kind']].append([float(row[layer]) for layer in LAYERS]
                                     + [float(row['vias']), cap[name], res[name]])
    if missing:
        sys.exit('rc_fit: %d routed nets are not in the SPEF' % missing)
    table = {}
    for kind, data in rows.items():
        if len(data) < 50:
            sys.exit('rc_fit: only %d %s nets' % (len(data), kind))
        data = np.array(data)
        length, vias, capacitance, resistance = data[:, :4], data[:, 4], data[:, 5], data[:, 6]
        c_fit = np.linalg.lstsq(length, capacitance, rcond=None)[0]
        r_fit = np.linalg.lstsq(np.column_stack([length, vias]), resistance, rcond=None)[0]
        total = length.sum()
        print('rc_fit: %s, %d nets, %.0f um routed: fF/um %s; ohm/um %s, ohm/via %.1f; mean %.4f fF/um'
              % (kind.lower(), len(data), total,
                 ' '.join('%s %.4f' % (layer, value) for layer, value in zip(LAYERS, c_fit)),
                 ' '.join('%s %.3f' % (layer, value) for layer, value in zip(LAYERS, r_fit[:4])),
                 r_fit[4], capacitance.sum() / total))
        table[kind] = (c_fit, r_fit, capacitance.sum() / total, (resistance - r_fit[4] * vias).sum() / total)
    c_fit, r_fit, c_mean, r_mean = table['SIGNAL']
    print('rc_fit: table for rc_signoff.tcl (kohm and pF per um)')
    for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
        print('    %s %.2E %.3E' % (layer, r_value / 1e3, c_value / 1e3))
    for kind in ('SIGNAL', 'CLOCK'):
        print('    -%s %.2E %.3E' % (kind.lower(), table[kind][3] / 1e3, table[kind][2] / 1e3))


if __name__ == '__main__':
    main()
