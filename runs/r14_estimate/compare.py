#!/usr/bin/env python3
# ============================================================================
# compare.py
# Global-route estimate against extraction, path by path and net by net
# ============================================================================
#
# Reads what sessions.tcl wrote into FOLDER (default build/r14_estimate):
#   compare.py pairs [FOLDER]          pairs.tcl for the ANALYSIS=grt session
#   compare.py paths [FOLDER] [REPORT] slack, clock and data parts, stages by
#                                      slew (REPORT default grt500.rpt)
#   compare.py nets [FOLDER]           net capacitance by length, regional map
#   compare.py metal2 FACTOR SRC DST   copy of the layer table SRC with
#                                      Metal2's R and C times FACTOR
# Stops with status 1 when an input is missing or a line cannot be read.
import collections
import re
import statistics
import sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
OUT_LINE = re.compile(r'^\s*(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)')
IN_LINE = re.compile(r'^\s*(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)')


def fail(text):
    print('compare: ' + text)
    sys.exit(1)


def parse_paths(path):
    """Paths of a report_checks -format full_clock_expanded report with the
    fields slew and capacitance: start point, slack, required and arrival
    time, and the points of the launch section."""
    paths, current = [], None
    for line in open(path):
        if line.startswith('Startpoint:'):
            current = {'sp': line.split()[1], 'pts': [], 'section': 0}
            paths.append(current)
        elif current is None:
            continue
        elif 'slack (' in line:
            current['slack'] = float(line.split()[0])
        elif 'data required time' in line and 'req' not in current:
            current['req'] = float(line.split()[0])
        elif 'data arrival time' in line:
            if 'arr' not in current:
                current['arr'] = float(line.split()[0])
            current['section'] += 1
        elif current['section'] == 0:
            match = OUT_LINE.match(line)
            if match:
                current['pts'].append(dict(pin=match.group(6), cap=float(match.group(1)), slew=float(match.group(2)),
                                           delay=float(match.group(3)), time=float(match.group(4)), out=True))
                continue
            match = IN_LINE.match(line)
            if match:
                current['pts'].append(dict(pin=match.group(5), slew=float(match.group(1)),
                                           delay=float(match.group(2)), time=float(match.group(3)), out=False))
    complete = [p for p in paths if {'slack', 'req', 'arr'} <= p.keys() and p['pts']]
    if len(complete) != len(paths):
        fail('%d of %d paths in %s cannot be read' % (len(paths) - len(complete), len(paths), path))
    return complete


def worst_extracted(folder):
    paths = parse_paths(folder + '/ext500.rpt')
    paths.sort(key=lambda p: p['slack'])
    if len(paths) < 500:
        fail('ext500.rpt holds %d paths, fewer than 500' % len(paths))
    return paths[:500]


def launch_clock(path):
    for point in path['pts']:
        if point['pin'] == path['sp'] + '/CLK':
            return point['time']
    return 0.0


def pairs(folder):
    with open(folder + '/pairs.tcl', 'w') as handle:
        handle.write('# Written by runs/r14_estimate/compare.py pairs; do not edit\n')
        for path in worst_extracted(folder):
            names = [p['pin'] for p in path['pts']]
            start = [n for n in names if n == path['sp'] or n.startswith(path['sp'] + '/')]
            if not start:
                fail('no start pin for %s' % path['sp'])
            kind = 'get_pins' if '/' in start[0] else 'get_ports'
            handle.write('report_checks -path_delay max -from [%s {%s}] -to [get_pins {%s}] '
                         '-fields {slew capacitance} -format full_clock_expanded -digits 4 >> $out/grt500.rpt\n'
                         % (kind, start[0], names[-1]))
    print('compare: wrote %s/pairs.tcl' % folder)


def quantiles(values):
    return ' '.join('%+.3f' % v for v in statistics.quantiles(values, n=20)[::4])


def paths_report(folder, report):
    extracted = worst_extracted(folder)
    estimated = parse_paths(folder + '/' + report)
    if len(estimated) != len(extracted):
        fail('%s holds %d paths against %d extracted' % (report, len(estimated), len(extracted)))
    slack, clock, data = [], [], []
    for e, g in zip(extracted, estimated):
        launch = launch_clock(g) - launch_clock(e)
        slack.append(g['slack'] - e['slack'])
        clock.append((g['req'] - e['req']) - launch)
        data.append((g['arr'] - e['arr']) - launch)
    print('Same start and end points, %d worst setup paths on extraction, global route less extraction (ns)' % len(slack))
    print('  slack  mean %+.3f sd %.3f largest %.3f beyond 0.25 ns %d' % (
        statistics.mean(slack), statistics.pstdev(slack), max(abs(v) for v in slack),
        sum(1 for v in slack if abs(v) > 0.25)))
    print('  capture less launch clock  mean %+.3f sd %.3f quantiles 5..85%% %s' % (
        statistics.mean(clock), statistics.pstdev(clock), quantiles(clock)))
    print('  data arrival  mean %+.3f sd %.3f quantiles 5..85%% %s' % (
        statistics.mean(data), statistics.pstdev(data), quantiles(data)))
    # Stages of the data path by the slew at their output on global routes;
    # a stage is the cell arc and the wire after it, counted once a pin
    bins = collections.defaultdict(list)
    seen = set()
    matched = 0
    for e, g in zip(extracted, estimated):
        if [p['pin'] for p in e['pts']] != [p['pin'] for p in g['pts']]:
            continue
        matched += 1
        in_data = False
        for index, point in enumerate(e['pts']):
            if point['pin'].startswith(e['sp'] + '/') and not point['pin'].endswith('/CLK'):
                in_data = True
            if not in_data or not point['out'] or point['pin'] in seen:
                continue
            seen.add(point['pin'])
            other = g['pts'][index]
            wire_e = e['pts'][index + 1]['delay'] if index + 1 < len(e['pts']) else 0.0
            wire_g = g['pts'][index + 1]['delay'] if index + 1 < len(g['pts']) else 0.0
            slew = other['slew']
            name = ('under 0.3' if slew < 0.3 else 'under 0.5' if slew < 0.5 else
                    'under 0.8' if slew < 0.8 else '0.8 or more')
            bins[name].append((other['cap'], point['cap'], other['delay'] + wire_g, point['delay'] + wire_e))
    print('Data stages by slew on global routes (ns), on the %d paths whose points match' % matched)
    for name in ('under 0.3', 'under 0.5', 'under 0.8', '0.8 or more'):
        rows = bins[name]
        if not rows:
            continue
        print('  %-12s %5d stages  load %.4f / %.4f pF (extracted %+.0f%%)  delay %.3f / %.3f (%+.3f)' % (
            name, len(rows), statistics.mean(r[0] for r in rows), statistics.mean(r[1] for r in rows),
            100.0 * (sum(r[1] for r in rows) / sum(r[0] for r in rows) - 1.0),
            statistics.mean(r[2] for r in rows), statistics.mean(r[3] for r in rows),
            statistics.mean(r[2] - r[3] for r in rows)))


def read_spef(path):
    names, caps, in_map = {}, {}, False
    for line in open(path):
        if line.startswith('*NAME_MAP'):
            in_map = True
            continue
        if in_map:
            if line.startswith('*') and len(line) > 1 and line[1].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if not line.strip():
                continue
            in_map = False
        if line.startswith('*D_NET'):
            fields = line.split()
            caps[names.get(fields[1], fields[1]).replace('\\', '')] = float(fields[2])
    if not caps:
        fail('%s holds no net' % path)
    return caps


def read_def_lengths(path):
    """Routed length a layer and the mean route point of each net of a DEF"""
    lengths, inside, name = {}, False, None
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END NETS'):
            break
        text = line.strip()
        if text.startswith('- '):
            name = text.split()[1].replace('\\', '')
            lengths[name] = [collections.Counter(), []]
            continue
        match = re.match(r'(?:\+ ROUTED|NEW) (\S+) (.*)', text)
        if match and name:
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', match.group(2))
            px = py = None
            for x, y in points:
                x = px if x == '*' else int(x)
                y = py if y == '*' else int(y)
                if px is not None:
                    lengths[name][0][match.group(1)] += (abs(x - px) + abs(y - py)) / 1000.0
                px, py = x, y
            if px is not None:
                lengths[name][1].append((px / 1000.0, py / 1000.0))
    if not lengths:
        fail('%s holds no routed net' % path)
    return lengths


def nets_report(folder):
    estimate = read_spef(folder + '/grt_est.spef')
    extracted = read_spef(folder + '/route_ext.spef')
    routed = read_def_lengths(folder + '/route.def')
    grt = {}
    for line in open(folder + '/grt_layer.tsv'):
        fields = line.rstrip('\n').split('\t')
        grt[fields[0].replace('\\', '')] = (fields[1], int(fields[2]), [float(v) for v in fields[3:]])
    common = [n for n in estimate if n in extracted]
    print('Nets %d; wire capacitance at the slow corner: estimate %.2f pF, extraction %.2f pF' % (
        len(common), sum(estimate[n] for n in common), sum(extracted[n] for n in common)))
    bins = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for n in common:
        length = sum(grt.get(n, ('', 0, [0.0]))[2])
        key = next(limit for limit in (20, 50, 100, 200, 400, float('inf')) if length < limit)
        bins[key][0] += 1
        bins[key][1] += estimate[n]
        bins[key][2] += extracted[n]
    print('By the length of global route, stubs included: nets, extracted over estimated')
    for key in sorted(bins):
        count, est, ext = bins[key]
        print('  under %-6s um %6d nets  %.3f' % ('%g' % key, count, ext / est))
    # Capacitance a routed micron a layer and a pin, fitted on the signal nets
    names = [n for n in common if n in routed and n in grt and grt[n][0] == 'SIGNAL' and routed[n][1]]
    matrix = np.array([[routed[n][0][l] for l in LAYERS] + [grt[n][1]] for n in names])
    target = np.array([extracted[n] / 1.12 * 1000.0 for n in names])
    coefficients = np.linalg.lstsq(matrix, target, rcond=None)[0]
    print('Fit on %d signal nets, fF a routed micron %s, fF a pin %.3f' % (
        len(names), ' '.join('%s %.4f' % (l, c) for l, c in zip(LAYERS, coefficients[:6])), coefficients[6]))
    fitted = matrix @ coefficients
    total = matrix[:, :6].sum(1)
    ratio = target / np.maximum(fitted, 1e-3)
    long_nets = total > 200
    print('Nets over 200 um: %d, extracted over fitted, 5/25/50/75/95%%: %s' % (
        long_nets.sum(), ' '.join('%.2f' % v for v in np.percentile(ratio[long_nets], [5, 25, 50, 75, 95]))))
    tile = 300.0
    density = collections.defaultdict(float)
    tiles = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for index, n in enumerate(names):
        xs, ys = zip(*routed[n][1])
        key = (int(statistics.mean(xs) // tile), int(statistics.mean(ys) // tile))
        density[key] += total[index]
        if long_nets[index]:
            tiles[key][0] += target[index]
            tiles[key][1] += fitted[index]
            tiles[key][2] += 1
    print('Nets over 200 um by the %.0f um tile of their mean route point, extracted over fitted (north up):' % tile)
    width = max(k[0] for k in tiles) + 1
    height = max(k[1] for k in tiles) + 1
    for row in range(height - 1, -1, -1):
        print('  ' + ' '.join('%5.2f' % (tiles[(col, row)][0] / tiles[(col, row)][1])
                              if tiles[(col, row)][2] > 20 else '    -' for col in range(width)))
    pairs_ = [(density[k] / tile ** 2, tiles[k][0] / tiles[k][1]) for k in tiles if tiles[k][2] > 20]
    print('Tiles %d; correlation of routed wire a square micron with that ratio %.2f' % (
        len(pairs_), np.corrcoef([p[0] for p in pairs_], [p[1] for p in pairs_])[0, 1]))


def scale_metal2(factor, source, target):
    pattern = re.compile(r'^(\s*set_layer_rc +(?:-corner +\S+ +)?-layer +Metal2 +-resistance +)(\S+)( +-capacitance +)(\S+)(.*)$')
    lines, count = [], 0
    for line in open(source).read().split('\n'):
        match = pattern.match(line)
        if match:
            line = '%s%.5e%s%.5e%s' % (match.group(1), float(match.group(2)) * factor, match.group(3),
                                       float(match.group(4)) * factor, match.group(5))
            count += 1
        lines.append(line)
    if count == 0:
        fail('%s sets no Metal2 RC' % source)
    open(target, 'w').write('\n'.join(lines))
    print('compare: wrote %s, %d Metal2 lines times %s' % (target, count, factor))


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == 'metal2':
        scale_metal2(float(sys.argv[2]), sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) < 2 or sys.argv[1] not in ('pairs', 'paths', 'nets'):
        fail('usage: compare.py pairs|paths|nets [FOLDER] [REPORT] or metal2 FACTOR SRC DST')
    folder = sys.argv[2] if len(sys.argv) > 2 else 'build/r14_estimate'
    try:
        if sys.argv[1] == 'pairs':
            pairs(folder)
        elif sys.argv[1] == 'paths':
            paths_report(folder, sys.argv[3] if len(sys.argv) > 3 else 'grt500.rpt')
        else:
            nets_report(folder)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))


if __name__ == '__main__':
    main()
