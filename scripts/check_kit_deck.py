#!/usr/bin/env python3
"""Judge one run of a kit DRC deck from its marker database and its log.

The deck is the kit's own (the full rule set, or the antenna rules), run by KLayout on a
level's GDS; this script only reads what the run left. It passes when the run's exit code
is 0, the log holds the deck's closing line (a regular expression, --done), the marker
database parses and names at least one rule, and no rule has a marker. It prints each rule
with markers, the counts as FIGURE lines, and a last line "PASS" or "FAIL". A missing or
unreadable file, a log without the closing line or a database without rules fails.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_markers(path):
    """Return ({rule: markers}, rules) from a KLayout marker database."""
    root = ElementTree.parse(path).getroot()
    if root.tag != 'report-database':
        raise ValueError(f'{path} is no marker database (root {root.tag})')
    rules = []
    categories = root.find('categories')
    if categories is None:
        raise ValueError(f'{path} holds no categories section')

    def walk(node, prefix):
        for category in node.findall('category'):
            name = (category.findtext('name') or '').strip()
            if not name:
                raise ValueError(f'{path}: a category without a name')
            full = f'{prefix}.{name}' if prefix else name
            rules.append(full)
            sub = category.find('categories')
            if sub is not None:
                walk(sub, full)

    walk(categories, '')
    items = root.find('items')
    if items is None:
        raise ValueError(f'{path} holds no items section')
    markers = {}
    for item in items.findall('item'):
        rule = (item.findtext('category') or '').strip().strip("'")
        if not rule:
            raise ValueError(f'{path}: a marker without a rule')
        markers[rule] = markers.get(rule, 0) + 1
    return markers, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--report', required=True, help='marker database (.lyrdb) of the run')
    parser.add_argument('--log', required=True, help="the run's log")
    parser.add_argument('--rc', required=True, help="file holding the run's exit code")
    parser.add_argument('--done', required=True, help="regular expression of the deck's closing log line")
    parser.add_argument('--name', default='kit_deck', help='prefix of the FIGURE names')
    args = parser.parse_args()

    failures = []
    try:
        with open(args.rc) as handle:
            code = handle.read().strip()
        if code != '0':
            failures.append(f'the run ended with exit code {code or "(none)"}')
    except OSError as error:
        failures.append(f'no exit code: {error}')
    try:
        with open(args.log, errors='replace') as handle:
            log = handle.read()
        done = [line for line in log.splitlines() if re.search(args.done, line)]
        if done:
            print(f'check_kit_deck: {done[-1].strip()}')
        else:
            failures.append(f'the log holds no line matching {args.done!r}: the deck did not finish')
    except OSError as error:
        failures.append(f'no log: {error}')
    markers, rules = {}, []
    try:
        markers, rules = read_markers(args.report)
        if not rules:
            failures.append('the marker database names no rule')
    except (OSError, ValueError, ElementTree.ParseError) as error:
        failures.append(f'marker database not read: {error}')

    total = sum(markers.values())
    for rule in sorted(markers):
        print(f'check_kit_deck: rule {rule}: {markers[rule]} markers')
    print(f'FIGURE {args.name}_rules {len(rules)}')
    print(f'FIGURE {args.name}_markers {total}')
    if total:
        failures.append(f'{total} markers under {len(markers)} rules')
    for failure in failures:
        print(f'check_kit_deck: {failure}')
    print('FAIL' if failures else f'PASS: {len(rules)} rules, no marker')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
