#!/usr/bin/env python3
"""Simulate mutants against the clean RTL and compare every port of the block.

For each patch given, a copy of rtl/ is patched, and every run of the block bench (the
top_runs of tb/run.sh) is simulated on the clean copy and on the mutated one, with the
same seeds (the bench's +seed=N and the simulator's), in each simulator kind that the
runner offers: two-state with every register that no reset sets starting at 0
(two-state/0) and at all ones (two-state/1), and four-state, where they start unknown.
tb/port_trace.sv writes every port of the block at each falling edge of clk_fit and
clk_apb and at each change of a reset, and scripts/compare_ports.py compares the two
traces sample by sample. The probes
of tests/mutants/probes.sv count the samples in which the mutated logic itself
differs, which tells whether the runs reached it; they decide nothing.

The check passes only when every comparison finds the ports equal. It fails when a port
differs in any sample, and also when a build fails, a clean run does not pass its bench, a
run crashes or times out, or a comparison holds no sample. It ends with "N passed, N
failed", counting comparisons.

This is a simulation of the bench's runs and seeds, not a proof: a difference that these
runs never provoke is not seen.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_ports  # noqa: E402

BENCH_TOP = 'gafftopsail_tb'
BENCH = 'tb/gafftopsail_tb.sv'
CELL_MODELS = ['tb/sg13g2_slgcp_1.sv', 'tb/sg13g2_mux2_2.sv']
PORT_TRACE = 'tb/port_trace.sv'
PROBES = 'tests/mutants/probes.sv'
TOP_FILES = 'rtl/files_top.f'


def top_runs():
    """The block bench's runs, as tb/run.sh lists them."""
    with open('tb/run.sh') as script:
        for line in script:
            match = re.match(r'^top_runs="(.*)"$', line.strip())
            if match:
                return match.group(1).split()
    raise SystemExit('error: no top_runs in tb/run.sh')


def seed_list(text):
    """Seeds from '1-8', '3' or '1,4,9'."""
    seeds = []
    for part in text.split(','):
        if '-' in part:
            first, last = part.split('-')
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    if not seeds or min(seeds) < 1:
        raise SystemExit('error: seeds start at 1')
    return seeds


def make_variant(out, name, patch):
    """Copy rtl/ into out/name, apply the patch, and write the variant's file list."""
    folder = os.path.join(out, name)
    source = os.path.join(folder, 'src')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(source)
    shutil.copytree('rtl', os.path.join(source, 'rtl'))
    if patch:
        with open(patch) as text:
            result = subprocess.run(['patch', '-p1', '-s', '--no-backup-if-mismatch', '-d', source],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            return None, f'{patch} does not apply: {(result.stdout + result.stderr).strip()}'
    files = []
    with open(TOP_FILES) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith('//') and not line.startswith('#'):
                if not line.startswith('rtl/'):
                    return None, f'{TOP_FILES}: {line} is not under rtl/'
                files.append(os.path.join(source, line))
    files += CELL_MODELS + [PORT_TRACE, PROBES, BENCH]
    listing = os.path.join(folder, 'files.f')
    with open(listing, 'w') as text:
        text.write('\n'.join(files) + '\n')
    return listing, None


def bench_passed(log):
    """A run passes its bench when it prints BENCH PASS and never BENCH FAIL."""
    try:
        with open(log, errors='replace') as text:
            lines = text.read().splitlines()
    except OSError:
        return False
    return 'BENCH PASS' in (line.strip() for line in lines) and not any('BENCH FAIL' in line for line in lines)


def first_fail(log):
    try:
        with open(log, errors='replace') as text:
            for line in text:
                if 'BENCH FAIL' in line:
                    return line.strip()
    except OSError:
        pass
    return 'no BENCH FAIL line'


def base_kind(kind):
    """The simulator kind of a label such as two-state/1."""
    return kind.split('/')[0]


def simulate(runner, kind, folder, run, seed, timeout):
    """Run one bench run; return (exit code, log, port trace, probe trace)."""
    start = kind.split('/')[1] if '/' in kind else '0'
    stem = os.path.join(folder, f'{run}.{start}.seed{seed}')
    log, trace, probe = stem + '.log', stem + '.ports', stem + '.probes'
    for path in (log, trace, probe):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, TIMEOUT_S=str(timeout), REGISTERS_START=start)
    code = subprocess.run([runner, 'run', base_kind(kind), folder, BENCH_TOP, log, str(seed), f'+test={run}',
                           f'+seed={seed}', f'+port_trace={trace}', f'+probe_trace={probe}'],
                          env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    return code, log, trace, probe


def remove(paths):
    for path in paths:
        if os.path.exists(path):
            os.remove(path)


def one_task(runner, out, kind, run, seed, mutants, timeout, keep):
    """Run the clean design and every mutant once; return a result for each mutant."""
    results = []
    clean = simulate(runner, kind, os.path.join(out, 'clean', base_kind(kind)), run, seed, timeout)
    clean_ok = clean[0] == 0 and bench_passed(clean[1])
    for mutant in mutants:
        result = {'kind': kind, 'run': run, 'seed': seed, 'mutant': mutant, 'probes': {}}
        if not clean_ok:
            why = 'timed out' if clean[0] == 124 else f'exit {clean[0]}, {first_fail(clean[1])}'
            result.update(verdict='FAIL', message=f'the clean run did not pass its bench ({why}, see {clean[1]})')
            results.append(result)
            continue
        mutated = simulate(runner, kind, os.path.join(out, mutant, base_kind(kind)), run, seed, timeout)
        if mutated[0] == 124:
            result.update(verdict='FAIL', message=f'the mutated run timed out after {timeout} s (see {mutated[1]})')
            results.append(result)
            continue
        try:
            equal, samples, unknown, message = compare_ports.compare_ports(clean[2], mutated[2])
        except (OSError, compare_ports.TraceError) as error:
            result.update(verdict='FAIL', message=f'cannot compare (exit {mutated[0]}): {error} (see {mutated[1]})')
            results.append(result)
            continue
        result.update(samples=samples, unknown=unknown)
        try:
            result['probes'], _ = compare_ports.compare_probes(clean[3], mutated[3])
        except (OSError, IndexError, compare_ports.TraceError):
            result['probes'] = {}
        if not equal:
            bench = 'passes' if bench_passed(mutated[1]) else f'fails: {first_fail(mutated[1])}'
            result.update(verdict='DIFFER', message=f'{message}; the mutated run\'s bench {bench}')
        elif mutated[0] != 0 or not bench_passed(mutated[1]):
            result.update(verdict='FAIL', message=f'ports equal but the mutated run ended with exit {mutated[0]}, '
                                                  f'{first_fail(mutated[1])} (see {mutated[1]})')
        else:
            result.update(verdict='same', message=message)
            if not keep:
                remove(mutated[1:])
        results.append(result)
    if not keep and all(r['verdict'] == 'same' for r in results):
        remove(clean[1:])
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--mutant', action='append', required=True, help='patch against the repository root')
    parser.add_argument('--runner', default='tools/sim_ports.sh', help='build and run command (tools/sim_ports.sh)')
    parser.add_argument('--kinds', default='two-state/0,two-state/1,four-state',
                        help='simulator kinds, comma-separated; two-state/N starts unset registers at N')
    parser.add_argument('--seeds', default='1-16', help="seeds, such as '1-8' or '1,5'")
    parser.add_argument('--runs', help='bench runs, comma-separated (all top_runs of tb/run.sh)')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=300, help='seconds a run or build may take')
    parser.add_argument('--out', default='build/checks/mutants')
    parser.add_argument('--keep', action='store_true', help='keep the traces of equal runs')
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
    start = time.time()

    kinds = [kind for kind in args.kinds.split(',') if kind]
    seeds = seed_list(args.seeds)
    runs = args.runs.split(',') if args.runs else top_runs()
    mutants = {}
    for patch in args.mutant:
        name = os.path.splitext(os.path.basename(patch))[0]
        if name == 'clean' or name in mutants:
            raise SystemExit(f'error: mutant name {name} used twice or reserved')
        mutants[name] = patch
    print(f'check_mutant_survivors: {", ".join(mutants)}; runs {" ".join(runs)}; seeds {args.seeds}; '
          f'kinds {", ".join(kinds)}')

    # Variants and builds; a failed build fails every comparison of its kind
    failed_setup = []
    lists = {}
    for name, patch in [('clean', None)] + list(mutants.items()):
        listing, error = make_variant(args.out, name, patch)
        if error:
            failed_setup.append(f'{name}: {error}')
        lists[name] = listing
    built = {}
    for kind in sorted(set(base_kind(kind) for kind in kinds)):
        for name, listing in lists.items():
            if listing is None:
                continue
            folder = os.path.join(args.out, name, kind)
            began = time.time()
            env = dict(os.environ, TIMEOUT_S=str(args.timeout), BUILD_JOBS=str(args.jobs))
            result = subprocess.run([args.runner, 'build', kind, folder, BENCH_TOP, listing],
                                    env=env, capture_output=True, text=True)
            built[(name, kind)] = result.returncode == 0
            state = 'built' if result.returncode == 0 else f'DOES NOT BUILD (exit {result.returncode})'
            print(f'check_mutant_survivors: {name} {kind} {state} in {time.time() - began:.0f} s')
            if result.returncode != 0:
                print(result.stdout.strip())
                failed_setup.append(f'{name} {kind} does not build, see {folder}/build.log')

    # Runs, clean and mutated with the same seed in one task
    results = []
    tasks = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for kind in kinds:
            if not built.get(('clean', base_kind(kind))):
                continue
            ready = [name for name in mutants if built.get((name, base_kind(kind)))]
            for run in runs:
                for seed in seeds:
                    tasks.append(pool.submit(one_task, args.runner, args.out, kind, run, seed, ready,
                                             args.timeout, args.keep))
        for task in concurrent.futures.as_completed(tasks):
            results.extend(task.result())

    # Report: each comparison in the report file, one line a mutant, kind and run here
    report = os.path.join(args.out, 'report.txt')
    results.sort(key=lambda r: (r['mutant'], r['kind'], r['run'], r['seed']))
    with open(report, 'w') as text:
        for r in results:
            probes = ' '.join(f'{name}={count}' for name, count in r['probes'].items())
            text.write(f"{r['verdict']} {r['mutant']} {r['kind']} {r['run']} seed {r['seed']}: {r['message']}"
                       f" | unknown-output samples {r.get('unknown', '-')} | probe differences {probes}\n")
    groups = {}
    for r in results:
        groups.setdefault((r['mutant'], r['kind'], r['run']), []).append(r)
    for (mutant, kind, run), group in sorted(groups.items()):
        bad = [r for r in group if r['verdict'] != 'same']
        samples = sum(r.get('samples', 0) for r in group)
        unknown = sum(r.get('unknown', 0) for r in group)
        probes = {}
        for r in group:
            for name, count in r['probes'].items():
                probes[name] = probes.get(name, 0) + count
        reached = ', '.join(f'{name} {count}' for name, count in probes.items() if count) or 'none'
        state = 'same' if not bad else ('PORTS DIFFER' if any(r['verdict'] == 'DIFFER' for r in bad) else 'FAIL')
        print(f'{state:12s} {mutant} {kind} {run}: {len(group) - len(bad)} of {len(group)} seeds equal, '
              f'{samples} samples, {unknown} with an unknown output; probe differences: {reached}')
        for r in bad[:3]:
            print(f"    {'PORTS DIFFER' if r['verdict'] == 'DIFFER' else 'FAIL'} seed {r['seed']}: {r['message']}")

    for line in failed_setup:
        print(f'check_mutant_survivors: FAIL {line}')
    passed = sum(1 for r in results if r['verdict'] == 'same')
    failed = len(results) - passed + len(failed_setup)
    expected = len(kinds) * len(runs) * len(seeds) * len(mutants)
    if len(results) < expected and not failed_setup:
        failed += expected - len(results)
        print(f'check_mutant_survivors: FAIL only {len(results)} of {expected} comparisons ran')
    print(f'check_mutant_survivors: report in {report}; {time.time() - start:.0f} s')
    if passed == 0 and failed == 0:
        failed = 1
        print('check_mutant_survivors: FAIL no comparison ran')
    print(f'FIGURE mutant_survivor_comparisons {passed + failed}')
    print(f'FIGURE mutant_survivor_ports_differ {sum(1 for r in results if r["verdict"] == "DIFFER")}')
    verdict = 'PASS' if failed == 0 else 'FAIL'
    print(f'check_mutant_survivors: {verdict}: ports equal in {passed} of {passed + failed} comparisons')
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
