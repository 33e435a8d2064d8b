#!/usr/bin/env python3
# ============================================================================
# derive_sweeps.py
# Reset sweep offsets for another core period, by probe
# ============================================================================

import argparse
import json
import math
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / 'tests'))

import gen_vectors  # noqa: E402
from model import txs_model  # noqa: E402

RUN = 'reset_sweep'
WATCHDOG_US = 5000
ROUNDS = 6
PASSES = 2

# Sweeps cut to their combinations at the reference, and sweeps that keep
# every offset of their span, as the status sweeps of release 1.2 do
CUT = ('mode_mgmt', 'mode_core', 'reload_core', 'reload_mgmt')
DENSE = ('status_core', 'status_mgmt')


# ============================================================================
# Probe runs
# ============================================================================

def probe_program():
    """The probe build for tests/cases; other folders run from a scratch root"""
    output = subprocess.run(['make', '-s', 'probe-build', 'probe-program'], cwd=ROOT,
                            capture_output=True, text=True)
    if output.returncode:
        sys.exit('probe build failed:\n' + output.stdout + output.stderr)
    program = ROOT / output.stdout.strip().splitlines()[-1]
    if not program.is_file():
        sys.exit('no probe program at %s' % program)
    return program


def generate(folder, period, table):
    """reset_sweep at period with table, and its placements"""
    txs_model.set_clock_period(period)
    gen_vectors.sweep_table = {gen_vectors.period_name(period): table}
    folder.mkdir(parents=True, exist_ok=True)
    seed = gen_vectors.RESET_SEED + list(gen_vectors.RESET_RUNS).index(RUN)
    scenario = gen_vectors.Scenario(RUN, seed)
    try:
        gen_vectors.RESET_RUNS[RUN](scenario)
    except AssertionError as error:
        return None, (scenario.sweep, scenario.placement[1]), str(error)
    scenario.finish()
    stimulus, expected = scenario.files()
    (folder / (RUN + '.stim.hex')).write_text(stimulus)
    (folder / (RUN + '.exp.hex')).write_text(expected)
    placements = folder / 'placements.txt'
    placements.write_text(''.join('%s %d %d %s %s\n' % ((RUN,) + entry) for entry in scenario.placements))
    return placements, None, None


def probe(program, folder, period, work):
    """Combinations that each placement of the run in folder hit"""
    root = work / 'root'
    shutil.rmtree(root, ignore_errors=True)
    (root / 'tests').mkdir(parents=True)
    os.symlink(folder.resolve(), root / 'tests' / 'cases')
    log = work / 'probe.log'
    with open(log, 'w') as output:
        subprocess.run([str(program), '+test=' + RUN, '+period_ns=%.4f' % (period / 10000),
                        '+watchdog_us=%d' % WATCHDOG_US], cwd=root, stdout=output, stderr=subprocess.STDOUT)
    result = work / 'probe.json'
    status = subprocess.run([sys.executable, str(ROOT / 'tests' / 'sweep_probe.py'), str(log),
                             str(folder / 'placements.txt'), '--json', str(result)],
                            capture_output=True, text=True)
    if status.returncode:
        sys.exit('probe of %s failed:\n%s%s' % (folder, status.stdout, status.stderr))
    return hits(json.loads(result.read_text()))


def hits(result):
    """{sweep key: [(offset, combination)]} in the order of the placements"""
    found = {}
    for sweep, kinds in result.items():
        for kind, entry in kinds.items():
            found['%s_%s' % (sweep, kind)] = [(hit['offset'], hit['combination']) for hit in entry['placements']]
    absent = [key for key in gen_vectors.SWEEPS if key not in found]
    if absent:
        sys.exit('the probe found no placement of %s' % ', '.join(absent))
    return found


# ============================================================================
# Derivation
# ============================================================================

def span(offsets, reference, period):
    """The reference offsets' span in time, in clk cycles of period"""
    low = math.floor(min(offsets) * reference / period)
    high = math.ceil(max(offsets) * reference / period)
    return low, high


def step(offsets, reference, period):
    """Step of a dense sweep's first pass, the same time or less at period"""
    first = sorted(set(offsets))
    smallest = min(later - earlier for earlier, later in zip(first, first[1:]))
    return max(1, math.floor(smallest * reference / period))


def offsets_of(found):
    """Offsets that each combination was hit at, once each"""
    at = {}
    for offset, combination in found:
        at.setdefault(combination, set()).add(offset)
    return {combination: sorted(offsets) for combination, offsets in at.items()}


def select(key, low, high, step, found):
    """Offsets kept from the dense passes: the span's ends and the middle
    offset of each combination, or every offset of a dense sweep, then a
    second visit on both sides of each combination seen at two offsets or
    fewer, since the clocks' drift moves a placement by a cycle"""
    at = offsets_of(found)
    if key in DENSE:
        chosen = list(range(low, high + 1, step))
        chosen += [high] if chosen[-1] != high else []
    else:
        chosen = sorted({low, high} | {offsets[len(offsets) // 2] for offsets in at.values()})
    narrow = set()
    for offsets in at.values():
        if len(offsets) <= 2:
            narrow |= set(range(offsets[0] - 1, offsets[-1] + 2))
    narrow = sorted(offset for offset in narrow if low <= offset <= high)
    if key in DENSE:
        return chosen + narrow
    return sorted(set(chosen) | set(narrow))


def missing(required, found):
    got = {combination for _, combination in found}
    return sorted(set(required) - got)


def derive(arguments):
    reference = gen_vectors.SWEEP_OFFSETS[arguments.reference]
    reference_period = txs_model.period_units(float(arguments.reference) / 1000)
    period = txs_model.period_units(arguments.period_ns)
    work = pathlib.Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    program = probe_program()
    record = {'reference_ps': arguments.reference, 'period_ps': gen_vectors.period_name(period)}

    # Combinations of the reference offsets at the reference period
    placements, _, error = generate(work / 'reference', reference_period, reference)
    if error:
        sys.exit('reference offsets: %s' % error)
    required = probe(program, work / 'reference', reference_period, work / 'reference')
    record['reference'] = {key: {'offsets': list(reference[key]),
                                 'combinations': sorted({c for _, c in required[key]})}
                           for key in gen_vectors.SWEEPS}

    # Dense sweep over each span at the new period; an offset whose reset may
    # land outside its aim narrows the span from that end
    spans = {key: span(reference[key], reference_period, period) for key in gen_vectors.SWEEPS}
    steps = {key: step(reference[key], reference_period, period) for key in gen_vectors.SWEEPS}
    for attempt in range(20):
        dense = {key: list(range(low, high + 1)) * PASSES for key, (low, high) in spans.items()}
        placements, placement, error = generate(work / 'dense', period, dense)
        if not error:
            break
        key, offset = placement
        if key is None or offset not in dense[key]:
            sys.exit('dense sweep: %s, outside any sweep' % error)
        low, high = spans[key]
        spans[key] = (offset + 1, high) if offset - low < high - offset else (low, offset - 1)
        print('dense %s: offset %d stopped the generator (%s), span now %d to %d'
              % (key, offset, error.split(': ', 1)[-1], *spans[key]))
    else:
        sys.exit('the dense sweep still misses its aims')
    dense_found = probe(program, work / 'dense', period, work / 'dense')
    for key in gen_vectors.SWEEPS:
        lost = missing(record['reference'][key]['combinations'], dense_found[key])
        if lost:
            sys.exit('%s: the dense sweep at %s ps hits no %s' % (key, record['period_ps'], ', '.join(lost)))

    # Cut, then add back where a combination was lost, until every
    # combination of the dense sweep is hit
    table = {key: select(key, *spans[key], steps[key], dense_found[key]) for key in gen_vectors.SWEEPS}
    for round_number in range(1, ROUNDS + 1):
        folder = work / ('round%d' % round_number)
        placements, placement, error = generate(folder, period, table)
        if error:
            sys.exit('round %d: %s at %s' % (round_number, error, placement))
        found = probe(program, folder, period, folder)
        lost = {key: missing([c for _, c in dense_found[key]], found[key]) for key in gen_vectors.SWEEPS}
        print('round %d: %s' % (round_number, ', '.join('%s %d offsets, %d lost' % (key, len(table[key]),
                                                                              len(lost[key]))
                                                         for key in gen_vectors.SWEEPS)))
        if not any(lost.values()):
            break
        for key, combinations in lost.items():
            at = offsets_of(dense_found[key])
            for combination in combinations:
                table[key] = table[key] + at[combination]
    else:
        sys.exit('combinations still lost after %d rounds' % ROUNDS)

    record['derived'] = {key: {'span': list(spans[key]), 'step': steps[key], 'offsets': table[key],
                               'dense_combinations': sorted({c for _, c in dense_found[key]}),
                               'combinations': sorted({c for _, c in found[key]}),
                               'hits': [[offset, combination] for offset, combination in found[key]]}
                         for key in gen_vectors.SWEEPS}
    record['rounds'] = round_number
    return record, table


def main():
    parser = argparse.ArgumentParser(description='Derive the reset sweep offsets of another core period')
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--reference', default=None,
                        help='period in ps whose offsets are the reference (default the clock list\'s)')
    parser.add_argument('--work', default=str(ROOT / 'build' / 'derive_sweeps'))
    parser.add_argument('--record', type=pathlib.Path, help='write the derivation as JSON')
    parser.add_argument('--check', action='store_true',
                        help='fail unless the generator\'s offsets at the period are the derived ones')
    arguments = parser.parse_args()
    if arguments.reference is None:
        arguments.reference = gen_vectors.period_name(txs_model.design_clock_period())
    record, table = derive(arguments)
    if arguments.record:
        arguments.record.write_text(json.dumps(record, indent=1) + '\n')
    print('%s: {' % repr(record['period_ps']))
    for key in gen_vectors.SWEEPS:
        print('    %r: (%s),' % (key, ', '.join(str(offset) for offset in table[key])))
    print('},')
    if arguments.check:
        built_in = gen_vectors.SWEEP_OFFSETS.get(record['period_ps'])
        if built_in is None or any(list(built_in[key]) != table[key] for key in gen_vectors.SWEEPS):
            print('the generator\'s offsets at %s ps differ from the derived ones' % record['period_ps'])
            return 1
        print('the generator\'s offsets at %s ps are the derived ones' % record['period_ps'])
    return 0


if __name__ == '__main__':
    sys.exit(main())
