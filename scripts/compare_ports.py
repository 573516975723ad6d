#!/usr/bin/env python3
"""Compare two port traces of the block, sample by sample.

A port trace (tb/port_trace.sv) holds one line for each falling edge of clk_fit and
clk_apb, with every output and input of the block, one line for each change of a reset,
and a closing line "END <time> <samples>". Two traces are equal when every line is equal:
the same samples at the same times with the same values. The first difference is reported
with the time, the event and the ports that differ.

Probe traces (the mutants' internal probes) are compared sample by sample too, but only
counted: the count tells whether a run reached the mutated logic at all.

    scripts/compare_ports.py CLEAN.trace MUTATED.trace [--probes CLEAN.probe MUTATED.probe]

Exit 0 when the ports are equal in every sample, 1 when they differ, 2 when a trace is
missing, unfinished or holds no sample.
"""

import argparse
import sys


class TraceError(Exception):
    """A trace that cannot be compared."""


def read_columns(path):
    """Return the column names and widths from a trace's header."""
    with open(path) as trace:
        for line in trace:
            if line.startswith('# columns '):
                columns = []
                for item in line.split()[2:]:
                    parts = item.split(':')
                    columns.append((':'.join(parts[:-1]), int(parts[-1])))
                return columns
            if not line.startswith('#'):
                break
    raise TraceError(f'{path}: no column header')


def data_lines(path):
    """Return the lines of a trace that are not comments, without their line ends. A last
    line without its line end, as a run that was cut off may leave, is dropped."""
    with open(path) as trace:
        text = trace.read()
    lines = text.split('\n')
    lines.pop()  # empty after a final line end, or an unfinished line
    return [line for line in lines if not line.startswith('#')]


def value_bits(text, width):
    """Return a value as a string of width bits, 'x' for an unknown one; hex or binary."""
    if len(text) == width:
        return text.lower()
    bits = ''
    for digit in text.lower():
        if digit in 'xz':
            bits += digit * 4
        else:
            bits += format(int(digit, 16), '04b')
    return bits[-width:] if len(bits) >= width else bits.rjust(width, '0')


def describe_difference(columns, clean_line, mutated_line):
    """Name the columns in which two sample lines differ."""
    clean = clean_line.split()
    mutated = mutated_line.split()
    if len(clean) < 2 or len(mutated) < 2 or clean[:2] != mutated[:2] or len(clean) != len(mutated):
        return f'the samples differ in time or kind: clean "{clean_line[:120]}", mutated "{mutated_line[:120]}"'
    if clean[1] == 'reset':
        return f'at {clean[0]} ns the resets differ: clean {" ".join(clean[2:])}, mutated {" ".join(mutated[2:])}'
    names = []
    for (name, width), a, b in zip(columns, clean[2:], mutated[2:]):
        if a != b:
            bits_a = value_bits(a, width)
            bits_b = value_bits(b, width)
            changed = [width - 1 - i for i in range(width) if bits_a[i] != bits_b[i]]
            where = f' bit {changed[0]}' if len(changed) == 1 else f' bits {changed[-1]}..{changed[0]} ({len(changed)})'
            names.append(f'{name}{where if width > 1 else ""}: clean {a}, mutated {b}')
    return f'at {clean[0]} ns ({clean[1]} sample) ' + '; '.join(names)


def compare_ports(clean_path, mutated_path):
    """Compare two port traces. Return (equal, samples, unknown_samples, message).

    The clean trace must be finished (end with its END line). A mutated trace that stops
    early counts as different when it differs before it stops, and cannot be compared when
    what it holds equals the start of the clean one."""
    columns = read_columns(clean_path)
    if read_columns(mutated_path) != columns:
        raise TraceError('the two traces have different columns')
    outputs = [i for i, (name, _) in enumerate(columns) if name.startswith('out:')]
    clean = data_lines(clean_path)
    mutated = data_lines(mutated_path)
    if not clean or not clean[-1].startswith('END '):
        raise TraceError(f'{clean_path} has no END line (the clean run did not finish)')
    finished = bool(mutated) and mutated[-1].startswith('END ')
    samples = 0
    unknown = 0
    for a, b in zip(clean, mutated):
        if a != b:
            if a.startswith('END') or b.startswith('END'):
                message = (f'the traces end differently after {samples} equal samples: '
                           f'clean "{a[:120]}", mutated "{b[:120]}"')
            else:
                message = describe_difference(columns, a, b)
            if not finished:
                message += ' (the mutated run then stopped without finishing its trace)'
            return False, samples, unknown, message
        fields = a.split()
        if len(fields) > 2 and fields[1] != 'reset' and fields[0] != 'END':
            samples += 1
            if any(c in fields[2 + i] for i in outputs for c in 'xXzZ'):
                unknown += 1
    if not finished:
        raise TraceError(f'{mutated_path} stops after {samples} samples equal to the clean ones, '
                         'without its END line (the run did not finish)')
    if len(clean) != len(mutated):
        return False, samples, unknown, f'the traces differ in length after {samples} equal samples'
    if samples == 0:
        raise TraceError('the traces hold no sample')
    return True, samples, unknown, f'{samples} samples equal'


def compare_probes(clean_path, mutated_path):
    """Count, for each probe, the samples in which it differs. Return ({name: count}, first time)."""
    columns = read_columns(clean_path)
    counts = {name: 0 for name, _ in columns}
    first = {}
    for a, b in zip(data_lines(clean_path), data_lines(mutated_path)):
        fa = a.split()
        fb = b.split()
        if fa[:2] != fb[:2] or fa[0] == 'END':
            break
        for (name, _), va, vb in zip(columns, fa[2:], fb[2:]):
            if va != vb:
                counts[name] += 1
                first.setdefault(name, fa[0])
    return counts, first


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('clean')
    parser.add_argument('mutated')
    parser.add_argument('--probes', nargs=2, metavar=('CLEAN', 'MUTATED'))
    args = parser.parse_args()
    try:
        equal, samples, unknown, message = compare_ports(args.clean, args.mutated)
    except (OSError, TraceError) as error:
        print(f'compare_ports: cannot compare: {error}')
        return 2
    print(f'compare_ports: {"ports equal" if equal else "PORTS DIFFER"}: {message}'
          f' ({unknown} samples with an unknown output)')
    if args.probes:
        try:
            counts, first = compare_probes(*args.probes)
        except (OSError, TraceError) as error:
            print(f'compare_ports: probes not compared: {error}')
        else:
            for name, count in counts.items():
                print(f'compare_ports: probe {name} differs in {count} samples'
                      + (f', first at {first[name]} ns' if name in first else ''))
    return 0 if equal else 1


if __name__ == '__main__':
    sys.exit(main())
