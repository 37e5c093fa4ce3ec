#!/usr/bin/env python3
"""FF hold need of the ingress ports, split into its parts, from speed1200/ingress_hold.tcl's log."""
import re
import statistics
import sys

DERATE_LATE = 1.05
DERATE_EARLY = 0.95


def parse(text):
    paths = []
    setups = {}
    for block in re.split(r'^=== ', text, flags=re.M)[1:]:
        head, _, body = block.partition('\n')
        if head.startswith('setup '):
            match = re.search(r'(-?\d+\.\d+)\s+\(?(?:MET|VIOLATED)', body)
            if match:
                setups[head.split()[1]] = float(match.group(1))
            continue
        rows = []
        for line in body.splitlines():
            numbers = re.match(r'\s*((?:-?\d+\.\d+\s+){1,2})(.*)', line)
            if not numbers:
                continue
            values = [float(v) for v in numbers.group(1).split()]
            rows.append((values[0] if len(values) == 2 else None, values[-1], numbers.group(2)))
        input_at = next(i for i, r in enumerate(rows) if 'input external delay' in r[2])
        reference = rows[input_at - 1][1]
        data_end = next(i for i, r in enumerate(rows) if 'data arrival time' in r[2])
        data = rows[data_end][1] - reference
        hold_cells = sum(r[0] for r in rows[input_at:data_end] if r[0] is not None and re.search(r'\bhold\d+/', r[2]))
        after = rows[data_end + 1:]
        uncertainty_row = next(r for r in after if 'clock uncertainty' in r[2])
        uncertainty = uncertainty_row[0]
        crpr = next(r[0] for r in after if 'reconvergence pessimism' in r[2])
        library = next(r[0] for r in after if 'library hold time' in r[2])
        capture = uncertainty_row[1] - uncertainty
        slack = float(re.search(r'(-?\d+\.\d+)\s+slack', body).group(1))
        nominal_capture = capture / DERATE_LATE
        nominal_reference = reference / DERATE_EARLY
        paths.append({
            'port': head.strip(),
            'skew': nominal_capture - nominal_reference,
            'ocv': (capture - nominal_capture) + (nominal_reference - reference) + crpr,
            'uncertainty': uncertainty,
            'library': library,
            'own': data - hold_cells,
            'hold_cells': hold_cells,
            'slack': slack,
        })
    return paths, setups


def main():
    text = open(sys.argv[1]).read()
    if 'ingress_hold: done' not in text:
        print('ingress_hold: FAIL, the log is incomplete')
        return 1
    paths, setups = parse(text)
    if not paths:
        print('ingress_hold: FAIL, no ingress hold path')
        return 1
    keys = ['skew', 'ocv', 'uncertainty', 'library', 'own', 'hold_cells', 'slack']
    print(f'ingress ports at FF, {len(paths)} paths; ps, mean and worst')
    print('part                          mean    worst')
    labels = {'skew': 'skew against the reference', 'ocv': 'OCV on the unshared clock path',
              'uncertainty': 'hold uncertainty', 'library': 'library hold', 'own': 'own data delay',
              'hold_cells': 'hold cells', 'slack': 'hold slack'}
    for key in keys:
        values = [p[key] for p in paths]
        worst = min(values) if key in ('own', 'slack') else max(values)
        print(f'{labels[key]:28s} {statistics.mean(values):7.1f} {worst:8.1f}')
    need = [p['skew'] + p['ocv'] + p['uncertainty'] + p['library'] - p['own'] for p in paths]
    print(f'{"hold need beyond own delay":28s} {statistics.mean(need):7.1f} {max(need):8.1f}')
    if setups:
        values = list(setups.values())
        print(f'{"setup slack at SS":28s} {statistics.mean(values):7.1f} {min(values):8.1f}')
    print('ingress_hold: done')
    return 0


if __name__ == '__main__':
    sys.exit(main())
