"""Compare the clock wires and arrivals of one routed database, estimated and extracted.

Usage: python3 runs/study/clock_wires.py ESTIMATE_FILE EXTRACTED_FILE
Both files come from clock_wires.tcl on the same database (CLOCK_MODE estimate and spef). The report groups
the clock nets by their driver's kind, lists the nets with the most extracted wire capacitance, and gives
the latest sinks with their arrival once the delay of the delay buffers on their path is taken out.
"""
import collections
import sys


def load(path):
    nets, sinks = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'NET' and len(fields) == 6:
                nets[fields[1]] = (fields[2], int(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] == 'SINK' and len(fields) == 6:
                sinks[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]), fields[5])
            else:
                raise SystemExit(f'clock_wires: unparsed line in {path}: {line.strip()[:80]}')
    if not nets or not sinks:
        raise SystemExit(f'clock_wires: {path} holds {len(nets)} nets and {len(sinks)} sinks')
    return nets, sinks


def kind(driver):
    if driver.startswith(('clock_root', 'clock_trunk', 'clock_tap', 'wire')):
        return 'trunk (root, trunk, taps, long-wire buffers)'
    if driver.startswith('clock_registers'):
        return 'tap register buffers'
    if 'leaf' in driver:
        return 'leaf buffers'
    if driver.startswith(('clock_delay', 'clock_trim')):
        return 'delay buffers'
    if driver.startswith('clkbuf'):
        return 'tree buffers above the leaves'
    return 'other drivers (gates, split buffers, ports)'


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    est_nets, est_sinks = load(sys.argv[1])
    ext_nets, ext_sinks = load(sys.argv[2])
    if set(est_nets) != set(ext_nets) or set(est_sinks) != set(ext_sinks):
        raise SystemExit('clock_wires: the two files name different nets or sinks')
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (driver, _, _, wire) in est_nets.items():
        group = groups[kind(driver)]
        group[0] += 1
        group[1] += wire
        group[2] += ext_nets[name][3]
    print('Clock wire capacitance, slow corner, fF: global-route estimate against extraction')
    print(f'{"nets":48s} {"count":>6s} {"estimate":>10s} {"extracted":>10s} {"ratio":>6s}')
    for name, (count, est, ext) in sorted(groups.items()):
        print(f'{name:48s} {count:6d} {est * 1e15:10.0f} {ext * 1e15:10.0f} {ext / est if est else 0:6.2f}')
    print()
    print('Nets with the most extracted wire capacitance, fF')
    ranked = sorted(ext_nets, key=lambda name: -ext_nets[name][3])[:12]
    for name in ranked:
        print(f'{name[:48]:48s} estimate {est_nets[name][3] * 1e15:6.0f} extracted {ext_nets[name][3] * 1e15:6.0f}')
    print()
    times = [value[0] for value in ext_sinks.values()]
    print(f'Extracted arrivals: {len(times)} sinks, {min(times):.3f} to {max(times):.3f} ns')
    natural = {name: value[0] - value[1] for name, value in ext_sinks.items()}
    print(f'Latest arrival with the delay buffers taken out: {max(natural.values()):.3f} ns')
    for limit in (2.8, 2.85, 2.9, 3.0):
        over = sum(1 for value in ext_sinks.values() if value[0] > limit)
        print(f'  over {limit:.2f} ns: {over} sinks as routed, {sum(1 for t in natural.values() if t > limit)} without delay buffers')
    print()
    print('Latest sinks: extracted, estimated, delay buffers on the path, path from the root')
    for name in sorted(ext_sinks, key=lambda name: -ext_sinks[name][0])[:5]:
        time, delays, _, path = ext_sinks[name]
        print(f'{name}\n  {time:.3f} ns extracted, {est_sinks[name][0]:.3f} ns estimated, {delays:.3f} ns of delay buffers')
        print(f'  {path}')


main()
